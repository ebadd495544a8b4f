# Flow gate checks

# Stop the stage on a failed check
proc flow::fail {text} {
    puts "flow: FAIL $text"
    flush stdout
    error "flow check failed: $text"
}

# Macros must be placed, fixed, on the grid, inside the core and apart
proc flow::check_macros {} {
    set block [ord::get_db_block]
    set grid [flow::dbu 0.005]
    set core [$block getCoreArea]
    set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : ""}
    }] {}]
    foreach inst $macros {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { flow::fail "macro $name is not fixed" }
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { flow::fail "macro $name is off the manufacturing grid" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            flow::fail "macro $name lies outside the core"
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getName] >= [$second getName]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                flow::fail "macros [$first getName] and [$second getName] overlap"
            }
        }
    }
    flow::step "checked [llength $macros] macros"
}

# Every port must have a placed pin
proc flow::check_pins_placed {} {
    set open {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set placed 0
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] in {PLACED FIRM LOCKED COVER}} { set placed 1 }
        }
        if {!$placed} { lappend open [$bterm getName] }
    }
    if {[llength $open]} { flow::fail "[llength $open] ports without a pin, such as [lindex $open 0]" }
    flow::step "checked the pins of every port"
}

# Every supply pin must be on a supply net, and every supply net's grid joined and fed
proc flow::check_supplies {} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} { flow::fail "[llength $open] supply pins unconnected, such as [lindex $open 0]" }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        if {[catch {check_power_grid -net [$net getName]} message]} {
            flow::fail "supply net [$net getName]: $message"
        }
    }
    flow::step "checked supply pins and grid"
}

# Every endpoint must be constrained, with no loop or unclocked register
proc flow::check_constrained {file} {
    with_output_to_variable text { check_setup -verbose }
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
    set lines [split [string trim $text] "\n"]
    if {[llength $lines]} { flow::fail "constraints are incomplete: [lindex $lines 0] (see $file)" }
    flow::step "checked that every endpoint is constrained"
}
