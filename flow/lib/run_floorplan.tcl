# Floorplan stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
flow::begin floorplan

# Read the netlist
flow::open_netlist [flow::env FLOW_NETLIST]

# Lay out the block
source [file join $::flow::root flow $::flow::block floorplan.tcl]
flow::set_layers
flow::hook floorplan

# Check macros and pins before going on
flow::check_macros
flow::check_pins_placed

flow::save_stage floorplan
