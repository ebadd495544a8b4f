# Spare-cell picture of a level

source [file join [file dirname [info script]] .. flow lib common.tcl]
flow::begin images

# Read the routed layout
flow::read_lefs
read_def [flow::env SPARE_IMAGE_DEF]

# Find the spare cells
set prefix [flow::env SPARE_PREFIX spare_]
set spares {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$prefix*" [$inst getName]]} { lappend spares $inst }
}
if {![llength $spares]} { error "image: no cell named $prefix* in [flow::env SPARE_IMAGE_DEF]" }

# Show cells alone, and mark the spares
# Wires hide the cells at this scale, so only the cell outlines are drawn.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
foreach inst $spares {
    select -type Inst -name [$inst getName] -highlight 0
}
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { flow::um $value }]
save_image -area $area -width 1600 [file normalize [flow::env SPARE_IMAGE]]
flow::step "drew [llength $spares] spare cells"
