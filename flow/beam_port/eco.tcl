# Beam-port routed repair

# Take the fill out and record the layout before the repair
remove_fillers
set cells_before [dict get [flow::cell_counts] cells]
set snapshot [eco::snapshot]

# Open an incremental route of the changes
global_route -start_incremental

# Repair slew and capacitance
set ::flow::repair_options {}
flow::hook repair
repair_design {*}$::flow::repair_options

# Repair setup and hold with 0.03 ns in hand
# On extracted wires the flow's final slack came within 15 ps of sign-off's in the closing run (hold +0.079
# against +0.065 ns), so the margins are smaller than those of the routing stage. Both cell revisions are
# held to them, and flat timing of the top read the lane products about 10 ps below the partition alone.
set ::flow::repair_options [list -setup_margin 0.03]
flow::hook eco
repair_timing -setup {*}$::flow::repair_options
repair_timing -hold -hold_margin 0.03 {*}$::flow::repair_options
detailed_placement
check_placement

# Route the changed nets again
lassign [eco::unroute_changed $snapshot] changed new
set cells_after [dict get [flow::cell_counts] cells]
flow::step "eco: cells $cells_before before and $cells_after after the repair, $changed nets unrouted, $new new"
global_route -end_incremental
detailed_route -output_drc [flow::path final eco_drc.rpt] \
    -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer) -verbose 1

# Repair antennas that the new wires break, and route again
set antennas [check_antennas]
flow::step "eco: antenna: $antennas violations after detailed routing"
if {$antennas > 0} {
    repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
    detailed_placement
    check_placement
    detailed_route -output_drc [flow::path final eco_drc.rpt] \
        -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer) -verbose 1
}

# Fill the rows again
filler_placement $route(fill_cells)
global_connect
check_placement

# Extract the repaired layout
extract_parasitics {*}$::flow::extract_options
write_spef [flow::path final final.spef]
read_spef [flow::path final final.spef]
