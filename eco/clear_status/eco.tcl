# Status-clear ECO of the routed top

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. .. flow lib common.tcl]
source [file join $eco_dir .. .. flow lib checks.tcl]
source [file join $eco_dir .. .. flow lib eco.tcl]
source [file join $eco_dir patch.tcl]
set started [clock seconds]

# Read the top's settings from the release, then write into the ECO's own folder
set ::flow::stage final
set ::flow::block [flow::env FLOW_BLOCK]
set ::flow::build [file normalize [flow::env FLOW_BUILD]]
set ::flow::platform [flow::env PLATFORM_DIR]
set ::flow::strict [flow::env FLOW_STRICT 0]
uplevel #0 [list source [file join $::flow::root flow $::flow::block setup.tcl]]
set ::flow::build [file normalize [flow::env ECO_BUILD]]
file mkdir [flow::path final ""]
set database [file normalize [flow::env ECO_DATABASE]]
set edits [patch::read_json [flow::env ECO_EDITS]]
flow::step "eco: $::flow::block from $database"
flow::hook begin

# Open the routed top, port delays on the built tree
set ::clock_tree_built 1
read_db $database
flow::read_liberty_files {slow fast}
flow::read_constraints
flow::set_layers
flow::hook opened
set_propagated_clock [all_clocks]

# Time the release as routed
set ::flow::extract_options [list -ext_model_file [file join $::flow::platform IHP_rcx_patterns.rules]]
flow::hook extract
extract_parasitics {*}$::flow::extract_options
write_spef [flow::path final release.spef]
read_spef [flow::path final release.spef]
file delete [flow::path final release.spef]
set release [patch::report_corners release {slow fast}]
set cells_before [dict get [flow::cell_counts] cells]

# Take the fill out, record the layout and lock every cell
remove_fillers
set snapshot [eco::snapshot]
set wires_before [patch::wire_signatures]
set statuses [patch::lock]

# Open an incremental route with the routing stage's room on the lower layers
foreach {layer adjustment} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
flow::hook global_route
global_route -start_incremental

# Build the new cones and reconnect the changed registers
set max_fanout 8
lassign [patch::apply $edits $scan(flops) $scan(cell) sg13g2_inv_1] new_insts new_nets old_nets
flow::step "eco: [llength $new_insts] cells and [llength $new_nets] nets created,\
    [llength [dict get $edits changed_registers]] registers reconnected,\
    [dict size [dict get $edits leaves]] leaves resolved"

# Remove what only the old cones read
lassign [patch::sweep [dict get $edits unread] $old_nets] removed missing
flow::step "eco: [llength $removed] cells removed, [llength [dict get $edits unread]] of them listed"
if {[llength $missing]} {
    flow::step "eco: [llength $missing] listed cells are not in the database: [join $missing {, }]"
}

# Place the new cells by their connections, clock and reset from the nearest net with room
patch::place $new_insts $new_nets
foreach connection [patch::connect_controls $edits $max_fanout] { flow::step "eco: $connection" }

# Stitch each new flip-flop into the nearest link of the top's chains
set new_flops [lmap register [dict get $edits added_registers] { patch::find_inst [dict get $register instance] }]
set links [patch::stitch $new_flops $scan(latch) $max_fanout]
foreach link $links {
    lassign $link chain previous inst next enable
    flow::step "eco: scan link of chain $chain: $previous -> $inst -> $next, scan enable $enable"
}

# Keep the released nets that the new cells read within the library's fanout limit of 8
lassign [patch::spread_loads $new_insts $max_fanout sg13g2_buf_2] buffers buffer_nets moved
lappend new_insts {*}$buffers
lappend new_nets {*}$buffer_nets
flow::step "eco: $moved new loads moved within buffer trees, [llength $buffers] buffers for the rest"

# Legalize the new cells around the locked layout
global_connect
set_placement_padding -instances [get_cells [lmap inst $new_insts { $inst getName }]] -left 2 -right 2
detailed_placement
check_placement

# Repair the new logic where it misses, with every released cell and untouched net held
estimate_parasitics -placement
set endpoints [patch::endpoints $edits $links]
lassign [patch::endpoint_slacks $endpoints] setup hold
set limits [patch::limit_violations]
flow::step [format "eco: new endpoints on the placement: setup %.3f ns, hold %.3f ns, %d limits broken" \
    $setup $hold $limits]
if {$limits || $setup < $route(setup_margin) || $hold < $route(hold_margin)} {
    set held [patch::hold_released $statuses $snapshot]
    if {$limits} {
        set ::flow::repair_options [list -cap_margin $route(cap_margin)]
        flow::hook repair
        repair_design {*}$::flow::repair_options
    }
    set ::flow::repair_options [list -setup_margin $route(setup_margin)]
    flow::hook eco
    if {$setup < $route(setup_margin)} { repair_timing -setup {*}$::flow::repair_options }
    if {$hold < $route(hold_margin)} {
        repair_timing -hold -hold_margin $route(hold_margin) {*}$::flow::repair_options
    }
    patch::release_held $held
    detailed_placement
    check_placement
    lassign [patch::endpoint_slacks $endpoints] setup hold
    flow::step [format "eco: new endpoints after repair: setup %.3f ns, hold %.3f ns, %d limits broken" \
        $setup $hold [patch::limit_violations]]
}
patch::unlock $statuses

# The released cells must stay where they were
lassign [patch::cell_changes $snapshot] added_cells removed_cells resized_cells moved_cells
if {[llength $moved_cells] || [llength $resized_cells]} {
    patch::fail "[llength $moved_cells] released cells moved and [llength $resized_cells] resized,\
        such as [lindex [concat $moved_cells $resized_cells] 0]"
}

# Route the changed nets
lassign [eco::unroute_changed $snapshot] changed new
flow::step "eco: $changed nets unrouted, $new new"
global_route -end_incremental -congestion_iterations $route(congestion_iterations) -verbose
estimate_parasitics -global_routing
patch::report_corners global {slow fast}
detailed_route -output_drc [flow::path final eco_drc.rpt] \
    -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer) -verbose 1

# Repair antennas that the new wires break, and route again
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas]
    flow::step "eco: antenna: $antennas violations after detailed routing"
    if {$antennas == 0} break
    set antenna_statuses [patch::lock]
    repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
    detailed_placement
    patch::unlock $antenna_statuses
    check_placement
    detailed_route -output_drc [flow::path final eco_drc.rpt] \
        -bottom_routing_layer $route(bottom_layer) -top_routing_layer $route(top_layer) -verbose 1
}

# Name every cell and net that the ECO added with its prefix, the new registers aside
flow::step "eco: [patch::prefix_new $snapshot $edits] repair cells and nets renamed"

# Fill the rows again
filler_placement $route(fill_cells)
global_connect
check_placement

# Check the routes and supplies
flow::hook checked
flow::check_supplies
set violations [patch::count_lines [flow::path final eco_drc.rpt]]
set markers [patch::count_lines [flow::path final drc.rpt]]

# Extract the patched layout and time it
extract_parasitics {*}$::flow::extract_options
write_spef [flow::path final final.spef]
read_spef [flow::path final final.spef]
set patched [patch::report_corners patched {slow fast}]
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -digits 3 > [flow::path final setup_$corner.rpt]
    report_checks -path_delay min -corner $corner -group_path_count 10 -digits 3 > [flow::path final hold_$corner.rpt]
}
report_checks -path_delay max -corner slow -to $endpoints -group_path_count 20 -endpoint_path_count 1 \
    -digits 3 > [flow::path final eco_setup_slow.rpt]
report_checks -path_delay min -corner fast -to $endpoints -group_path_count 20 -endpoint_path_count 1 \
    -digits 3 > [flow::path final eco_hold_fast.rpt]
set antennas [check_antennas -report_file [flow::path final antenna.rpt]]
set limits [patch::limit_violations]
flow::report_stage final

# Count what changed
lassign [patch::cell_changes $snapshot] added_cells removed_cells resized_cells moved_cells
set wires_after [patch::wire_signatures]
set rerouted_new 0
set rerouted_released 0
dict for {name data} $wires_after {
    if {![dict exists $wires_before $name]} {
        incr rerouted_new
    } elseif {[dict get $wires_before $name] ne $data} {
        incr rerouted_released
    }
}
set rerouted [expr {$rerouted_new + $rerouted_released}]
set cells_after [dict get [flow::cell_counts] cells]

# Check that every flip-flop is on a chain, and record the chains for the scan shift check
patch::record_chains [patch::trace_chains $scan(latch)]

# Write the hand-off files
write_sdc [flow::path final final.sdc]
flow::save_stage final

# Judge the congestion as the routing stage does, by a full global route of the patched layout
# The incremental route counts its overflow against what the released wires leave, so this runs on the copy in
# memory once the files are written.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -congestion_iterations $route(congestion_iterations) -allow_congestion -verbose

# Record the figures
set channel [open [flow::path final eco_summary.txt] w]
puts $channel "database $database"
puts $channel "cells $cells_before $cells_after"
puts $channel "cells_added [llength $added_cells]"
puts $channel "cells_removed [llength $removed_cells]"
puts $channel "cells_resized [llength $resized_cells]"
puts $channel "cells_moved [llength $moved_cells]"
puts $channel "nets_rerouted $rerouted"
puts $channel "nets_rerouted_new $rerouted_new"
puts $channel "nets_rerouted_released $rerouted_released"
puts $channel "nets_unrouted_for_new_pins $changed"
set difference [dict get $edits difference cells]
puts $channel "synthesized_difference $difference"
puts $channel "copied_cells [llength [dict get $edits cells]]"
puts $channel "reused_nets [dict get $edits reuse reused_nets]"
puts $channel "reuse_inverters [dict get $edits reuse inverters]"
puts $channel "fanout_buffers [llength $buffers]"
puts $channel "scan_links [llength $links]"
foreach link $links {
    lassign $link chain previous inst next
    puts $channel "scan_link $chain $previous $inst $next"
}
foreach corner {slow fast} {
    lassign [dict get $release $corner] setup_before hold_before
    lassign [dict get $patched $corner] setup_after hold_after
    puts $channel [format "%s_setup_ns %.3f %.3f" $corner $setup_before $setup_after]
    puts $channel [format "%s_hold_ns %.3f %.3f" $corner $hold_before $hold_after]
}
puts $channel "limit_violations $limits"
puts $channel "router_violations $violations"
puts $channel "router_markers $markers"
puts $channel "antenna_violations $antennas"
puts $channel "seconds [expr {[clock seconds] - $started}]"
close $channel
foreach {list label} [list $added_cells added $removed_cells removed] {
    set channel [open [flow::path final eco_cells_$label.txt] w]
    puts $channel [join [lsort $list] "\n"]
    close $channel
}
flow::step "eco: cells $cells_before before and $cells_after after, [llength $added_cells] added,\
    [llength $removed_cells] removed, [llength $resized_cells] resized, [llength $moved_cells] moved,\
    $rerouted nets rerouted, $violations router violations, $markers check markers,\
    $antennas antenna violations,\
    [expr {[clock seconds] - $started}] s"

# Fail on whatever the patched layout misses
set failures {}
foreach corner {slow fast} {
    lassign [dict get $patched $corner] setup hold
    if {$setup < 0} { lappend failures [format "setup %.3f ns at %s" $setup $corner] }
    if {$hold < 0} { lappend failures [format "hold %.3f ns at %s" $hold $corner] }
}
if {$violations != 0} { lappend failures "$violations lines of router violations" }
if {$markers != 0} { lappend failures "$markers lines of final check markers" }
if {$limits != 0} { lappend failures "$limits slew, capacitance or fanout limits" }
if {$antennas != 0} { lappend failures "$antennas antenna violations" }
if {[llength $moved_cells] || [llength $resized_cells]} {
    lappend failures "[llength $moved_cells] released cells moved, [llength $resized_cells] resized"
}
if {[llength $added_cells] > 2 * $difference} {
    lappend failures "[llength $added_cells] cells added, over twice the synthesized difference of $difference"
}
if {[llength $failures]} { patch::fail [join $failures {, }] }
flow::step "eco: passed"
