# Netlist patch helpers

namespace eval patch {
    variable tokens {}
    variable position 0
}

# Stop the ECO on a failed step
proc patch::fail {text} {
    puts "eco: FAIL $text"
    flush stdout
    error "eco failed: $text"
}

# Read a JSON file: objects become dicts, arrays lists
proc patch::read_json {path} {
    variable tokens
    variable position
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set pattern {"(?:[^"\\]|\\.)*"|[{}\[\]:,]|-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?|true|false|null|\S}
    set tokens [regexp -all -inline $pattern $text]
    set position 0
    set value [patch::json_value]
    if {$position != [llength $tokens]} { patch::fail "$path: text after the JSON value" }
    return $value
}

proc patch::json_value {} {
    variable tokens
    variable position
    set token [lindex $tokens $position]
    incr position
    switch -regexp -- $token {
        {^\{$} {
            set result [dict create]
            if {[lindex $tokens $position] eq "\}"} { incr position; return $result }
            while 1 {
                set key [patch::json_value]
                if {[lindex $tokens $position] ne ":"} { patch::fail "JSON: ':' expected after $key" }
                incr position
                dict set result $key [patch::json_value]
                set separator [lindex $tokens $position]
                incr position
                if {$separator eq "\}"} { return $result }
                if {$separator ne ","} { patch::fail "JSON: ',' or '\}' expected, found '$separator'" }
            }
        }
        {^\[$} {
            set result {}
            if {[lindex $tokens $position] eq "\]"} { incr position; return $result }
            while 1 {
                lappend result [patch::json_value]
                set separator [lindex $tokens $position]
                incr position
                if {$separator eq "\]"} { return $result }
                if {$separator ne ","} { patch::fail "JSON: ',' or '\]' expected, found '$separator'" }
            }
        }
        {^"} { return [subst -nocommands -novariables [string range $token 1 end-1]] }
        {^-?[0-9]} { return $token }
        {^true$} { return 1 }
        {^false$} { return 0 }
        {^null$} { return "" }
        default { patch::fail "JSON: unexpected '$token'" }
    }
}

# Name of a netlist object in the database, whose reader escapes brackets inside escaped names
proc patch::db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc patch::find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [patch::db_name $name]] }
    return $inst
}

proc patch::signal_iterms {inst} {
    lmap iterm [$inst getITerms] {
        expr {[[$iterm getMTerm] getSigType] in {POWER GROUND} ? [continue] : $iterm}
    }
}

# Cells that pass a signal on unchanged, and antenna diodes
proc patch::is_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}
proc patch::is_diode {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}
}

# Loads of a net, diodes aside
proc patch::load_count {net} {
    set count [llength [lmap bterm [$net getBTerms] {
        expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}
    }]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![patch::is_diode [$iterm getInst]]} { incr count }
    }
    return $count
}

# The existing net that a leaf of the edit list names
proc patch::leaf_net {leaf} {
    set block [ord::get_db_block]
    switch [dict get $leaf kind] {
        port {
            set bterm [$block findBTerm [dict get $leaf name]]
            if {$bterm eq "NULL"} { patch::fail "no port [dict get $leaf name]" }
            set net [$bterm getNet]
        }
        register - macro {
            set inst [patch::find_inst [dict get $leaf instance]]
            if {$inst eq "NULL"} { patch::fail "no instance [dict get $leaf instance]" }
            set iterm [$inst findITerm [dict get $leaf pin]]
            if {$iterm eq "NULL"} { patch::fail "[dict get $leaf instance] has no pin [dict get $leaf pin]" }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_[patch::db_name [dict get $leaf instance]]_[dict get $leaf pin]"]
                $iterm connect $net
            }
        }
        net { set net [patch::released_net $leaf] }
        default { patch::fail "leaf of unknown kind [dict get $leaf kind]" }
    }
    if {$net eq "NULL"} { patch::fail "leaf [dict values $leaf] has no net" }
    return $net
}

# The routed net of a released gate's output, found by its synthesized name
# The routed layout keeps that name on the driver's side. Where the net found is driven by a buffer that
# synthesis did not place, the net ahead of that buffer is taken, up to the synthesized driver.
proc patch::released_net {leaf} {
    set block [ord::get_db_block]
    set name [dict get $leaf name]
    set net [$block findNet [patch::db_name $name]]
    if {$net eq "NULL"} { set net [$block findNet $name] }
    if {$net eq "NULL"} { patch::fail "no routed net $name for a reused gate" }
    set driver [patch::db_name [dict get $leaf driver]]
    while 1 {
        set output [$net getFirstOutput]
        if {$output eq "NULL"} { patch::fail "routed net [$net getName] has no driver, $driver expected" }
        set inst [$output getInst]
        if {[$inst getName] eq $driver} break
        if {![patch::is_buffer $inst]} {
            patch::fail "routed net [$net getName] is driven by [$inst getName], not by $driver"
        }
        set input [lindex [lmap iterm [patch::signal_iterms $inst] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }] 0]
        set net [$input getNet]
    }
    if {[[$output getMTerm] getName] ne [dict get $leaf pin]} {
        patch::fail "routed net [$net getName] leaves $driver by [[$output getMTerm] getName], not [dict get $leaf pin]"
    }
    return $net
}

proc patch::create_inst {type name} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set master [$db findMaster $type]
    if {$master eq "NULL"} { patch::fail "no cell $type" }
    if {[$block findInst $name] ne "NULL"} { patch::fail "instance $name exists already" }
    odb::dbInst_create $block $master $name
}

proc patch::local_name {name} {
    patch::db_name "eco_[string trim $name _]"
}

# Build the new cones, reconnect the changed registers and return the new instances and nets
# New registers take the flow's scan cell, so that they can join a chain.
proc patch::apply {edits flops scan_cell inverter} {
    set block [ord::get_db_block]
    set nets [dict create]
    set created_nets {}
    set insts {}
    set old_nets {}

    # Resolve the leaves on existing nets, through a new inverter where the leaf is the inverse
    dict for {local leaf} [dict get $edits leaves] {
        if {[dict get $leaf kind] eq "added_register"} continue
        set net [patch::leaf_net $leaf]
        if {[dict exists $leaf inverted] && [dict get $leaf inverted]} {
            set inst [patch::create_inst $inverter [patch::local_name "inverse_$local"]]
            set output [odb::dbNet_create $block [patch::local_name $local]]
            foreach iterm [patch::signal_iterms $inst] {
                $iterm connect [expr {[$iterm isInputSignal] ? $net : $output}]
            }
            lappend insts $inst
            lappend created_nets $output
            set net $output
        }
        dict set nets $local $net
    }

    # Create the new registers under their synthesized names, so that they pair with the patched netlist
    foreach register [dict get $edits added_registers] {
        set type [dict get $register type]
        if {$type in $flops} { set type $scan_cell }
        set inst [patch::create_inst $type [patch::db_name [dict get $register instance]]]
        lappend insts $inst
        dict for {pin local} [dict get $register outputs] {
            set net [odb::dbNet_create $block [patch::local_name $local]]
            lappend created_nets $net
            [$inst findITerm $pin] connect $net
            dict set nets $local $net
        }
    }
    dict for {local leaf} [dict get $edits leaves] {
        if {[dict get $leaf kind] ne "added_register"} continue
        if {![dict exists $nets $local]} { patch::fail "leaf $local: [dict get $leaf instance] is not created" }
    }

    # Create the copied gates and their nets
    set copied {}
    foreach cell [dict get $edits cells] {
        set inst [patch::create_inst [dict get $cell type] [patch::local_name [dict get $cell instance]]]
        lappend insts $inst
        lappend copied $inst
        dict for {pin local} [dict get $cell pins] {
            if {![dict exists $nets $local]} {
                set net [odb::dbNet_create $block [patch::local_name $local]]
                lappend created_nets $net
                dict set nets $local $net
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { patch::fail "[dict get $cell type] has no pin $pin" }
            $iterm connect [dict get $nets $local]
        }
    }

    # Move the changed registers onto their new cones
    foreach register [dict get $edits changed_registers] {
        set inst [patch::find_inst [dict get $register instance]]
        if {$inst eq "NULL"} { patch::fail "no register [dict get $register instance]" }
        dict for {pin local} [dict get $register pins] {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { patch::fail "[dict get $register instance] has no pin $pin" }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                lappend old_nets [$old getName]
                $iterm disconnect
            }
            $iterm connect [dict get $nets $local]
        }
    }

    # Connect the data pins of the new registers
    foreach register [dict get $edits added_registers] {
        set inst [$block findInst [patch::db_name [dict get $register instance]]]
        dict for {pin local} [dict get $register pins] {
            [$inst findITerm $pin] connect [dict get $nets $local]
        }
    }

    # Every input of a copied gate must be connected; the new registers get their clock, reset and scan later
    foreach inst $copied {
        foreach iterm [patch::signal_iterms $inst] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
                patch::fail "[$inst getName]/[[$iterm getMTerm] getName] is left open"
            }
        }
    }
    list $insts $created_nets $old_nets
}

# Nets of the buffer tree that a net drives, the net itself first
proc patch::tree_below {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            foreach output [patch::signal_iterms $inst] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found [$output getNet] }
            }
        }
    }
    return $found
}

# Keep each released net that the new cells read within the fanout limit: move the new loads farthest from its
# driver to the nearest net of its buffer tree with room, and put those left behind buffers of their own;
# returns the buffers, their nets and the number of loads moved
proc patch::spread_loads {insts limit buffer} {
    set block [ord::get_db_block]
    set new [dict create]
    foreach inst $insts { dict set new [$inst getName] 1 }
    set nets [dict create]
    foreach inst $insts {
        foreach iterm [patch::signal_iterms $inst] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [string match eco_* [$net getName]]} continue
            if {[$net getSigType] in {CLOCK POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    set created {}
    set created_nets {}
    set moved 0
    dict for {name net} $nets {
        set excess [expr {[patch::load_count $net] - $limit}]
        if {$excess <= 0} continue
        set driver [$net getFirstOutput]
        lassign [expr {$driver eq "NULL" ? {0 0} : [patch::centre [$driver getInst]]}] driver_x driver_y
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![dict exists $new [[$iterm getInst] getName]]} continue
            lappend loads [list [patch::distance [$iterm getInst] $driver_x $driver_y] $iterm]
        }
        set loads [lmap entry [lsort -integer -decreasing -index 0 $loads] { lindex $entry 1 }]
        set others [lrange [patch::tree_below $net] 1 end]
        set left {}
        foreach iterm $loads {
            if {[patch::load_count $net] <= $limit} break
            lassign [patch::centre [$iterm getInst]] x y
            set target [patch::nearest_net $others $x $y $limit 0]
            if {$target eq ""} break
            $iterm disconnect
            $iterm connect $target
            incr moved
        }
        if {[patch::load_count $net] > $limit} {
            set left [lmap iterm $loads { expr {[$iterm getNet] eq $net ? $iterm : [continue]} }]
        }
        for {set start 0} {$start < [llength $left]} {incr start $limit} {
            set label "eco_fanout_[llength $created]"
            set cell [patch::create_inst $buffer $label]
            set output [odb::dbNet_create $block "${label}_out"]
            set points {}
            foreach iterm [lrange $left $start [expr {$start + $limit - 1}]] {
                lappend points [patch::centre [$iterm getInst]]
                $iterm disconnect
                $iterm connect $output
            }
            foreach iterm [patch::signal_iterms $cell] {
                $iterm connect [expr {[$iterm isInputSignal] ? $net : $output}]
            }
            lassign [patch::mean $points] x y
            $cell setLocation [expr {round($x)}] [expr {round($y)}]
            $cell setPlacementStatus PLACED
            lappend created $cell
            lappend created_nets $output
        }
        if {[patch::load_count $net] > $limit} { patch::fail "net $name keeps [patch::load_count $net] loads" }
    }
    list $created $created_nets $moved
}

# Remove the released cells that nothing reads any more, and the buffers and diodes that served only them
proc patch::sweep {unread old_nets} {
    set block [ord::get_db_block]
    set removed {}
    set missing {}
    set pending $old_nets
    set outputs {}
    foreach cell $unread {
        set inst [patch::find_inst [dict get $cell instance]]
        if {$inst eq "NULL"} {
            lappend missing [dict get $cell instance]
            continue
        }
        foreach iterm [patch::signal_iterms $inst] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[$iterm isInputSignal]} { lappend pending [$net getName] } else { lappend outputs [$net getName] }
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
    }

    # The released cells must have fed only each other
    foreach name $outputs {
        set net [$block findNet $name]
        if {$net ne "NULL" && [patch::load_count $net] > 0} {
            patch::fail "net $name of a removed cell still has loads"
        }
        lappend pending $name
    }

    # Follow each net that lost its last load back through cells that feed nothing else
    while {[llength $pending]} {
        set pending [lassign $pending name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [patch::load_count $net] > 0 || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]} continue
            set loaded 0
            foreach iterm [patch::signal_iterms $inst] {
                set other [$iterm getNet]
                if {[$iterm isOutputSignal] && $other ne "NULL" && [patch::load_count $other] > 0} { set loaded 1 }
            }
            if {$loaded} continue
            foreach iterm [patch::signal_iterms $inst] {
                set other [$iterm getNet]
                if {$other ne "NULL" && [$iterm isInputSignal]} { lappend pending [$other getName] }
            }
            lappend removed [list [$inst getName] [$master getName]]
            odb::dbInst_destroy $inst
        }
        foreach iterm [$net getITerms] {
            if {[patch::is_diode [$iterm getInst]]} {
                lappend removed [list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]]
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
    list $removed $missing
}

# Nets of the buffer tree that holds a net, which reach the named pin of a cell
proc patch::tree_nets {net pin} {
    set root $net
    while 1 {
        set driver [$root getFirstOutput]
        if {$driver eq "NULL" || ![patch::is_buffer [$driver getInst]]} break
        set root [[lindex [lmap iterm [patch::signal_iterms [$driver getInst]] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }] 0] getNet]
    }
    set found {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set reaches 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[patch::is_buffer $inst]} {
                foreach output [patch::signal_iterms $inst] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } elseif {[[$iterm getMTerm] getName] eq $pin} {
                set reaches 1
            }
        }
        if {$reaches} { lappend found $current }
    }
    return $found
}

# The net of a list whose driver lies nearest to a point and that can take one more load; with required 0,
# an empty string where none can
proc patch::nearest_net {nets x y limit {required 1}} {
    set best ""
    set best_distance 0
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {[patch::load_count $net] >= $limit} continue
        set distance [patch::distance [$driver getInst] $x $y]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "" && $required} { patch::fail "no net of [llength $nets] has room for one more load" }
    return $best
}

proc patch::distance {inst x y} {
    lassign [patch::centre $inst] centre_x centre_y
    expr {abs($centre_x - $x) + abs($centre_y - $y)}
}

proc patch::centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Put each new cell at the centroid of its connections: an existing net counts at its driver, a new net at
# its other pins, new cells by their own estimate, refined over some rounds
proc patch::place {insts created_nets} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set new [dict create]
    foreach inst $insts { dict set new [$inst getName] $inst }
    set fresh [dict create]
    foreach net $created_nets { dict set fresh [$net getName] 1 }

    # Collect the fixed points and the new neighbours of each cell
    set anchors [dict create]
    set links [dict create]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst $insts {
        set name [$inst getName]
        dict set anchors $name {}
        dict set links $name {}
        foreach iterm [patch::signal_iterms $inst] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {![dict exists $fresh [$net getName]]} {
                set driver [$net getFirstOutput]
                if {$driver ne "NULL" && ![dict exists $new [[$driver getInst] getName]]} {
                    dict lappend anchors $name [patch::centre [$driver getInst]]
                } elseif {[llength [$net getBTerms]]} {
                    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
                    dict lappend anchors $name [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                        [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
                continue
            }
            foreach other [$net getITerms] {
                set owner [$other getInst]
                if {[$owner getName] eq $name} continue
                if {[dict exists $new [$owner getName]]} {
                    dict lappend links $name [$owner getName]
                } else {
                    dict lappend anchors $name [patch::centre $owner]
                }
            }
        }
        foreach point [dict get $anchors $name] {
            lassign $point x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} { patch::fail "the new cells connect to nothing placed" }

    # Start from the fixed points alone, then let linked cells draw each other in
    set places [dict create]
    foreach inst $insts {
        set name [$inst getName]
        set points [dict get $anchors $name]
        if {[llength $points]} {
            dict set places $name [patch::mean $points]
        } else {
            dict set places $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
    for {set round 0} {$round < 30} {incr round} {
        set next [dict create]
        foreach inst $insts {
            set name [$inst getName]
            set points [dict get $anchors $name]
            foreach other [dict get $links $name] { lappend points [dict get $places $other] }
            dict set next $name [expr {[llength $points] ? [patch::mean $points] : [dict get $places $name]}]
        }
        set places $next
    }

    # Set each cell there, inside the core
    foreach inst $insts {
        lassign [dict get $places [$inst getName]] x y
        set master [$inst getMaster]
        set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2)))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2)))}]
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

proc patch::mean {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Give each new register the clock and reset of its twin's trees, from the nearest net with room
proc patch::connect_controls {edits limit} {
    set connected {}
    foreach register [dict get $edits added_registers] {
        set inst [patch::find_inst [dict get $register instance]]
        set twin [patch::find_inst [dict get $register twin]]
        if {$twin eq "NULL"} { patch::fail "no register [dict get $register twin]" }
        lassign [patch::centre $inst] x y
        foreach pin [dict get $register controls] {
            set reference [[$twin findITerm $pin] getNet]
            if {$reference eq "NULL"} { patch::fail "[dict get $register twin]/$pin is open" }
            set net [patch::nearest_net [patch::tree_nets $reference $pin] $x $y $limit]
            [$inst findITerm $pin] connect $net
            lappend connected "[$inst getName]/$pin [$net getName]"
        }
    }
    return $connected
}

# Pins that shift from a net, through buffers: scan data inputs, lockup latches, partition chains and scan outputs
proc patch::scan_successors {net latch} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[patch::is_buffer $inst]} {
                foreach output [patch::signal_iterms $inst] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } elseif {$pin eq "SCD"} {
                lappend found [list flop $iterm]
            } elseif {[$master getName] eq $latch && $pin eq "D"} {
                lappend found [list latch $iterm]
            } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin]} {
                lappend found [list partition $iterm]
            }
        }
    }
    return $found
}

# Follow each top chain from its scan input to its scan output; returns a list a chain of its elements, each
# a flip-flop, a lockup latch or a partition chain as {kind instance index}
proc patch::trace_chains {latch} {
    set block [ord::get_db_block]
    set chains [llength [lmap bterm [$block getBTerms] {
        expr {[regexp {^scan_in\[\d+\]$} [$bterm getName]] ? $bterm : [continue]}
    }]]
    if {$chains == 0} { patch::fail "the top has no scan input" }
    set limit [llength [$block getInsts]]
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set elements {}
        while 1 {
            if {$net eq "NULL"} { patch::fail "chain $chain is open after [llength $elements] elements" }
            set next [patch::scan_successors $net $latch]
            if {[llength $next] != 1} {
                patch::fail "chain $chain: [llength $next] scan successors of net [$net getName]"
            }
            lassign [lindex $next 0] kind object
            if {$kind eq "port"} {
                if {[$object getName] ne "scan_out\[$chain\]"} {
                    patch::fail "chain $chain ends on [$object getName]"
                }
                break
            }
            set inst [$object getInst]
            switch $kind {
                flop {
                    lappend elements [list flop $inst ""]
                    set net [[$inst findITerm Q] getNet]
                }
                latch {
                    lappend elements [list latch $inst ""]
                    set net [[$inst findITerm Q] getNet]
                }
                partition {
                    regexp {\[(\d+)\]} [[$object getMTerm] getName] -> index
                    lappend elements [list partition $inst $index]
                    set net [[$inst findITerm "scan_out\[$index\]"] getNet]
                }
            }
            if {[llength $elements] > $limit} { patch::fail "chain $chain runs in a loop" }
        }
        lappend result $elements
    }
    return $result
}

# Check that every flip-flop of the top is a scan flip-flop on exactly one chain, and print each chain as the
# placement stage records it, which the scan shift check reads
proc patch::record_chains {chains} {
    set on_chain [dict create]
    set index 0
    foreach elements $chains {
        set count 0
        set hops {}
        foreach element $elements {
            lassign $element kind inst partition
            if {$kind eq "flop"} {
                if {[dict exists $on_chain [$inst getName]]} { patch::fail "[$inst getName] is on two chains" }
                dict set on_chain [$inst getName] $index
                incr count
            } elseif {$kind eq "partition"} {
                lappend hops [$inst getName] $partition
            }
        }
        flow::step "scan: chain $index has $count top flip-flops and partition chains $hops"
        incr index
    }
    set flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![string match sg13g2_*df* [$master getName]]} continue
        incr flops
        if {[$master findMTerm SCD] eq "NULL"} { patch::fail "[$inst getName] is no scan flip-flop" }
        if {![dict exists $on_chain [$inst getName]]} { patch::fail "[$inst getName] is on no chain" }
    }
    flow::step "scan: all $flops flip-flops of the top are on the [llength $chains] chains"
}

# Put each new scan flip-flop into the chain link that costs the least wire, between two top flip-flops that
# follow each other, and give it a scan enable from one of theirs; returns the links changed
proc patch::stitch {flops latch limit} {
    set links {}
    set chain 0
    foreach elements [patch::trace_chains $latch] {
        foreach first [lrange $elements 0 end-1] second [lrange $elements 1 end] {
            if {[lindex $first 0] eq "flop" && [lindex $second 0] eq "flop"} {
                lappend links [list $chain [lindex $first 1] [lindex $second 1]]
            }
        }
        incr chain
    }
    set used [dict create]
    set changed {}
    foreach inst $flops {
        lassign [patch::centre $inst] x y
        set best ""
        foreach link $links {
            lassign $link chain previous next
            if {[dict exists $used [$next getName]]} continue
            lassign [patch::centre $previous] previous_x previous_y
            set cost [expr {[patch::distance $previous $x $y] + [patch::distance $next $x $y] -
                [patch::distance $next $previous_x $previous_y]}]
            if {$best eq "" || $cost < $best_cost} {
                set best $link
                set best_cost $cost
            }
        }
        if {$best eq ""} { patch::fail "no chain link is left for [$inst getName]" }
        lassign $best chain previous next
        dict set used [$next getName] 1

        # Shift from the net that fed the next flip-flop, so that its hold buffers stay ahead of the new one
        set next_input [$next findITerm SCD]
        set shift [$next_input getNet]
        set output [[$inst findITerm Q] getNet]
        if {$output eq "NULL"} { patch::fail "[$inst getName]/Q drives nothing" }
        $next_input disconnect
        [$inst findITerm SCD] connect $shift
        $next_input connect $output

        set enables {}
        foreach neighbour [list $next $previous] { lappend enables [[$neighbour findITerm SCE] getNet] }
        set enable [patch::nearest_net $enables $x $y $limit 0]
        if {$enable eq ""} {
            set enable [patch::nearest_net [patch::tree_nets [lindex $enables 0] SCE] $x $y $limit]
        }
        [$inst findITerm SCE] connect $enable
        lappend changed [list $chain [$previous getName] [$inst getName] [$next getName] [$enable getName]]
    }
    return $changed
}

# Lock every placed cell and return the statuses to restore
proc patch::lock {} {
    set statuses [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set status [$inst getPlacementStatus]
        dict set statuses [$inst getName] $status
        if {$status in {PLACED SUGGESTED}} { $inst setPlacementStatus LOCKED }
    }
    return $statuses
}

proc patch::lock_again {statuses} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $statuses [$inst getName]] && [$inst getPlacementStatus] in {PLACED SUGGESTED}} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc patch::unlock {statuses} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $statuses $name]} { $inst setPlacementStatus [dict get $statuses $name] }
    }
}

# Wiring of every signal net, to find those that the router changed
proc patch::wire_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set data {}
        for {set index 0} {$index < [$wire length]} {incr index} {
            lappend data [$wire getOpcode $index] [$wire getData $index]
        }
        dict set signatures [$net getName] $data
    }
    return $signatures
}

# Compare the cells with the snapshot: added, removed, resized and moved, fill aside
proc patch::cell_changes {snapshot} {
    lassign $snapshot cells
    set seen [dict create]
    set added {}
    set resized {}
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set name [$inst getName]
        dict set seen $name 1
        if {![dict exists $cells $name]} {
            lappend added $name
            continue
        }
        lassign [dict get $cells $name] master x y orient
        if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend moved $name }
    }
    set removed {}
    dict for {name state} $cells {
        if {![dict exists $seen $name] && ![string match sg13g2_fill* [lindex $state 0]]} { lappend removed $name }
    }
    list $added $removed $resized $moved
}

# Worst setup and hold of each corner
proc patch::report_corners {tag corners} {
    set figures [dict create]
    foreach corner $corners {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        dict set figures $corner [list $setup $hold]
        flow::step [format "eco: %s %s: setup %.3f ns, hold %.3f ns" $tag $corner $setup $hold]
    }
    return $figures
}

# Data pins of the changed and new registers, and the scan data pins of the links changed
proc patch::endpoints {edits links} {
    set pins {}
    foreach register [concat [dict get $edits changed_registers] [dict get $edits added_registers]] {
        set inst [patch::find_inst [dict get $register instance]]
        foreach pin [dict keys [dict get $register pins]] {
            lappend pins [get_pins "[$inst getName]/$pin"]
        }
    }
    foreach link $links {
        foreach name [lrange $link 2 3] { lappend pins [get_pins "$name/SCD"] }
    }
    return $pins
}

# Worst setup and hold slack over some pins, all corners
proc patch::endpoint_slacks {pins} {
    set setup 1e30
    set hold 1e30
    foreach pin $pins {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    list $setup $hold
}

# Mark every released cell, and every net whose pins the ECO left alone, as not to be touched, so that repairs
# change only the new logic and the nets it joins; returns what it marked
proc patch::hold_released {statuses snapshot} {
    set block [ord::get_db_block]
    set nets [lindex $snapshot 1]
    set marked {}
    foreach inst [$block getInsts] {
        if {[dict exists $statuses [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend marked $inst
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $nets $name] || [$net isDoNotTouch]} continue
        if {[eco::net_pins $net] ne [dict get $nets $name]} continue
        $net setDoNotTouch 1
        lappend marked $net
    }
    return $marked
}

proc patch::release_held {marked} {
    foreach object $marked { $object setDoNotTouch 0 }
}

# Lines of a report
proc patch::count_lines {path} {
    if {![file exists $path]} { patch::fail "no report $path" }
    set channel [open $path r]
    set text [string trim [read $channel]]
    close $channel
    expr {$text eq "" ? 0 : [llength [split $text "\n"]]}
}

proc patch::limit_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# Give the eco_ prefix to the cells and nets that repairs added; returns their count
proc patch::prefix_new {snapshot edits} {
    lassign $snapshot cells nets
    set block [ord::get_db_block]
    set registers [lmap register [dict get $edits added_registers] { patch::db_name [dict get $register instance] }]
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] || [string match eco_* $name] || $name in $registers} continue
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        $inst rename "eco_$name"
        incr count
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $nets $name] || [string match eco_* $name] || [$net getSigType] in {POWER GROUND}} continue
        $net rename "eco_$name"
        incr count
    }
    return $count
}
