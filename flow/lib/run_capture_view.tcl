# Scan capture constraints of a routed block

source [file join [file dirname [info script]] common.tcl]
flow::begin views

# Take the level's capture file, which no layout stage reads, at its own clock
set ::design(sdc) [file join $::flow::root constraints $::design(top)_capture.sdc]
unset -nocomplain ::env(SIGNOFF_MODE) ::env(SDC_CAPTURE_PERIOD)

# Read the constraints after the parasitics, as for the other modes, so the port delays find the mean arrival
set ::clock_tree_built 1
flow::step "read final"
read_db [flow::path final final.odb]
flow::read_liberty_files {slow typ fast}
read_spef [flow::path final final.spef]
flow::read_constraints
set_propagated_clock [all_clocks]

# Write them
write_sdc [flow::path views $::design(top)_capture.sdc]
flow::step "wrote the capture constraints"
