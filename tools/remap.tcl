# Remap a small piece of logic onto a given set of cells

proc setting {name} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    error "remap: $name is not set"
}
set netlist [setting REMAP_NETLIST]

# Bar every cell of the library but the given ones
foreach lib [setting REMAP_LIBS] { read_liberty $lib }
set allowed [setting REMAP_CELLS]
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {$name ni $allowed} { lappend barred $name }
}
if {[llength $barred] == [llength [get_lib_cells *]]} { error "remap: none of the cells $allowed is in the library" }
set_dont_use $barred
puts "remap: [llength $barred] cells barred, [llength $allowed] allowed: $allowed"

# Build for area, with no tie or port cells
read_rtl -top [setting REMAP_TOP] [setting REMAP_FILE]
link_design [setting REMAP_TOP]
synthesize -effort high -goal area

write_netlist $netlist
report_cell_usage > [file rootname $netlist].cells.rpt
