# Partition views for the top

source [file join [file dirname [info script]] common.tcl]
flow::begin views
set view [flow::env FLOW_VIEW]

# Write the LEF abstract, or one corner's timing view from a session with that corner alone
if {$view eq "lef"} {
    flow::open_stage final
    write_abstract_lef -bloat_occupied_layers [flow::path views $::design(top).lef]
} else {
    # Drop the port drivers from the constraints, which the model would count into every arc
    # The top times its own drivers, and a driver on the clock port would shift every arc by its delay.
    set channel [open $::design(sdc)]
    set text [read $channel]
    close $channel
    set lines [lmap line [split $text \n] { expr {[string match "set_driving_cell *" [string trim $line]] ? [continue] : $line}}]
    set views_sdc [flow::path views $::design(top)_views.sdc]
    set channel [open $views_sdc w]
    puts $channel [join $lines \n]
    close $channel
    set ::design(sdc) $views_sdc

    # Time the routed partition at this corner alone, with the tree's latencies
    set ::clock_tree_built 1
    flow::open_stage final $view
    set_propagated_clock [all_clocks]
    read_spef [flow::path final final.spef]
    write_timing_model -corner $view -library_name $::design(top)_$view -cell_name $::design(top) \
        [flow::path views $::design(top)_$view.lib]
}
flow::step "wrote the $view view"
