# Channelizer top power grid

# Join the supply pins of cells, banks and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the strip and the channels between the partitions
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes [lmap {name column tier orient} $floorplan(partitions) { [$block findInst $name] getBBox }]
set west_edge [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
set east_edge [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
set xs [lsort -integer -unique [lmap box $boxes { $box xMax }]]
set ys [lsort -integer -unique [lmap box $boxes { $box yMax }]]
set west_right [lindex $xs 0]
set east_left [tcl::mathfunc::min {*}[lmap box $boxes { expr {[$box xMin] > $west_edge ? [$box xMin] : [continue]} }]]
set south_top [lindex $ys 0]
set north_bottom [tcl::mathfunc::min {*}[lmap box $boxes { expr {[$box yMin] > [$core yMin] ? [$box yMin] : [continue]} }]]
set strip_right [tcl::mathfunc::max {*}[lmap row [$block getRows] {
    expr {[[$row getBBox] xMax] <= $west_edge ? [[$row getBBox] xMax] : [continue]}
}]]

# Centre a pair of straps in a gap, as an offset from the core's edge
proc pair_offset {low high origin width spacing} {
    set middle [expr {[flow::um [expr {($low + $high) / 2}]] - [flow::um $origin]}]
    expr {round(($middle - $width - $spacing / 2) / 0.005) * 0.005}
}

# Lay rails under the rows, TopMetal1 over the spine and channels, and TopMetal2 over everything
# The partitions' TopMetal1 obstruction trims the TopMetal1 straps to the spine and the channels. The strip,
# the channel between the columns and the middle channel get a pair of straps each, so their rails are fed.
set spacing 2.0
define_pdn_grid -name core -voltage_domains CORE -pins $power(top_layer)
add_pdn_stripe -grid core -layer Metal1 -width $power(rail_width) -followpins
add_pdn_stripe -grid core -layer $power(spine_layer) -width $power(spine_width) \
    -pitch $power(spine_pitch) -offset [expr {[flow::um [expr {$east_edge - [$core xMin]}]] + $power(spine_offset)}]
foreach {low high} [list [$core xMin] $strip_right $west_right $east_left] {
    add_pdn_stripe -grid core -layer $power(spine_layer) -width $power(spine_width) -spacing $spacing \
        -pitch [flow::um [$core dx]] -offset [pair_offset $low $high [$core xMin] $power(spine_width) $spacing]
}
set top_offset [pair_offset $south_top $north_bottom [$core yMin] $power(top_width) $spacing]
add_pdn_stripe -grid core -layer $power(top_layer) -width $power(top_width) -spacing $spacing \
    -pitch $power(top_pitch) -offset [expr {fmod($top_offset, $power(top_pitch))}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $power(spine_layer)]
add_pdn_connect -grid core -layers [list $power(spine_layer) $power(top_layer)]

# Join the partitions' TopMetal1 supply pins to the TopMetal2 straps
define_pdn_grid -name partitions -macro -cells beam_port -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid partitions -layers [list $power(spine_layer) $power(top_layer)]

# Cross each bank's Metal4 supply pins with Metal5 straps
define_pdn_grid -name banks -macro -cells $sram -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid banks -layer $power(macro_layer) -width $power(macro_strap_width) \
    -pitch $power(macro_strap_pitch) -offset [expr {$power(macro_strap_pitch) / 2}]
add_pdn_connect -grid banks -layers [list Metal4 $power(macro_layer)]
add_pdn_connect -grid banks -layers [list $power(macro_layer) $power(spine_layer)]

pdngen
