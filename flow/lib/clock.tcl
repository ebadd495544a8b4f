# Clock tree helpers

namespace eval clock {}

# Clock pins of macros, by master and pin name patterns
proc clock::macro_pins {masters pins} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        if {![llength [lmap pattern $masters { expr {[string match $pattern [$master getName]] ? 1 : [continue]} }]]} continue
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[$iterm getNet] eq "NULL"} continue
            if {[llength [lmap pattern $pins { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
                lappend found $iterm
            }
        }
    }
    return $found
}

# Take macro clock pins off their nets while the tree is built
proc clock::detach {iterms} {
    set detached {}
    foreach iterm $iterms {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend detached $iterm $net
        $iterm disconnect
    }
    flow::step "clock: [expr {[llength $detached] / 2}] macro clock pins taken off the tree"
    return $detached
}

# Leaf nets of a clock tree: nets driven by a tree buffer that reach registers
proc clock::leaf_nets {root_net} {
    set leaves {}
    set queue [list $root_net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
                set out [[$iterm getInst] findITerm [expr {[string match *inv* [$master getName]] ? "Y" : "X"}]]
                if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            } elseif {[string match sg13g2_*df* [$master getName]]} {
                incr registers
            }
        }
        if {$registers} { lappend leaves $net }
    }
    return $leaves
}

# Hang each macro clock pin on the nearest leaf net that has room under the fanout limit
proc clock::attach {detached max_fanout} {
    set used [dict create]
    set count 0
    foreach {iterm root_net} $detached {
        lassign [list [[$iterm getBBox] xMin] [[$iterm getBBox] yMin]] pin_x pin_y
        set best ""
        set best_distance Inf
        foreach net [clock::leaf_nets $root_net] {
            set loads [expr {[llength [$net getITerms]] - 1 + ([dict exists $used [$net getName]] ? [dict get $used [$net getName]] : 0)}]
            if {$loads >= $max_fanout} continue
            set driver [lindex [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }] 0]
            if {$driver eq ""} continue
            set box [[$driver getInst] getBBox]
            set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "clock: no leaf net with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        $iterm connect $best
        dict incr used [$best getName]
        incr count
    }
    flow::step "clock: $count macro clock pins hung on leaf nets of the register tree"
}

# Give the first buffer behind each clock gate a smaller cell
# The tree builder starts every gated branch with the root cell, although most gates in the partition drive a
# single leaf cluster. Returns the count of buffers resized.
proc clock::resize_gated_roots {gate_master buffers cell} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "clock: no cell $cell" }
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $gate_master} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {![$iterm isInputSignal] || [[$load getMaster] getName] ni $buffers} continue
            $load swapMaster $master
            incr resized
        }
    }
    flow::step "clock: $resized buffers behind clock gates resized to $cell"
    return $resized
}

# Put a chain of buffers between a clock port and its tree
# Every sink of the tree, registers, SRAMs and partition clock pins alike, arrives later by the chain's delay.
proc clock::pad_source {port cell count} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "clock: no cell $cell" }
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "clock: no port $port" }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set box [[lindex $loads 0] getBBox]
    set previous $net
    for {set stage 0} {$stage < $count} {incr stage} {
        set inst [odb::dbInst_create $block $master "clock_pad_${port}_$stage"]
        set next [odb::dbNet_create $block "clock_pad_${port}_${stage}_net"]
        $next setSigType CLOCK
        [$inst findITerm A] connect $previous
        [$inst findITerm X] connect $next
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
        set previous $next
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $previous
    }
    flow::step "clock: $count $cell between $port and its [llength $loads] loads"
}
