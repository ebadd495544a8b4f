# Routing of a metal-only change

namespace eval branch {
    variable tapped {}
    variable held {}
}

# Move a pin to another net, lifting dont_touch from the cell and both nets for the move only
proc branch::move {iterm net} {
    set marked {}
    foreach object [list [$iterm getInst] [$iterm getNet] $net] {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
    $iterm disconnect
    $iterm connect $net
    foreach object $marked { $object setDoNotTouch 1 }
}

proc branch::layer {name} {
    [[ord::get_db] getTech] findLayer $name
}

proc branch::level {layer} {
    $layer getRoutingLevel
}

# Shapes of a wire as layer and box, a via giving one for each of its layers
proc branch::wire_shapes {wire} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set shapes {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                lappend shapes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                    [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            }
        } else {
            set box [$shape getBox]
            lappend shapes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

# Index of every wire, special wire and port shape on the layers where taps go, in bins of 4 um
proc branch::index_shapes {layers} {
    variable index
    set index [dict create]
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        set items {}
        set wire [$net getWire]
        if {$wire ne "NULL"} { set items [branch::wire_shapes $wire] }
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    lassign [$box getViaXY] x y
                    foreach part [$via getBoxes] {
                        lappend items [list [[$part getTechLayer] getName] [expr {[$part xMin] + $x}] \
                            [expr {[$part yMin] + $y}] [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]]
                    }
                } else {
                    lappend items [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        foreach item $items {
            lassign $item layer x1 y1 x2 y2
            if {$layer ni $layers} continue
            for {set bx [expr {$x1 / 4000}]} {$bx <= $x2 / 4000} {incr bx} {
                for {set by [expr {$y1 / 4000}]} {$by <= $y2 / 4000} {incr by} {
                    dict lappend index $layer,$bx,$by $item
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $layers} continue
                dict lappend index $layer,[expr {[$box xMin] / 4000}],[expr {[$box yMin] / 4000}] \
                    [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# Whether a box, grown by a margin, is clear of every indexed shape on its layer
proc branch::clear {layer x1 y1 x2 y2 margin} {
    variable index
    set x1 [expr {$x1 - $margin}]
    set y1 [expr {$y1 - $margin}]
    set x2 [expr {$x2 + $margin}]
    set y2 [expr {$y2 + $margin}]
    for {set bx [expr {$x1 / 4000 - 1}]} {$bx <= $x2 / 4000} {incr bx} {
        for {set by [expr {$y1 / 4000 - 1}]} {$by <= $y2 / 4000} {incr by} {
            if {![dict exists $index $layer,$bx,$by]} continue
            foreach item [dict get $index $layer,$bx,$by] {
                lassign $item name a1 b1 a2 b2
                if {$a1 < $x2 && $a2 > $x1 && $b1 < $y2 && $b2 > $y1} { return 0 }
            }
        }
    }
    return 1
}

# Via that joins a wire on a layer to the layer above or below it, with the preferred direction on both
proc branch::tap_via {layer other} {
    set lower [expr {[branch::level $layer] < [branch::level $other] ? $layer : $other}]
    set cut [string map {Metal Via} [$lower getName]]
    set bottom [expr {[$lower getDirection] eq "VERTICAL" ? "Y" : "X"}]
    set top [expr {$bottom eq "Y" ? "X" : "Y"}]
    [[ord::get_db] getTech] findVia ${cut}_$bottom$top
}

proc branch::via_box {via layer x y} {
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
            return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
    }
    error "branch: via [$via getName] has no shape on $layer"
}

# Place where a new branch can join a released wire, nearest to the new loads: a via from one of its segments on
# the layers that may change to the next such layer, on that layer's track, with the via's cut and its new
# enclosure clear of every other shape
# The tap keeps 0.26 um from a segment's end, so that the via's enclosure on the segment stays inside it when
# the via moves to where the router ended, up to half a pin's width away.
proc branch::tap {net loads layers} {
    set block [ord::get_db_block]
    set x 0
    set y 0
    foreach iterm $loads {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    set candidates {}
    foreach shape [branch::wire_shapes [$net getWire]] {
        lassign $shape name x1 y1 x2 y2
        if {$name ni $layers} continue
        set layer [branch::layer $name]
        if {[$layer getType] ne "ROUTING"} continue
        set vertical [expr {$y2 - $y1 > $x2 - $x1}]
        if {$vertical != ([$layer getDirection] eq "VERTICAL")} continue
        foreach other [list [expr {[branch::level $layer] - 1}] [expr {[branch::level $layer] + 1}]] {
            set other_layer [[[ord::get_db] getTech] findRoutingLayer $other]
            if {$other_layer eq "NULL" || [$other_layer getName] ni $layers} continue
            set via [branch::tap_via $layer $other_layer]
            if {$via eq "NULL"} continue
            set grid [$block findTrackGrid $other_layer]
            set tracks [expr {$vertical ? [$grid getGridY] : [$grid getGridX]}]
            set low [expr {($vertical ? $y1 : $x1) + 260}]
            set high [expr {($vertical ? $y2 : $x2) - 260}]
            set centre [expr {$vertical ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2}]
            foreach track $tracks {
                if {$track < $low || $track > $high} continue
                set point [expr {$vertical ? [list $centre $track] : [list $track $centre]}]
                lassign $point px py
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                # A tap right over a new load leaves the router no room for its own access to the pin
                if {$distance < 1500} continue
                lappend candidates [list $distance $px $py $layer $other_layer $via]
            }
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance px py layer other_layer via
        set cut [string map {Metal Via} [[$via getBottomLayer] getName]]
        set pin [branch::via_box $via [$other_layer getName] $px $py]
        if {![branch::clear [$other_layer getName] {*}$pin [expr {[$other_layer getSpacing] + 100}]]} continue
        if {![branch::clear $cut {*}[branch::via_box $via $cut $px $py] [expr {[[branch::layer $cut] getSpacing] + 100}]]} continue
        return [list $px $py $layer $other_layer $via $pin $distance]
    }
    return ""
}

# Layers from the router's bottom layer to its top layer, and the layers above, which must stay
proc branch::layers {bottom_layer top_layer} {
    set tech [[ord::get_db] getTech]
    set bottom [[$tech findLayer $bottom_layer] getNumber]
    set top [[$tech findLayer $top_layer] getNumber]
    set layers {}
    set kept {}
    foreach layer [$tech getLayers] {
        if {[$layer getNumber] > $top} {
            lappend kept [$layer getName]
        } elseif {[$layer getNumber] >= $bottom} {
            lappend layers [$layer getName]
        }
    }
    list $layers $kept
}

# Sort each net whose pins changed since the snapshot
# A released net that keeps all its pins and gains loads keeps its wire, and only the branch to its new loads
# is routed, from a via on the released wire. Any other changed net loses its wire and is routed whole. A net
# that loses a pin or whose cells moved is refused when it has wires on a layer that must stay.
# The detailed router leaves a net that is already partly routed as it is, and a port may have one pin only.
# So the new loads go on a net of their own, whose port is the via's enclosure at the tap on the next layer,
# and the released wire is held meanwhile. The via itself is added after the route.
proc branch::prepare {snapshot bottom_layer top_layer} {
    variable tapped
    variable held
    set tapped {}
    set held {}
    lassign $snapshot cells nets
    set block [ord::get_db_block]
    lassign [branch::layers $bottom_layer $top_layer] layers kept
    set whole 0
    set new 0
    set branches {}
    set refused {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $nets $name]} {
            incr new
            continue
        }
        set before [dict get $nets $name]
        set pins [eco::net_pins $net]
        set moved 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne [eco::cell_state $inst]} { set moved 1 }
        }
        if {$pins eq $before && !$moved} continue
        set added [lmap pin $pins { expr {$pin in $before ? [continue] : $pin} }]
        set lost [lmap pin $before { expr {$pin in $pins ? [continue] : $pin} }]
        set wire [$net getWire]
        if {$wire ne "NULL" && ![llength $lost] && !$moved && [llength $added]} {
            lappend branches [list $net $added]
            continue
        }
        if {$wire ne "NULL"} {
            set above [lsort -unique [lmap shape [branch::wire_shapes $wire] {
                expr {[lindex $shape 0] in $kept ? [lindex $shape 0] : [continue]}
            }]]
            if {[llength $above]} { lappend refused "$name ([join $above {, }])" }
            odb::dbWire_destroy $wire
        }
        incr whole
    }
    if {[llength $refused]} {
        error "branch: [llength $refused] nets lose a pin and have wires on layers that must stay: [join $refused {; }]"
    }

    # Move the new loads of each tapped net onto a net of their own with a port on the taps
    if {[llength $branches]} { branch::index_shapes $layers }
    set serial 0
    foreach item $branches {
        lassign $item net added
        set loads [lmap pin $added {
            set slash [string last / $pin]
            [$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]
        }]
        set tap [branch::tap $net $loads $layers]
        if {$tap eq ""} { error "branch: no clear place on the wire of [$net getName] for a tap" }
        lassign $tap px py layer other_layer via pin distance
        set branch_net [odb::dbNet_create $block "eco_branch_[incr serial]"]
        foreach iterm $loads { branch::move $iterm $branch_net }
        set bterm [odb::dbBTerm_create $branch_net "eco_branch_${serial}_tap"]
        $bterm setIoType INPUT
        $bterm setSigType SIGNAL
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $other_layer {*}$pin
        $bpin setPlacementStatus PLACED
        flow::step [format "branch: %s keeps its wire, %d new loads on %s, tap from %s to %s at (%.3f, %.3f), %.1f um from the loads" \
            [$net getName] [llength $loads] [$branch_net getName] [$layer getName] [$other_layer getName] \
            [flow::um $px] [flow::um $py] [flow::um $distance]]
        lappend tapped [list $net $branch_net $bterm $loads $tap]
    }

    # Hold each tapped net's wire through the route
    foreach item $tapped {
        lappend held [branch::hold [lindex $item 0]]
    }
    flow::step "branch: [llength $branches] nets keep their wires and gain a branch, $whole nets unrouted, $new new"
    list $whole $new [llength $branches]
}

# Detach a net's wire and stand a copy of it as special wiring, so that the router keeps it and routes round it
proc branch::hold {net} {
    set wire [$net getWire]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set shapes {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            lappend shapes [list via $via $x $y]
        } else {
            set box [$shape getBox]
            lappend shapes [list box [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach item $shapes {
        lassign $item kind object x1 y1 x2 y2
        if {$kind eq "via"} {
            odb::dbSBox_create $special $object $x1 $y1 NONE
        } else {
            odb::dbSBox_create $special $object $x1 $y1 $x2 $y2 NONE
        }
    }
    $wire detach
    $net setSpecial
    list $net $wire
}

# Hold every other net with wires above a layer
proc branch::hold_above {layer} {
    variable held
    set level [branch::level [branch::layer $layer]]
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set above 0
        foreach shape [branch::wire_shapes $wire] {
            set object [branch::layer [lindex $shape 0]]
            if {[$object getType] eq "ROUTING" && [branch::level $object] > $level} {
                set above 1
                break
            }
        }
        if {!$above} continue
        lappend held [branch::hold $net]
        incr count
    }
    flow::step "branch: $count nets with wires above $layer held for the detailed route"
    return $count
}

proc branch::release {} {
    variable held
    foreach pair $held {
        lassign $pair net wire
        foreach special [$net getSWires] { odb::dbSWire_destroy $special }
        $net clearSpecial
        $wire attach $net
    }
    set held {}
}

# Points where a wire's paths start, turn, end or change layer on a layer inside a box, as the wire records them
proc branch::ends {wire layer box} {
    lassign $box x1 y1 x2 y2
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    set points {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        set point [odb::dbWirePath_point_get $path]
        lappend points [list [odb::dbWirePath_layer_get $path] [$point getX] [$point getY]]
        while {[$paths getNextShape $item]} {
            set point [odb::dbWirePathShape_point_get $item]
            set shape [odb::dbWirePathShape_shape_get $item]
            lappend points [list [odb::dbWirePathShape_layer_get $item] [$point getX] [$point getY]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                foreach side [list [$via getBottomLayer] [$via getTopLayer]] {
                    lappend points [list $side [$point getX] [$point getY]]
                }
            }
        }
    }
    set ends {}
    foreach entry $points {
        lassign $entry on x y
        if {$on eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { lappend ends [list $x $y] }
    }
    lsort -unique $ends
}

# Join each routed branch to its released wire by a via at its tap, and give its loads back
proc branch::merge {} {
    variable tapped
    foreach item $tapped {
        lassign $item net branch_net bterm loads tap
        lassign $tap px py layer other_layer via pin
        set wire [$branch_net getWire]
        if {$wire eq "NULL"} { error "branch: [$branch_net getName] for [$net getName] was not routed" }
        set ends [branch::ends $wire $other_layer $pin]
        if {![llength $ends]} { error "branch: [$branch_net getName] does not end on its tap on [$net getName]" }

        # Put the via where the router ended if that lies on the released wire's centre line
        set across [expr {[$layer getDirection] eq "VERTICAL" ? 0 : 1}]
        foreach end $ends {
            if {[lindex $end $across] == [lindex [list $px $py] $across]} {
                lassign $end px py
                break
            }
        }
        set encoder [odb::dbWireEncoder]
        $encoder append $wire
        $encoder newPath $layer ROUTED
        $encoder addPoint $px $py
        $encoder addTechVia $via
        $encoder end

        # Run a stub from every other end on the port to the via, since the router's check joins wires at their
        # ends and not where they overlap
        foreach end $ends {
            lassign $end ex ey
            if {$ex == $px && $ey == $py} continue
            $encoder append $wire
            $encoder newPath $other_layer ROUTED
            $encoder addPoint $ex $ey
            if {$ex != $px && $ey != $py} { $encoder addPoint $px $ey }
            $encoder addPoint $px $py
            $encoder end
        }
        flow::step [format "branch: %s joins %s by %s at (%.3f, %.3f)" [$branch_net getName] [$net getName] \
            [$via getName] [flow::um $px] [flow::um $py]]

        # Move the branch's wire and loads onto the released net
        [$net getWire] append $wire
        odb::dbWire_destroy $wire
        foreach iterm $loads { branch::move $iterm $net }
        odb::dbBTerm_destroy $bterm
        odb::dbNet_destroy $branch_net
    }
    set count [llength $tapped]
    set tapped {}
    return $count
}

# Route a change: sort the changed nets, route globally, hold the tapped nets and those above the top layer,
# route in detail up to that layer, and join the branches
proc branch::route {snapshot top_layer report} {
    upvar #0 route route
    lassign [branch::prepare $snapshot $route(bottom_layer) $top_layer] whole new tapped
    global_route -end_incremental -congestion_iterations $route(congestion_iterations) -verbose
    branch::hold_above $top_layer
    detailed_route -output_drc $report -bottom_routing_layer $route(bottom_layer) -top_routing_layer $top_layer -verbose 1
    branch::release
    branch::merge
    list $whole $new $tapped
}
