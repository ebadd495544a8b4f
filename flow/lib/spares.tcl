# Spare cells

namespace eval spares {}

# Return the first driver of a net beyond buffers and inverters, and whether the net is its inverse
proc spares::source {net} {
    set inverted 0
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [list "port [$net getName]" $inverted] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            return [list [$inst getName] $inverted]
        }
    }
}

# Return the place and reset net of every flip-flop on the reset that most of them share
# That is the local reset behind the synchronizer. Flip-flops on the raw reset are left out.
proc spares::reset_sinks {} {
    set sources [dict create]
    set counts [dict create]
    set sinks {}
    foreach inst [scan::flops] {
        set net [[$inst findITerm RESET_B] getNet]
        if {$net eq "NULL"} continue
        if {![dict exists $sources $net]} { dict set sources $net [spares::source $net] }
        set source [dict get $sources $net]
        dict incr counts $source
        lassign [$inst getLocation] x y
        lappend sinks $source $x $y $net
    }
    if {![dict size $counts]} { error "spares: no flip-flop has a reset net" }
    set local [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    set found {}
    foreach {source x y net} $sinks {
        if {$source eq $local} { lappend found $x $y $net }
    }
    flow::step "spares: [expr {[llength $found] / 3}] flip-flops on the local reset from [lindex $local 0]"
    return $found
}

# Return the reset net of the flip-flop nearest to a place
proc spares::nearest_reset {sinks x y} {
    set best ""
    set distance Inf
    foreach {sink_x sink_y net} $sinks {
        set here [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$here < $distance} {
            set distance $here
            set best $net
        }
    }
    return $best
}

# Return the input pins of a master that its tie holds
proc spares::tied_pins {master} {
    lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] in {CLK RESET_B SCE SCD}} continue
        $mterm getName
    }
}

# Return the standard-cell area of the level, {x1 y1 x2 y2} in database units
# It is either the core, or the core east of every instance of a master, such as the top's partitions.
proc spares::area {setting} {
    set core [[ord::get_db_block] getCoreArea]
    set area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    switch -- [lindex $setting 0] {
        core {}
        east_of {
            foreach inst [[ord::get_db_block] getInsts] {
                if {[[$inst getMaster] getName] ne [lindex $setting 1]} continue
                lset area 0 [expr {max([lindex $area 0], [[$inst getBBox] xMax])}]
            }
        }
        default { error "spares: unknown area $setting" }
    }
    return $area
}

# Return the strips from each hard placement blockage to the core's east edge
proc spares::strips {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMax] [$box yMin] [$core xMax] [$box yMax]]
    }
    return $boxes
}

# Return the boxes that no cluster may overlap, which are placement blockages, macros and fixed cells
proc spares::keepouts {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && ![$inst isFixed]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Find the legal place of a footprint in a tile nearest to its aim, or nothing
# The footprint lies on whole sites of adjacent rows, inside the tile and clear of every keep-out. It aims at
# the tile's centre, or at the tile's east end where a strip beside a blockage crosses the tile. Of equally
# near places the lowest wins, then the westmost.
proc spares::place_in {tile width height keepouts strips rows site} {
    lassign $tile x1 y1 x2 y2
    set centre_x [expr {($x1 + $x2) / 2.0}]
    set centre_y [expr {($y1 + $y2) / 2.0}]
    set near [lmap box $keepouts {
        lassign $box a b c d
        expr {$a < $x2 && $x1 < $c && $b < $y2 && $y1 < $d ? $box : [continue]}
    }]
    foreach box $strips {
        lassign $box a b c d
        if {$a < $x2 && $x1 < $c && $b < $y2 && $y1 < $d} { set centre_x [expr {$x2 - $width / 2.0}] }
    }

    # Collect the spans of sites of each row inside the tile, by the row's bottom
    set spans [dict create]
    foreach row $rows {
        lassign $row bottom left right orient
        if {$bottom < $y1 || $bottom + $height / 2 > $y2} continue
        set left [expr {max($left, $left + (($x1 - $left + $site - 1) / $site) * $site)}]
        set right [expr {min($right, $x2)}]
        if {$right - $left >= $width} { dict lappend spans $bottom [list $left $right $orient] }
    }

    # List places on two adjacent rows that both hold the footprint's width
    set candidates {}
    set row_height [expr {$height / 2}]
    dict for {bottom lower} $spans {
        set upper_bottom [expr {$bottom + $row_height}]
        if {![dict exists $spans $upper_bottom]} continue
        foreach low $lower {
            foreach high [dict get $spans $upper_bottom] {
                set left [expr {max([lindex $low 0], [lindex $high 0])}]
                set right [expr {min([lindex $low 1], [lindex $high 1])}]
                if {$right - $left < $width} continue
                set from [expr {$left + $width / 2.0}]
                set to [expr {$right - $width / 2.0}]
                set ideal [expr {min(max($centre_x, $from), $to)}]
                foreach x [list [expr {$left + int(floor(($ideal - $from) / $site)) * $site}] \
                    [expr {$left + int(ceil(($ideal - $from) / $site)) * $site}]] {
                    if {$x < $left || $x + $width > $right} continue
                    lappend candidates [list $x $bottom [lindex $low 2] [lindex $high 2]]
                }
                # Add every site of the span where a keep-out may take the nearest one
                if {[llength $near]} {
                    for {set x $left} {$x + $width <= $right} {incr x $site} {
                        lappend candidates [list $x $bottom [lindex $low 2] [lindex $high 2]]
                    }
                }
            }
        }
    }

    # Take the nearest candidate clear of the keep-outs
    set ranked [lmap candidate [lsort -unique $candidates] {
        lassign $candidate x y
        list [expr {abs($x + $width / 2.0 - $centre_x) + abs($y + $height / 2.0 - $centre_y)}] $y $x $candidate
    }]
    foreach entry [lsort -real -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $ranked]]] {
        lassign [lindex $entry 3] x y
        set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
        set clear 1
        foreach keepout $near {
            lassign $keepout a b c d
            if {$a < [lindex $box 2] && [lindex $box 0] < $c && $b < [lindex $box 3] && [lindex $box 1] < $d} {
                set clear 0
                break
            }
        }
        if {$clear} { return [lindex $entry 3] }
    }
    return ""
}

# Create a cluster of spare cells in each tile of the standard-cell area
# Every spare and tie is fixed where it is created. Combinational spares, diodes and ties are also set
# dont_touch, so that no repair, sizing or buffer removal changes them or their tie nets. Spare flip-flops
# are not, because the tree builder must connect their clock pins.
proc spares::create {} {
    global spare
    set block [ord::get_db_block]
    set db [ord::get_db]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set clock [scan::port_net $spare(clock)]
    set enable [scan::port_net $spare(enable)]
    set resets [spares::reset_sinks]

    # Read both footprints: each row's cells west to east, their width and their ties' loads
    # Odd clusters, by column and row, take the alternative cells in place of the named ones.
    set width 0
    foreach variant {even odd} {
        set footprint($variant) {}
        set loads [dict create]
        set ties {}
        foreach row $spare(rows) {
            set cells {}
            set offset 0
            foreach {name cell tie} $row {
                if {$variant eq "odd" && [dict exists $spare(odd) $name]} {
                    lassign [dict get $spare(odd) $name] name cell tie
                }
                set master [$db findMaster $cell]
                if {$master eq "NULL"} { error "spares: no cell $cell" }
                if {$cell in {sg13g2_tielo sg13g2_tiehi}} {
                    if {$tie in $ties} { error "spares: tie net $tie driven twice in a cluster" }
                    lappend ties $tie
                } else {
                    dict incr loads $tie [llength [spares::tied_pins $master]]
                }
                lappend cells [list $name $master $tie $offset]
                incr offset [$master getWidth]
            }
            lappend footprint($variant) $cells
            set width [expr {max($width, $offset)}]
        }
        if {[llength $footprint($variant)] != 2} { error "spares: a cluster must take two rows" }
        dict for {tie count} $loads {
            if {$tie ni $ties} { error "spares: no tie cell $tie in a cluster" }
            if {$count > $spare(tie_fanout)} { error "spares: tie $tie has $count loads, more than $spare(tie_fanout)" }
        }
    }
    set width [expr {(($width + $site_width - 1) / $site_width) * $site_width}]
    set height [expr {2 * $row_height}]

    # Collect the rows with their bottom, span and orientation
    set rows [lmap row [$block getRows] {
        set box [$row getBBox]
        list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]
    }]
    set strips [expr {$spare(strips) ? [spares::strips] : {}}]
    set keepouts [concat [spares::keepouts] $strips]

    # Cut the area into equal tiles
    lassign [spares::area $spare(area)] area_x1 area_y1 area_x2 area_y2
    lassign $spare(tiles) columns lines
    set pitch_x [expr {double($area_x2 - $area_x1) / $columns}]
    set pitch_y [expr {double($area_y2 - $area_y1) / $lines}]
    flow::step [format "spares: %d by %d tiles of %.3f by %.3f um, footprint %.2f by %.2f um" $columns $lines \
        [flow::um $pitch_x] [flow::um $pitch_y] [flow::um $width] [flow::um $height]]

    set clusters 0
    set empty 0
    set moved 0
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set tile [list [expr {$area_x1 + int(round($column * $pitch_x))}] [expr {$area_y1 + int(round($line * $pitch_y))}] \
                [expr {$area_x1 + int(round(($column + 1) * $pitch_x))}] [expr {$area_y1 + int(round(($line + 1) * $pitch_y))}]]
            set place [spares::place_in $tile $width $height $keepouts $strips $rows $site_width]
            if {$place eq ""} {
                incr empty
                continue
            }
            lassign $place x y lower_orient upper_orient

            # Create the cells of each row, and a net for each tie
            set cluster "$spare(prefix)${column}_$line"
            set nets [dict create]
            set created {}
            set variant [expr {($column + $line) % 2 ? "odd" : "even"}]
            foreach cells $footprint($variant) row_y [list $y [expr {$y + $row_height}]] orient [list $lower_orient $upper_orient] {
                foreach cell $cells {
                    lassign $cell name master tie offset
                    set inst [odb::dbInst_create $block $master "${cluster}_$name"]
                    if {[string match sg13g2_tie* [$master getName]]} {
                        set net [odb::dbNet_create $block "${cluster}_$tie"]
                        [$inst findITerm [expr {[string match *tiehi [$master getName]] ? "L_HI" : "L_LO"}]] connect $net
                        dict set nets $tie $net
                    }
                    $inst setOrient $orient
                    $inst setLocation [expr {$x + $offset}] $row_y
                    $inst setPlacementStatus FIRM
                    lappend created $inst $tie
                }
            }

            # Tie the inputs, and give a flip-flop the clock, reset and scan enable of the registers beside it
            foreach {inst tie} $created {
                set master [$inst getMaster]
                if {[string match sg13g2_tie* [$master getName]]} continue
                foreach pin [spares::tied_pins $master] { [$inst findITerm $pin] connect [dict get $nets $tie] }
                if {[$master findMTerm CLK] ne "NULL"} {
                    [$inst findITerm CLK] connect $clock
                    [$inst findITerm RESET_B] connect [spares::nearest_reset $resets $x $y]
                    [$inst findITerm SCE] connect $enable
                }
            }

            # Keep all but the flip-flops out of every later repair
            foreach {inst tie} $created {
                if {[[$inst getMaster] findMTerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
            }
            dict for {tie net} $nets { $net setDoNotTouch 1 }

            set tile_x [expr {([lindex $tile 0] + [lindex $tile 2]) / 2.0}]
            set tile_y [expr {([lindex $tile 1] + [lindex $tile 3]) / 2.0}]
            set offset [expr {abs($x + $width / 2.0 - $tile_x) + abs($y + $height / 2.0 - $tile_y)}]
            if {$offset > $row_height + $site_width} { incr moved }
            incr clusters
        }
    }
    flow::step "spares: $clusters clusters of [llength [concat {*}$footprint(even)]] cells, $empty tiles without room,\
        $moved clusters more than a row and a site from their tile's centre"
    if {!$clusters} { error "spares: no cluster fits the area" }
}
