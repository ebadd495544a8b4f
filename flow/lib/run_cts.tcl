# Clock tree and timing repair stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] clock.tcl]
flow::begin cts
source [file join $::flow::root flow $::flow::block clock.tcl]

flow::open_stage place

# Take the SRAM clock pins off the clock net
set detached [clock::detach [clock::macro_pins $cts(macro_masters) $cts(macro_clock_pins)]]

# Build the tree
# The hook bounds the skew and keeps clock gates uncloned, so that they keep their names for the equivalence
# checks.
set ::flow::cts_options [list -sink_clustering_size $cts(cluster_size) -buf_list $cts(buffers) \
    -root_buf $cts(root_buffer)]
if {$cts(balance_gated)} { lappend ::flow::cts_options -balance_levels }
flow::hook cts
clock_tree_synthesis {*}$::flow::cts_options

# Size down the roots of the branches behind clock gates
if {[info exists cts(gated_root_buffer)]} {
    clock::resize_gated_roots $cts(gate_master) $cts(root_buffer) $cts(gated_root_buffer)
}

# Hang the SRAM clock pins on leaves of the register tree
clock::attach $detached $cts(max_fanout)

# Delay the whole tree where its level must keep a released arrival
if {[info exists cts(source_pad)]} {
    clock::pad_source clk {*}$cts(source_pad)
}
set_propagated_clock [all_clocks]

# Time against the built tree
# Reading the constraints again puts the port delays on the mean arrival at the registers.
set ::clock_tree_built 1
flow::read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
flow::report_stage cts tree

# Repair setup at the slow corner, then hold at the fast one
set ::flow::repair_options [list -setup_margin $cts(setup_margin)]
flow::hook repair_timing
repair_timing -setup {*}$::flow::repair_options
repair_timing -hold -hold_margin $cts(hold_margin) {*}$::flow::repair_options
detailed_placement
check_placement
global_connect

# Time the repaired block
estimate_parasitics -placement
report_clock_skew -digits 3 > [flow::path cts skew.rpt]
flow::check_supplies
flow::report_stage cts

flow::save_stage cts
