# Channelizer top power grid

# Join the supply pins of cells, banks and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the strip, the channel between the columns and the spine
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes [lmap {name column tier orient} $floorplan(partitions) { [$block findInst $name] getBBox }]
set west_edge [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
set east_edge [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
set west_right [tcl::mathfunc::min {*}[lmap box $boxes { $box xMax }]]
set east_left [tcl::mathfunc::max {*}[lmap box $boxes { $box xMin }]]
set strip_right [tcl::mathfunc::max {*}[lmap row [$block getRows] {
    expr {[[$row getBBox] xMax] <= $west_edge ? [[$row getBBox] xMax] : [continue]}
}]]

# Run TopMetal2 north to south, so that every strap reaches the north and south edges, where the supply enters
# The east edge abuts the converter interface and takes no supply.
[[[ord::get_db] getTech] findLayer $power(top_layer)] setDirection VERTICAL

# Collect the straps as net, west edge in microns and TopMetal2 width
set width $power(spine_width)
set straps {}

# Straps over the partitions' TopMetal1 supply pins, one column at a time
foreach {name column tier orient} $floorplan(partitions) {
    if {$tier ne "north"} continue
    set inst [$block findInst $name]
    set origin [[$inst getBBox] xMin]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne $power(spine_layer)} continue
                lappend straps [$mterm getName] [flow::um [expr {$origin + [$shape xMin]}]] $power(top_width)
            }
        }
    }
}

# Straps over the spine, alternating from its west side
set x [expr {[flow::um $east_edge] + $power(spine_offset)}]
set net VDD
while {$x + $width <= [flow::um [$core xMax]]} {
    lappend straps $net $x $power(top_width)
    set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    set x [expr {$x + $power(spine_pitch) / 2}]
}

# Close the spine with a strap of the other net midway between its last strap and the core's edge
# Without it the rails of that net beside the banks' east side are fed only by the grid builder's channel
# repair, through short straps beside each bank.
set last_edge [expr {$x - $power(spine_pitch) / 2 + $width}]
set middle [expr {($last_edge + [flow::um [$core xMax]]) / 2}]
lappend straps $net [expr {round(($middle - $width / 2) / 0.005) * 0.005}] $width

# Centre a pair in the tie strip and in the channel between the columns, so that their rails are fed
# These carry only the current of their own rows, and the strip is too narrow for wider straps.
set spacing 2.0
set pairs {}
foreach {low high} [list [$core xMin] $strip_right $west_right $east_left] {
    set middle [flow::um [expr {($low + $high) / 2}]]
    lappend pairs [expr {round(($middle - $width - $spacing / 2) / 0.005) * 0.005}]
}

# Lay rails under the rows and each strap on both top layers
# The partitions' TopMetal1 obstruction trims the top's TopMetal1 straps to the channels and margins, where
# they feed the rails; TopMetal2 runs over everything.
define_pdn_grid -name core -voltage_domains CORE -pins $power(top_layer)
add_pdn_stripe -grid core -layer Metal1 -width $power(rail_width) -followpins
set span [flow::um [$core dx]]
# A strap's offset is that of its centre line.
foreach {net x top_width} $straps {
    set offset [expr {$x + $width / 2 - [flow::um [$core xMin]]}]
    add_pdn_stripe -grid core -layer $power(spine_layer) -width $width -pitch $span -offset $offset \
        -number_of_straps 1 -nets $net
    add_pdn_stripe -grid core -layer $power(top_layer) -width $top_width -pitch $span -offset $offset \
        -number_of_straps 1 -nets $net -extend_to_boundary
}

# Lay each pair as one set of both nets, VDD to the west
# The grid builder silently drops a strap within twice the layer's spacing (3.28 um on TopMetal1, 4.0 um on
# TopMetal2) of a strap of the other net from another add_pdn_stripe. Within one set it keeps -spacing.
foreach x $pairs {
    set offset [expr {$x + $width / 2 - [flow::um [$core xMin]]}]
    add_pdn_stripe -grid core -layer $power(spine_layer) -width $width -spacing $spacing -pitch $span \
        -offset $offset -number_of_straps 1 -nets {VDD VSS}
    add_pdn_stripe -grid core -layer $power(top_layer) -width $width -spacing $spacing -pitch $span \
        -offset $offset -number_of_straps 1 -nets {VDD VSS} -extend_to_boundary
}
add_pdn_connect -grid core -layers [list Metal1 $power(spine_layer)]
add_pdn_connect -grid core -layers [list $power(spine_layer) $power(top_layer)]
set count [expr {[llength $straps] / 3 + 2 * [llength $pairs]}]
flow::step "power: $count straps on $power(spine_layer) and $power(top_layer)"

# Join the partitions' TopMetal1 supply pins to the TopMetal2 straps above them
define_pdn_grid -name partitions -macro -cells beam_port -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid partitions -layers [list $power(spine_layer) $power(top_layer)]

# Cross each bank's Metal4 supply pins with Metal5 straps
define_pdn_grid -name banks -macro -cells $sram -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid banks -layer $power(macro_layer) -width $power(macro_strap_width) \
    -pitch $power(macro_strap_pitch) -offset [expr {$power(macro_strap_pitch) / 2}]
add_pdn_connect -grid banks -layers [list Metal4 $power(macro_layer)]
add_pdn_connect -grid banks -layers [list $power(macro_layer) $power(spine_layer)]

pdngen

# Keep the supply pins on TopMetal2 alone
# The grid builder also makes pins of the TopMetal1 straps' ends under the TopMetal2 pins.
set dropped 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $power(top_layer)} {
                odb::dbBox_destroy $box
                incr dropped
            }
        }
        if {![llength [$bpin getBoxes]]} { odb::dbBPin_destroy $bpin }
    }
}
flow::step "power: $dropped supply pin shapes off $power(top_layer) removed"

# Put TopMetal2 back to its own direction for the rest of the flow
[[[ord::get_db] getTech] findLayer $power(top_layer)] setDirection HORIZONTAL
