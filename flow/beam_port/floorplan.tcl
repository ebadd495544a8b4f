# Beam-port floorplan

# Size a square die from the synthesized cells and SRAMs, or keep the released die
# The die steps by one site, and the core ends at the last whole row, so its top margin is up to a row wider.
# A released die stays as it is whatever the synthesized area, so that the top's floorplan holds.
set cell_area [flow::instance_area]
set margin_x $floorplan(margin_x)
set margin_y $floorplan(margin_y)
if {[info exists floorplan(die)]} {
    set die $floorplan(die)
} else {
    set die [flow::ceil_to [expr {sqrt($cell_area / $floorplan(utilization)) + 2 * $margin_x}] 0.48]
}
while 1 {
    set rows [expr {int(($die - 2 * $margin_y) / 3.78 + 1e-9)}]
    set core [list $margin_x $margin_y [expr {$die - $margin_x}] [expr {$margin_y + $rows * 3.78}]]
    set core_area [expr {($die - 2 * $margin_x) * $rows * 3.78}]
    if {$cell_area / $core_area <= $floorplan(utilization)} break
    if {[info exists floorplan(die)]} {
        error [format "floorplan: cells and SRAMs take %.1f%% of the kept die's core, above %.0f%%" \
            [expr {100 * $cell_area / $core_area}] [expr {100 * $floorplan(utilization)}]]
    }
    set die [expr {$die + 0.48}]
}
initialize_floorplan -site CoreSite -die_area [list 0 0 $die $die] -core_area $core
flow::step [format "die %.2f um square, %.1f%% of the core taken by cells and SRAMs" \
    $die [expr {100 * $cell_area / $core_area}]]

# Make tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -x_offset 0.24 -y_pitch 0.42 -y_offset 0.21
}
make_tracks TopMetal1 -x_pitch 2.28 -x_offset 1.46 -y_pitch 2.28 -y_offset 1.46
make_tracks TopMetal2 -x_pitch 4.0 -x_offset 2.0 -y_pitch 4.0 -y_offset 2.0

# Place SRAM A on the north edge with its pins facing south
set north [flow::macro $floorplan(sram_north)]
set sram_height [flow::um [[$north getMaster] getHeight]]
set top_y [expr {floor(([lindex $core 3] - $sram_height) / 0.005) * 0.005}]
place_macro -macro_name [$north getName] -location [list $margin_x $top_y] -orientation R0 -exact

# Place SRAM B on the south edge, mirrored so that its pins face north
set south [flow::macro $floorplan(sram_south)]
place_macro -macro_name [$south getName] -location [list $margin_x $margin_y] -orientation MX -exact

# Cut rows around the SRAMs
cut_rows -halo_width_x $floorplan(sram_halo) -halo_width_y $floorplan(sram_halo)

# Pair each own bit with the feedthrough bit of the same place
set pairs {}
foreach {bus own thru} $floorplan(east_buses) {
    set bits [flow::bus_bits $own]
    set width [llength $bits]
    for {set index 0} {$index < $width} {incr index} {
        lappend pairs [lindex $bits $index] "$thru\[[expr {$width - 1 - $index}]\]"
    }
}

# Place the east pins in the middle band, north to south
# Each own pin lies one step above its feedthrough end, and the pairs alternate between the two layers.
set step $floorplan(pin_step)
set count [expr {[llength $pairs] / 2}]
set first_y [expr {$die / 2 + ($count - 0.5) * $step}]
set first_y [expr {round($first_y / 0.42) * 0.42 + 0.21}]
set heights [dict create]
set index 0
foreach {own thru} $pairs {
    set layer [lindex $floorplan(pin_layers) [expr {$index % 2}]]
    set own_y [expr {$first_y - 2 * $index * $step}]
    set thru_y [expr {$own_y - $step}]
    place_pin -pin_name $own -layer $layer -location [list $die $own_y] -force_to_die_boundary
    place_pin -pin_name $thru -layer $layer -location [list $die $thru_y] -force_to_die_boundary
    dict set heights $thru [list $layer $thru_y]
    incr index
}

# Place the west ends of the feedthroughs at the heights of their east ends
foreach {east west} $floorplan(west_ends) {
    dict for {pin spot} $heights {
        if {![regexp "^$east\\\[(\\d+)\\\]\$" $pin -> bit]} continue
        lassign $spot layer y
        place_pin -pin_name "$west\[$bit\]" -layer $layer -location [list 0 $y] -force_to_die_boundary
    }
}

# Place clock, reset and test pins on the south edge near the east corner
set x [expr {$die - $floorplan(test_pin_inset)}]
foreach pin $floorplan(test_pins) {
    place_pin -pin_name $pin -layer $floorplan(test_pin_layer) -location [list $x 0] -force_to_die_boundary
    set x [expr {$x - $floorplan(test_pin_step)}]
}
