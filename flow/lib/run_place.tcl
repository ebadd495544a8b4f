# Global placement stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]
flow::begin place

flow::open_stage power

# Place the cells, timing driven
set ::flow::placement_options [list -density $place(density)]
flow::hook placement
global_placement -timing_driven {*}$::flow::placement_options

# Move the registers at the ports to their pins
flow::pin_registers

# Put a buffer on the ports that the block's settings name, so that no port meets logic directly
if {[info exists place(port_buffers)]} {
    buffer_ports {*}$place(port_buffers) -buffer_cell $place(port_buffer)
}

# Put a buffer at the far end of each feedthrough that the block's settings name
if {[info exists place(end_buffers)]} {
    foreach {pattern cell} $place(end_buffers) {
        flow::buffer_port_ends $pattern $cell
    }
}

# Put spare clusters on the block's grid, before the stitch so that it takes their flip-flops
spares::create

# Stitch the chains by the placement
if {[info exists scan(plan)]} {
    scan::stitch_levels $scan(plan) $scan(band) sg13g2_buf_2 $scan(latch) clk
} else {
    scan::stitch $scan(chains) $scan(band) sg13g2_buf_2
}

# Buffer for fanout, slew and load, then legalize
estimate_parasitics -placement
set ::flow::repair_options [list -max_utilization 90]
flow::hook repair
repair_design {*}$::flow::repair_options
detailed_placement
check_placement
global_connect

# Time the placed block
estimate_parasitics -placement
flow::check_constrained [flow::path place check_setup.rpt]
flow::check_macros
flow::check_supplies
flow::report_stage place

flow::save_stage place
