# Hand-off views of a routed block

source [file join [file dirname [info script]] common.tcl]
flow::begin views
set view [flow::env FLOW_VIEW]

# Write the LEF abstract, one mode's constraints, or one corner's timing view from a session with that corner alone
if {$view eq "lef"} {
    flow::open_stage final
    write_abstract_lef -bloat_occupied_layers [flow::path views $::design(top).lef]
} elseif {$view eq "sdc"} {
    # Drop SIGNOFF_MODE, which the constraints would take before SDC_MODE
    set mode [flow::env SDC_MODE]
    unset -nocomplain ::env(SIGNOFF_MODE)

    # Read the constraints after the parasitics
    # The port delays refer to the register nearest the tree's mean arrival, which is only found on extracted wires.
    # Read before them, as in the final stage, the partition's choice was 11 ps off the mean at the slow corner.
    set ::clock_tree_built 1
    flow::step "read final"
    read_db [flow::path final final.odb]
    flow::read_liberty_files {slow typ fast}
    read_spef [flow::path final final.spef]
    flow::read_constraints
    set_propagated_clock [all_clocks]
    write_sdc [flow::path views $::design(top)_$mode.sdc]
    set view "$mode constraints"
} else {
    # Drop the port drivers from the constraints, which the model would count into every arc
    # The top times its own drivers, and a driver on the clock port would shift every arc by its delay.
    set channel [open $::design(sdc)]
    set text [read $channel]
    close $channel
    set lines [lmap line [split $text \n] { expr {[string match "set_driving_cell *" [string trim $line]] ? [continue] : $line}}]
    foreach line $lines {
        if {![string match "#*" [string trim $line]] && [string first set_driving_cell $line] >= 0} {
            error "flow: $::design(sdc) sets a driver that is not on a line of its own"
        }
    }
    set views_sdc [flow::path views model_$view.sdc]
    set channel [open $views_sdc w]
    puts $channel [join $lines \n]
    close $channel
    set ::design(sdc) $views_sdc

    # Time the routed block at this corner alone, with the tree's latencies
    set ::clock_tree_built 1
    flow::open_stage final $view
    set_propagated_clock [all_clocks]
    read_spef [flow::path final final.spef]

    # Check that every hardened block and macro has a timing view at this corner
    # Without one its instances are black boxes, and the model would lose their paths without an error.
    set masters {}
    foreach inst [flow::macros *] { dict incr masters [[$inst getMaster] getName] }
    dict for {master count} $masters {
        if {![llength [get_lib_cells -quiet */$master]]} { error "flow: $master has no timing view at $view" }
        flow::step "$count instances of $master timed by [get_full_name [lindex [get_lib_cells */$master] 0]]"
    }

    write_timing_model -corner $view -library_name $::design(top)_$view -cell_name $::design(top) \
        [flow::path views $::design(top)_$view.lib]
}
flow::step "wrote the $view view"
