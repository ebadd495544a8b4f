# Final stage: extraction, sign-off style reports and the hand-off files

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco.tcl]
flow::begin final

# Open the clocked layout, port delays on the built tree
set ::clock_tree_built 1
flow::open_stage route [linsert $::flow::repair_corners 1 typ]
set_propagated_clock [all_clocks]

# Extract the routed wires and time with them
set ::flow::extract_options [list -ext_model_file [file join $::flow::platform IHP_rcx_patterns.rules]]
flow::hook extract
extract_parasitics {*}$::flow::extract_options
write_spef [flow::path final final.spef]
read_spef [flow::path final final.spef]

# Repair the routed layout where it misses, and extract it again
# A layout that meets timing and limits at every corner of both cell revisions is written as routed.
set misses [eco::misses [linsert $::flow::repair_corners 1 typ]]
if {[llength $misses]} {
    flow::step "eco: [join $misses {, }]"
    source [file join $::flow::root flow $::flow::block eco.tcl]
} else {
    flow::step "eco: not run, timing and limits met"
}

# Report each corner
foreach corner [linsert $::flow::repair_corners 1 typ] {
    report_checks -path_delay max -corner $corner -group_path_count 10 -digits 3 > [flow::path final setup_$corner.rpt]
    report_checks -path_delay min -corner $corner -group_path_count 10 -digits 3 > [flow::path final hold_$corner.rpt]
    flow::step [format "%s: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}
report_clock_skew -digits 3 > [flow::path final skew.rpt]
check_antennas -report_file [flow::path final antenna.rpt]
flow::hook checked
flow::check_supplies
flow::report_stage final

# Write the hand-off files
write_sdc [flow::path final final.sdc]
flow::save_stage final
