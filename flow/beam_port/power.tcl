# Beam-port power grid

# Join the supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails under the rows and TopMetal1 straps, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $power(strap_layer)
add_pdn_stripe -grid core -layer Metal1 -width $power(rail_width) -followpins
add_pdn_stripe -grid core -layer $power(strap_layer) -width $power(strap_width) \
    -pitch $power(strap_pitch) -offset $power(strap_offset)
add_pdn_connect -grid core -layers [list Metal1 $power(strap_layer)]

# Cross each SRAM's Metal4 supply pins with Metal5 straps
define_pdn_grid -name sram -macro -cells $sram -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer $power(macro_layer) -width $power(macro_strap_width) \
    -pitch $power(macro_strap_pitch) -offset [expr {$power(macro_strap_pitch) / 2}]
add_pdn_connect -grid sram -layers [list Metal4 $power(macro_layer)]
add_pdn_connect -grid sram -layers [list $power(macro_layer) $power(strap_layer)]

# Find the feedthrough band, where every stream pin and its wires run on Metal3 and Metal5
set block [ord::get_db_block]
set band_low Inf
set band_high -Inf
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ni $floorplan(pin_layers)} continue
            set band_low [expr {min($band_low, [flow::um [$box yMin]])}]
            set band_high [expr {max($band_high, [flow::um [$box yMax]])}]
        }
    }
}
if {$band_low == Inf} { error "power: no stream pins on [join $floorplan(pin_layers) {, }]" }
set band_low [expr {$band_low - $power(band_margin)}]
set band_high [expr {$band_high + $power(band_margin)}]
flow::step [format "power: feedthrough band from %.2f to %.2f um kept clear of %s straps" $band_low $band_high \
    $power(logic_layer)]

# Lay Metal5 straps across the logic area south and north of the band, joined to the TopMetal1 straps
# They form a grid of their own: in the core grid the builder takes the rails between them for channels that
# it cannot connect.
define_pdn_grid -name logic -voltage_domains CORE
# Each strap is centred on a rail of its own net, so the stacks from the rails to TopMetal1 pass through it.
# Rails lie on the row boundaries, VDD on even multiples of the row height and VSS on odd ones.
set core [$block getCoreArea]
set core_low [flow::um [$core yMin]]
set core_high [flow::um [$core yMax]]
set row_height [flow::um [[[lindex [$block getRows] 0] getSite] getHeight]]
set half [expr {$power(logic_pitch) / 2}]
foreach {low high} [list $core_low $band_low $band_high $core_high] {
    set row [expr {int(ceil(($low + $power(logic_width)) / $row_height))}]
    if {$row % 2} { incr row }
    set first [expr {$row * $row_height}]
    set count [expr {int(floor(($high - $power(logic_width) - $first - $half) / $power(logic_pitch))) + 1}]
    if {$count < 1} continue
    add_pdn_stripe -grid logic -layer $power(logic_layer) -width $power(logic_width) -pitch $power(logic_pitch) \
        -spacing [expr {$half - $power(logic_width)}] -offset [expr {$first - $core_low}] \
        -number_of_straps $count -starts_with POWER
    flow::step [format "power: %d %s strap pairs from %.2f um" $count $power(logic_layer) $first]
}
add_pdn_connect -grid logic -layers [list $power(logic_layer) $power(strap_layer)]

pdngen
