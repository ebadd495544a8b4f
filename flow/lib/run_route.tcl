# Routing stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] diodes.tcl]
flow::begin route

# Open the clocked layout, port delays on the built tree
set ::clock_tree_built 1
flow::open_stage cts $::flow::repair_corners
set_propagated_clock [all_clocks]

# Leave room on the lower layers
# Crowding Metal2 slows the detailed router most, so it gets the largest reduction.
foreach {layer adjustment} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
flow::hook global_route

# Protect the pins of hardened blocks
if {[info exists route(partition_diodes)]} {
    flow::block_diodes $route(partition_diodes) $route(diode)
    global_connect
    detailed_placement
    check_placement
}

# Route on the gcell grid and judge the congestion there
global_route -congestion_iterations $route(congestion_iterations) \
    -congestion_report_file [flow::path route congestion.rpt] -verbose
estimate_parasitics -global_routing
flow::report_stage route global

# Repair limits and timing by the routes, then route the changes
global_route -start_incremental
set ::flow::repair_options [list -cap_margin [expr {[info exists route(cap_margin)] ? $route(cap_margin) : 0}]]
flow::hook repair
repair_design {*}$::flow::repair_options
set ::flow::repair_options [list -setup_margin $route(setup_margin)]
flow::hook repair_timing
repair_timing -setup {*}$::flow::repair_options
repair_timing -hold -hold_margin $route(hold_margin) {*}$::flow::repair_options
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
flow::report_stage route repaired

# Protect long nets against antenna charge
repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
detailed_placement
check_placement

# Fill the rows before detailed routing
filler_placement $route(fill_cells)
global_connect
check_placement

# Route in detail
flow::hook detailed_route
detailed_route -output_drc [flow::path route drc.rpt] \
    -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer) \
    -save_guide_updates -verbose 1

# Repair antennas the detailed routes break, and route again
check_antennas -report_file [flow::path route antenna.rpt]
set antennas [check_antennas]
flow::step "antenna: $antennas violations after detailed routing"
if {$antennas > 0} {
    repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
    detailed_placement
    check_placement
    detailed_route -output_drc [flow::path route drc.rpt] \
        -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer) -verbose 1
    check_antennas -report_file [flow::path route antenna.rpt]
}

flow::save_stage route
