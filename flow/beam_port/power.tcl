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

pdngen
