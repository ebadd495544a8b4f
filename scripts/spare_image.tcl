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

# Read the spares that a change uses, if its list is given
set used {}
set used_list [flow::env SPARE_IMAGE_USED ""]
if {$used_list ne ""} {
    set handle [open $used_list]
    set rows [split [string trim [read $handle]] "\n"]
    close $handle
    if {[lindex $rows 0] ne "instance,master,pin,net"} {
        error "image: $used_list has no header instance,master,pin,net"
    }
    foreach row [lrange $rows 1 end] {
        set name [string map {\\ {}} [lindex [split $row ,] 0]]
        set inst [[ord::get_db_block] findInst $name]
        if {![string match "$prefix*" $name] || $inst eq "NULL"} { error "image: $name in $used_list is no spare" }
        dict set used $name $inst
    }
}

# Show cells alone, and mark the spares
# Wires hide the cells at this scale, so only the cell outlines are drawn.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
foreach inst $spares {
    select -type Inst -name [$inst getName] -highlight [expr {[dict exists $used [$inst getName]] ? 4 : 0}]
}
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { flow::um $value }]

# Ring the used spares and name their colour at the die's north-west corner
# A cell is under a pixel at this scale, so a ring of fixed size marks each used one.
if {[dict size $used]} {
    dict for {name inst} $used {
        set bbox [$inst getBBox]
        add_label -position [list [flow::um [expr {([$bbox xMin] + [$bbox xMax]) / 2}]] \
            [flow::um [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]] -color red -size 28 "O"
    }
    add_label -position [list [expr {[lindex $area 0] + 10}] [expr {[lindex $area 3] - 10}]] -anchor "top left" \
        -color red -size 24 "red: [dict size $used] spares used by the change, green: the other spares"
}
save_image -area $area -width 1600 [file normalize [flow::env SPARE_IMAGE]]
if {[dict size $used]} {
    flow::step "drew [llength $spares] spare cells, [dict size $used] of them used, from $used_list"
} else {
    flow::step "drew [llength $spares] spare cells"
}
