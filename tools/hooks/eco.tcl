# Routed repair hook

# Repair what misses or breaks a limit on the extracted layout, route the changes and extract again
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {[worst_slack -max -corner slow] < 0 || [worst_slack -min -corner fast] < 0 || $limits > 0} {
    flow::step "eco: repair the routed layout, $limits slew and load violations"
    repair_routed_timing -extract_args $::flow::extract_options
    extract_parasitics {*}$::flow::extract_options
    write_spef [flow::path final final.spef]
    read_spef [flow::path final final.spef]
}
