# Scan insertion

namespace eval scan {}

# Return the net on a pin, making one if the pin is open
proc scan::pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Return the net of a port
proc scan::port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} { error "scan: port $name has no net" }
    return $net
}

# Swap flip-flops for a scan cell, keeping name, place and connections
proc scan::swap {flops cell enable} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "scan: no cell $cell" }
    set enable_net [scan::port_net $enable]
    set targets {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $flops} { lappend targets $inst }
    }
    foreach inst $targets {
        set name [$inst getName]
        set links {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend links [[$iterm getMTerm] getName] $net }
        }
        set placed [$inst isPlaced]
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block $master $name]
        foreach {pin net} $links {
            set iterm [$twin findITerm $pin]
            if {$iterm eq "NULL"} { error "scan: $cell has no pin $pin for $name" }
            $iterm connect $net
        }
        [$twin findITerm SCE] connect $enable_net
        if {$placed} {
            $twin setOrient $orient
            $twin setLocation $x $y
            $twin setPlacementStatus PLACED
        }
    }
    flow::step "scan: [llength $targets] flip-flops swapped to $cell"
    return [llength $targets]
}

# Put the test enable of every clock gate on the scan enable
# Synthesis ties the test enable of the gates that it infers low, where the wrappers' gates take scan_en, and
# a gate closed in scan shift would stop its registers' chain. Returns the count of gates moved.
proc scan::gate_enables {cell pin enable} {
    set enable_net [scan::port_net $enable]
    set moved 0
    set gates 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $cell} continue
        incr gates
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq $enable_net} continue
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $enable_net
        incr moved
    }
    flow::step "scan: $moved of $gates clock gates take $enable as their test enable"
    return $moved
}

# Distance between an instance's centre and a point, in database units
proc scan::distance {inst x y} {
    set box [$inst getBBox]
    expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

# Centre of a port's pin
proc scan::port_place {name} {
    set box [[[[ord::get_db_block] findBTerm $name] getBPins] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Drive a port from a net through a buffer at a place, dropping the port's old drivers
proc scan::drive_port {port source buffer place} {
    set block [ord::get_db_block]
    set port_net [scan::port_net $port]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$driver getITerms] {
            if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $driver }
    }
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "scan_out_buffer_[regsub -all {\W} $port _]"]
    [$cell findITerm A] connect $source
    [$cell findITerm X] connect $port_net
    $cell setLocation {*}$place
    $cell setPlacementStatus PLACED
}

# Split flip-flops into chains by location
# Every chain starts and ends at the flip-flops nearest the test pins, because the pins' 1.0 ns budget leaves
# no room for a long wire there. Between them it runs through one share of the flip-flops, taken in bands
# of rows in alternate directions.
proc scan::order {flops chains band pin} {
    lassign [scan::port_place $pin] pin_x pin_y
    set ranked [lsort -integer -index 0 [lmap inst $flops { list [scan::distance $inst $pin_x $pin_y] $inst }]]

    # End the chains on the block's own registers, since an end's link to the pins or a partition is long
    set ends {}
    set middle {}
    foreach entry $ranked {
        set inst [lindex $entry 1]
        if {[llength $ends] < 2 * $chains && !([info exists ::spare(prefix)]
                && [string match "$::spare(prefix)*" [$inst getName]])} {
            lappend ends $inst
        } else {
            lappend middle $inst
        }
    }
    set step [flow::dbu $band]
    set keyed {}
    foreach inst $middle {
        lassign [$inst getLocation] x y
        set row [expr {$y / $step}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
    set share [expr {double([llength $ordered]) / $chains}]
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set from [expr {round($chain * $share)}]
        set to [expr {round(($chain + 1) * $share) - 1}]
        lappend result [scan::insert_spares [concat [list [lindex $ends [expr {2 * $chain}]]] \
            [lrange $ordered $from $to] [list [lindex $ends [expr {2 * $chain + 1}]]]]]
    }
    if {[info exists ::scan(pairs)]} { set result [scan::keep_pairs $result $::scan(pairs)] }
    return $result
}

# Put the first flip-flop of each pair straight ahead of the second in the chains
# A synchronizer's first stage must feed its second stage and nothing else, so in scan it links only to that
# stage. Placed anywhere else, it could also end a chain and drive a partition's lockup latch.
proc scan::keep_pairs {chains pairs} {
    foreach {first second} $pairs {
        set first_inst ""
        set second_inst ""
        foreach members $chains {
            foreach inst $members {
                if {[string match $first [$inst getName]]} { set first_inst $inst }
                if {[string match $second [$inst getName]]} { set second_inst $inst }
            }
        }
        if {$first_inst eq "" || $second_inst eq ""} { error "scan: no flip-flops for the pair $first $second" }
        set chains [lmap members $chains { lsearch -all -inline -not -exact $members $first_inst }]
        set chains [lmap members $chains {
            set at [lsearch -exact $members $second_inst]
            expr {$at < 0 ? $members : [linsert $members $at $first_inst]}
        }]
        flow::step "scan: [$first_inst getName] ahead of [$second_inst getName]"
    }
    return $chains
}

# Move a chain's spare flip-flops to the cheapest places in it
# In band order a spare flip-flop can fall at a band's turn, across a bank or at a share's edge, where its
# links run for hundreds of microns. Each one keeps its chain, so the lengths stay balanced, and goes between
# the two neighbours nearest to it, judged by the longer of its two links and then by the wire it adds. The
# chain's ends stay where they are.
proc scan::insert_spares {members} {
    if {![info exists ::spare(prefix)] || [llength $members] < 3} { return $members }
    set chain {}
    set spares {}
    foreach inst [lrange $members 1 end-1] {
        if {[string match "$::spare(prefix)*" [$inst getName]]} {
            lappend spares $inst
        } else {
            lappend chain $inst
        }
    }
    set chain [concat [lrange $members 0 0] $chain [lrange $members end end]]
    foreach inst $chain { set place($inst) [$inst getLocation] }
    foreach spare $spares {
        lassign [$spare getLocation] x y
        set best {}
        set at 1
        for {set index 0} {$index < [llength $chain] - 1} {incr index} {
            lassign $place([lindex $chain $index]) ax ay
            lassign $place([lindex $chain $index+1]) bx by
            set from [expr {abs($ax - $x) + abs($ay - $y)}]
            set to [expr {abs($bx - $x) + abs($by - $y)}]
            set cost [list [expr {max($from, $to)}] [expr {$from + $to - abs($ax - $bx) - abs($ay - $by)}]]
            if {$best eq "" || [lindex $cost 0] < [lindex $best 0]
                || ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
                set best $cost
                set at [expr {$index + 1}]
            }
        }
        set chain [linsert $chain $at $spare]
        set place($spare) [list $x $y]
    }
    return $chain
}

# Scan flip-flops of the block
proc scan::flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { lappend flops $inst }
    }
    return $flops
}

# Link flip-flops from a net and return the last one's output net
proc scan::link {members previous} {
    foreach inst $members {
        set iterm [$inst findITerm SCD]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $previous
        set previous [scan::pin_net $inst Q]
    }
    return $previous
}

# Stitch the block's own chains
proc scan::stitch {chains band buffer} {
    set flops [scan::flops]
    if {[llength $flops] < 3 * $chains} { error "scan: [llength $flops] flip-flops for $chains chains" }
    set chain 0
    foreach members [scan::order $flops $chains $band "scan_in\[0\]"] {
        set last [scan::link $members [scan::port_net "scan_in\[$chain\]"]]
        scan::drive_port "scan_out\[$chain\]" $last $buffer [[lindex $members end] getLocation]
        flow::step "scan: chain $chain has [llength $members] flip-flops"
        incr chain
    }
}

# Put a lockup latch before a pin of a hardened block, open while the clock is low
proc scan::lockup {from_net iterm latch clock} {
    set block [ord::get_db_block]
    set inst [$iterm getInst]
    set name "scan_lockup_[regsub -all {\W} "[$inst getName]_[[$iterm getMTerm] getName]" _]"
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $latch] $name]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] "${name}_tie"]
    set to_net [odb::dbNet_create $block "${name}_q"]
    [$cell findITerm D] connect $from_net
    [$cell findITerm GATE_N] connect [scan::port_net $clock]
    [$cell findITerm RESET_B] connect [scan::pin_net $tie L_HI]
    [$cell findITerm Q] connect $to_net
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $to_net
    set box [$iterm getBBox]
    foreach part [list $cell $tie] {
        $part setLocation [$box xMin] [$box yMin]
        $part setPlacementStatus PLACED
    }
}

# Stitch chains across levels
# Each top chain runs through its share of the top's flip-flops, then through one chain of the east partition
# and one of the west partition of its half, with a lockup latch ahead of each partition.
proc scan::stitch_levels {plan band buffer latch clock} {
    set block [ord::get_db_block]
    set chains [expr {[llength $plan] / 2}]
    set flops [scan::flops]
    set segments [scan::order $flops $chains $band "scan_in\[0\]"]
    foreach {chain hops} $plan members $segments {
        set previous [scan::link $members [scan::port_net "scan_in\[$chain\]"]]
        set count [llength $members]
        foreach {name index} $hops {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "scan: no partition $name" }
            scan::lockup $previous [$inst findITerm "scan_in\[$index\]"] $latch $clock
            set out [$inst findITerm "scan_out\[$index\]"]
            if {[$out getNet] ne "NULL"} { $out disconnect }
            set previous [odb::dbNet_create $block "scan_[regsub -all {\W} "${name}_out_$index" _]"]
            $out connect $previous
        }
        set box [$out getBBox]
        scan::drive_port "scan_out\[$chain\]" $previous $buffer [list [$box xMin] [$box yMin]]
        flow::step "scan: chain $chain has $count top flip-flops and partition chains $hops"
    }
    scan::drop_idle_ties
}

# Remove tie cells that drive nothing any more
proc scan::drop_idle_ties {} {
    set dropped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {!$loads} {
            odb::dbInst_destroy $inst
            incr dropped
        }
    }
    flow::step "scan: $dropped idle tie cells removed"
}
