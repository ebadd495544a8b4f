# Power grid stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
flow::begin power

flow::open_stage scan

# Build the block's grid
source [file join $::flow::root flow $::flow::block power.tcl]
flow::hook power

# Check that every supply pin and strap is joined
flow::check_supplies

flow::save_stage power
