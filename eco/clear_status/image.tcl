# Spine picture of the status-clear ECO

source [file join [file dirname [info script]] .. .. flow lib common.tcl]
flow::begin images

# Read the layout
flow::read_lefs
read_def [flow::env ECO_IMAGE_DEF]

# Find the marked cells and the frame, which both pictures share
set block [ord::get_db_block]
set marked {}
foreach name [split [string trim [read [open [flow::env ECO_IMAGE_CELLS]]]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "image: no cell $name in [flow::env ECO_IMAGE_DEF]" }
    lappend marked $inst
}
set area [string trim [read [open [flow::env ECO_IMAGE_FRAME]]]]
if {[llength $area] != 4} { error "image: unreadable frame $area" }

# Show cells alone, and mark the listed ones
# Wires hide the cells at this scale, so only the cell outlines are drawn.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
foreach inst $marked {
    select -type Inst -name [$inst getName] -highlight 0
}
save_image -area $area -width [flow::env ECO_IMAGE_WIDTH 900] [file normalize [flow::env ECO_IMAGE]]
flow::step "drew [llength $marked] marked cells in $area"
