# Flow library: common steps

namespace eval flow {
    variable root [file normalize [file join [file dirname [info script]] .. ..]]
}

# Print progress
proc flow::step {text} {
    puts "flow: $text"
    flush stdout
}

# Read an environment setting
proc flow::env {name {default "\0"}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne "\0"} { return $default }
    error "flow: $name is not set"
}

# Source the block's settings and the stage's hook points
proc flow::begin {stage} {
    variable root
    set ::flow::stage $stage
    set ::flow::block [flow::env FLOW_BLOCK]
    set ::flow::build [file normalize [flow::env FLOW_BUILD]]
    set ::flow::platform [flow::env PLATFORM_DIR]
    set ::flow::strict [flow::env FLOW_STRICT 0]
    uplevel #0 [list source [file join $root flow $::flow::block setup.tcl]]
    file mkdir [file join $::flow::build $stage]
    flow::step "$::flow::block $stage"
    flow::hook begin
}

# Source a tool hook if the make include gives one
proc flow::hook {name} {
    set folder [flow::env FLOW_HOOKS ""]
    set file [file join $folder $name.tcl]
    if {$folder ne "" && [file exists $file]} { uplevel #0 [list source $file] }
}

# Path of a stage's file
proc flow::path {stage name} {
    file join $::flow::build $stage $name
}

# Read technology, cells and macros
proc flow::read_lefs {} {
    read_lef [file join $::flow::platform lef sg13g2_tech.lef]
    read_lef [file join $::flow::platform lef sg13g2_stdcell.lef]
    foreach lef $::design(macro_lefs) { read_lef $lef }
}

# Corners that routed timing repair meets
# Sign-off reads the layout platform's cells. The kit's own copy is a later revision whose cells are 3 to 5%
# slower, and the layouts must meet both, so the routing and final stages also time the slow and fast corners
# with that revision. The clock tree stage keeps the platform's corners alone, because with the kit's loaded
# the tree builder filled its leaves to the fanout limit and left no room for the SRAM clock pins.
set flow::repair_corners {slow fast kit_slow kit_fast}

# Liberty of a corner, cells first
# A corner named kit_CORNER reads the kit's revision of that corner's cells beside the same macros.
proc flow::liberty_files {corner} {
    if {[regexp {^kit_(.+)$} $corner -> base]} {
        set cells [file join [file dirname [flow::env SRAM_DIR]] sg13g2_stdcell lib $::design(cells_$base)]
    } else {
        set base $corner
        set cells [file join $::flow::platform lib $::design(cells_$corner)]
    }
    if {![file readable $cells]} { error "flow: missing Liberty $cells" }
    concat [list $cells] $::design(macro_libs_$base)
}

# Read Liberty for the slow and fast corners, or for the corners given
proc flow::read_liberty_files {{corners {slow fast}}} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [flow::liberty_files $corner] { read_liberty -corner $corner $lib }
    }
}

# Read the constraints and the wire models
proc flow::read_constraints {} {
    if {$::flow::strict} {
        flow::read_sdc_strict $::design(sdc)
    } else {
        read_sdc $::design(sdc)
    }
    source [file join $::flow::platform setRC.tcl]
    set_dont_use $::design(dont_use)
}

# Limit signal routing to the block's layers, once tracks exist
proc flow::set_layers {} {
    set_routing_layers -signal $::design(signal_layers)
}

# Read an SDC in which every query must match something
proc flow::read_sdc_strict {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::flow::plain_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::flow::plain_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::flow::plain_$query ::$query
    }
    if {$failed} { error "flow: $file: $message" }
}

# Open the database of an earlier stage
proc flow::open_stage {stage {corners {slow fast}}} {
    flow::step "read $stage"
    read_db [flow::path $stage $stage.odb]
    flow::read_liberty_files $corners
    flow::read_constraints
    flow::set_layers
    flow::hook opened
}

# Read the synthesized netlist
proc flow::open_netlist {netlist} {
    flow::read_lefs
    flow::read_liberty_files
    read_verilog $netlist
    link_design $::design(top)
    flow::read_constraints
    flow::hook opened
}

# Write the stage's database, DEF and netlist
proc flow::save_stage {stage} {
    flow::hook saving
    flow::step "write $stage"
    write_db [flow::path $stage $stage.odb]
    write_def [flow::path $stage $stage.def]
    write_verilog [flow::path $stage $stage.v]
}

# Find instances of block masters whose names match a pattern
proc flow::macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    return $found
}

# Find the one macro whose name matches a pattern
proc flow::macro {pattern} {
    set found [flow::macros $pattern]
    if {[llength $found] != 1} { error "flow: [llength $found] macros match $pattern" }
    return [lindex $found 0]
}

# Expand a bus list into bit names, most significant first
proc flow::bus_bits {names} {
    set bits {}
    foreach name $names {
        if {[regexp {^(.*)\[(\d+):(\d+)\]$} $name -> base high low]} {
            for {set bit $high} {$bit >= $low} {incr bit -1} { lappend bits "$base\[$bit\]" }
        } else {
            lappend bits $name
        }
    }
    return $bits
}

# Convert between microns and database units
proc flow::dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}
proc flow::um {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Round up to a multiple of a pitch
proc flow::ceil_to {value pitch} {
    expr {ceil($value / $pitch - 1e-9) * $pitch}
}

# Sum the area of cells and macros, without fill and diodes
proc flow::instance_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
        set area [expr {$area + [flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
    }
    return $area
}

# Count cells and registers, without fill
proc flow::cell_counts {} {
    set cells 0
    set registers 0
    set macros 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} { incr macros; continue }
        if {[$master getType] ne "CORE"} continue
        incr cells
        if {[string match sg13g2_*df* [$master getName]]} { incr registers }
    }
    list cells $cells registers $registers macros $macros
}

# Report setup at the slow corner, hold at the fast one, and the size of the design
proc flow::report_stage {stage {tag ""}} {
    set folder [file join $::flow::build $stage]
    set suffix [expr {$tag eq "" ? "" : "_$tag"}]
    report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} \
        -digits 3 > $folder/setup_slow$suffix.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $folder/hold_fast$suffix.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/limits$suffix.rpt
    set wns [worst_slack -max -corner slow]
    set tns [total_negative_slack -max -corner slow]
    set hold [worst_slack -min -corner fast]
    set hold_tns [total_negative_slack -min -corner fast]
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[flow::um [$core dx]] * [flow::um [$core dy]]}]
    set summary [dict create stage $stage$suffix {*}[flow::cell_counts] \
        wns_slow_ns [format %.3f [expr {min($wns, 0.0)}]] worst_slack_slow_ns [format %.3f $wns] \
        tns_slow_ns [format %.3f $tns] \
        hold_wns_fast_ns [format %.3f [expr {min($hold, 0.0)}]] worst_hold_fast_ns [format %.3f $hold] \
        hold_tns_fast_ns [format %.3f $hold_tns] \
        core_um2 [format %.0f $core_area] \
        utilization_pct [format %.1f [expr {100.0 * [flow::instance_area] / $core_area}]]]
    set channel [open $folder/summary$suffix.txt w]
    dict for {key value} $summary { puts $channel "$key $value" }
    close $channel
    flow::step "summary: $summary"
}

# Move every register that a port reads or writes directly to the port's pin
# The pins' budget is 1.0 ns, and the placer pulls a register with a wide fan-out, such as the reset's, towards
# its loads.
proc flow::pin_registers {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set registers {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ![string match sg13g2_*df* [$master getName]]} continue
            set pin [[$iterm getMTerm] getName]
            if {($pin eq "D" && [$bterm getIoType] eq "INPUT") || ($pin eq "Q" && [$bterm getIoType] eq "OUTPUT")} {
                lappend registers [$iterm getInst]
            }
        }
        if {[llength $registers] != 1} continue
        set inst [lindex $registers 0]
        if {[$inst isFixed]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set x [expr {max([$core xMin], min([$core xMax] - $width, ([$box xMin] + [$box xMax]) / 2 - $width / 2))}]
        set y [expr {max([$core yMin], min([$core yMax] - $height, ([$box yMin] + [$box yMax]) / 2 - $height / 2))}]
        $inst setLocation $x $y
        incr moved
    }
    flow::step "moved $moved port registers to their pins"
}

# Put a buffer at the pin of each port that matches the pattern
# A feedthrough otherwise leaves its long wire on the pin, where the neighbouring partition's port sees it.
proc flow::buffer_port_ends {pattern cell} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set master [[ord::get_db] findMaster $cell]
    set width [$master getWidth]
    set height [$master getHeight]
    set units [$block getDbUnitsPerMicron]
    set added 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {max([$core xMin], min([$core xMax] - $width, ([$box xMin] + [$box xMax]) / 2 - $width / 2))}]
        set y [expr {max([$core yMin], min([$core yMax] - $height, ([$box yMin] + [$box yMax]) / 2 - $height / 2))}]
        set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
        set name end_[string map {[ _ ] {}} [$bterm getName]]
        insert_buffer -net [$net getName] -buffer_cell $cell -location $location -buffer_name $name -net_name $name
        incr added
    }
    flow::step "put $added buffers at the pins of $pattern"
}
