# Partition views for the top

source [file join [file dirname [info script]] common.tcl]
flow::begin abstract
set view [flow::env FLOW_VIEW]

# Write the LEF abstract, or one corner's timing view from a session with that corner alone
if {$view eq "lef"} {
    flow::open_stage place
    write_abstract_lef -bloat_occupied_layers [flow::path abstract $::design(top).lef]
} else {
    flow::open_stage place $view

    # Drop the port drivers, which the model would count into every arc, since the top times its own
    set_drive 0 [all_inputs]
    write_timing_model -corner $view -library_name $::design(top)_$view -cell_name $::design(top) \
        [flow::path abstract $::design(top)_$view.lib]
}
flow::step "wrote the $view view"
