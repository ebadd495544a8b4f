# Stage picture

source [file join [file dirname [info script]] common.tcl]
set stage [flow::env FLOW_STAGE]
flow::begin images

# Read the layout
flow::read_lefs
read_def [flow::path $stage $stage.def]

# Draw the whole die
save_image -width 1600 [file normalize [flow::env FLOW_IMAGE]]
flow::step "drew $stage"
