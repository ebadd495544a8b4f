# Routed repair helpers

namespace eval eco {}

# List what the timed layout misses: setup or hold at a corner, slew or capacitance limits
proc eco::misses {corners} {
    set misses {}
    foreach corner $corners {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        if {$setup < 0} { lappend misses [format "setup %.3f ns at %s" $setup $corner] }
        if {$hold < 0} { lappend misses [format "hold %.3f ns at %s" $hold $corner] }
    }
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    if {$slews > 0} { lappend misses "$slews slew limits" }
    if {$loads > 0} { lappend misses "$loads capacitance limits" }
    return $misses
}

# Master, place and orientation of a cell
proc eco::cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

# Pins of a net, by instance and pin name
proc eco::net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

# Record the state of every cell and the pins of every signal net
proc eco::snapshot {} {
    set block [ord::get_db_block]
    set cells [dict create]
    set nets [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [eco::cell_state $inst]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] [eco::net_pins $net]
    }
    list $cells $nets
}

# Destroy the wires of the nets whose pins changed, or whose cells moved or changed size, since the snapshot
# New nets have no wires yet, and the next detailed route wires both kinds. Returns the count of each.
proc eco::unroute_changed {snapshot} {
    lassign $snapshot cells nets
    set changed 0
    set new 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $nets $name]} {
            incr new
            continue
        }
        set touched [expr {[eco::net_pins $net] ne [dict get $nets $name]}]
        foreach iterm [$net getITerms] {
            if {$touched} break
            set inst [$iterm getInst]
            set touched [expr {![dict exists $cells [$inst getName]] ||
                [dict get $cells [$inst getName]] ne [eco::cell_state $inst]}]
        }
        if {!$touched} continue
        incr changed
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    list $changed $new
}
