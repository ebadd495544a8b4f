# Flat timing of the assembled channelizer

namespace eval flat {
    variable root [file normalize [file join [file dirname [info script]] ..]]
    variable instances {u_beam_nw u_beam_ne u_beam_sw u_beam_se}
    variable hosts {u_beam_ne u_beam_ne u_beam_se u_beam_se}
    variable rows {}
    variable failures 0
}

# Print progress
proc flat::say {text} {
    puts "timing: $text"
    flush stdout
}

# Read a setting from the environment
proc flat::setting {name {default "\0"}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne "\0"} { return $default }
    error "timing: $name is not set"
}

# Name an input file, which must exist
proc flat::input {name} {
    set path [setting $name]
    if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
        error "timing: missing input $name=$path"
    }
    return [file normalize $path]
}

# Output folder of a session
proc flat::folder {args} {
    set path [file join [setting TIMING_BUILD build/timing] {*}$args]
    file mkdir $path
    return $path
}

# Liberty of a corner
# Cells come from the layout platform, as in synthesis, the flow and sign-off. The kit's own copy is a later
# revision whose cells read 3 to 5% slower, and timing the partitions in context with it while they were
# repaired with the other put a false 0.3 ns between the two analyses. TIMING_CELL_LIBERTY=kit selects that
# revision for an analysis beside sign-off.
# The kit's fast SRAM view is characterized at -55 C, the nearest it has to the cells' -40 C.
proc flat::liberty_files {corner} {
    set kit [file join [setting PDK_ROOT] ihp-sg13g2 libs.ref]
    set source [setting TIMING_CELL_LIBERTY platform]
    set cell_folder [dict get [dict create platform [file join [setting PLATFORM_DIR] lib] \
        kit [file join $kit sg13g2_stdcell lib]] $source]
    set cells [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
    set sram [dict get {slow RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C
        fast RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C} $corner]
    list [file join $cell_folder $cells.lib] [file join $kit sg13g2_sram lib $sram.lib]
}

# List the loaded nets that the SPEFs left without parasitics
# The timer also lists every unconnected output (Q_N, unread SRAM ports), which needs none.
proc flat::unannotated {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set missing {}
    set headers 0
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} { incr headers; continue }
        set name [string trim $line]
        if {$name eq ""} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { error "timing: unreadable line in the parasitic annotation report: $line" }
        set net [$pin net]
        if {$net eq "NULL"} continue
        set loads [lmap other [get_pins -of_objects $net] {
            expr {[get_property $other direction] eq "input" ? $other : [continue]} }]
        if {[llength $loads]} { lappend missing [get_full_name $pin] }
    }
    if {$headers < 1} { error "timing: unexpected parasitic annotation report:\n$text" }
    return $missing
}

# Read both levels, their parasitics and the constraints of one mode
proc flat::load {mode corner} {
    variable root
    variable instances
    if {$mode ni {func shift capture}} { error "timing: unknown mode $mode" }
    if {$corner ni {slow fast}} { error "timing: unknown corner $corner" }
    set top_netlist [input TIMING_TOP_NETLIST]
    set partition_netlist [input TIMING_PARTITION_NETLIST]
    set top_spef [input TIMING_TOP_SPEF]
    set partition_spef [input TIMING_PARTITION_SPEF]
    set sdc [file join $root constraints [dict get {func channelizer.sdc shift channelizer.sdc
        capture channelizer_capture.sdc} $mode]]
    set libraries [liberty_files $corner]
    foreach path [concat $libraries [list $sdc]] {
        if {![file readable $path]} { error "timing: missing input $path" }
    }

    # Cells and macros
    say "$mode $corner: liberty [join $libraries {, }]"
    if {$corner eq "fast"} { say "note: the kit's fast SRAM view is at 1.32 V and -55 C, the cells' at -40 C" }
    foreach path $libraries { read_liberty $path }

    # Netlists of both levels
    say "$mode $corner: netlists $partition_netlist $top_netlist"
    read_verilog $partition_netlist
    read_verilog $top_netlist
    link_design channelizer

    # Parasitics, the partition's once per instance
    say "$mode $corner: top parasitics $top_spef"
    read_spef $top_spef
    foreach instance $instances {
        say "$mode $corner: $instance parasitics $partition_spef"
        read_spef -path $instance $partition_spef
    }
    set missing [unannotated]
    if {[llength $missing]} {
        error "timing: [llength $missing] loaded nets have no parasitics, such as [lrange $missing 0 4]"
    }

    # Constraints of the mode on the built tree
    # The SDC chooses its mode from SDC_MODE, and a mode left over from a sign-off run would win over it.
    say "$mode $corner: constraints $sdc"
    unset -nocomplain ::env(SIGNOFF_MODE)
    set ::env(SDC_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    return
}

# Netlists and parasitics of the session with their modification times, to tie results to their inputs
proc flat::input_stamp {} {
    set stamp {}
    foreach name {TIMING_TOP_NETLIST TIMING_PARTITION_NETLIST TIMING_TOP_SPEF TIMING_PARTITION_SPEF} {
        set path [input $name]
        lappend stamp $path [file mtime $path]
    }
    return $stamp
}

# Collect cells by name patterns, each of which must match
proc flat::cells {patterns} {
    set found {}
    foreach pattern $patterns {
        set matched [get_cells -quiet $pattern]
        if {![llength $matched]} { error "timing: no cell matches $pattern" }
        lappend found {*}$matched
    }
    return $found
}

# Collect pins by name patterns, each of which must match
proc flat::pins {patterns} {
    set found {}
    foreach pattern $patterns {
        set matched [get_pins -quiet $pattern]
        if {![llength $matched]} { error "timing: no pin matches $pattern" }
        lappend found {*}$matched
    }
    return $found
}

# Patterns of the bits of a packed stream field
proc flat::bits {name low count} {
    set patterns {}
    for {set bit $low} {$bit < $low + $count} {incr bit} { lappend patterns "$name\[$bit\]*" }
    return $patterns
}

# Patterns of one beam's stream at the spine
# stream: prefix, valid, control, frame (or none), data, data width, beam
proc flat::stream {prefix valid control frame data width beam} {
    set patterns [list "$prefix.$valid\[$beam\]*" "$prefix.$control\[$beam\]*"]
    if {$frame ne ""} { lappend patterns "$prefix.$frame\[$beam\]*" }
    concat $patterns [bits $prefix.$data [expr {$width * $beam}] $width]
}

# Buses of one beam: kind, planned edges, limit, direction of the bit search, start, end and segments
# Each segment is name, from, to and through; from and to are cell patterns, or pin patterns after "pins".
# Aside names the bits that do not run between the named ends: the upstream frame flag ends at the spine's
# edge, and the downstream valid and control bits are formed beside the bank read.
proc flat::buses {beam} {
    variable instances
    variable hosts
    set instance [lindex $instances $beam]
    set host [lindex $hosts $beam]
    set bank "u_bank_$beam.u_macro"
    set writer "u_bank_writer_$beam"
    set partition_tx [list "$instance/u_subband_tx.subband_out_*"]
    set partition_rx [list "$instance/u_subband_rx.pin_*"]
    set partition_in [list "$instance/u_ingress.pin_*"]
    set partition_out [list "$instance/u_egress.beam_out_*"]
    set receive [list "$writer.receive_*"]
    set staging [list "$writer.staging_*" "$writer.write_enable*" "$writer.write_address*"]
    set bank_write [list pins "$bank/A_DIN*" "$bank/A_BM*" "$bank/A_MEN" "$bank/A_ADDR*"]
    set banks [list u_bank_*.u_macro]
    set bank_read [list pins u_bank_*.u_macro/B_ADDR*]
    set read_data [list u_crossbar.read_data*]
    set cross [concat [stream u_crossbar cross_valid cross_control cross_frame cross_data 16 $beam] \
        [list "u_crossbar.cross_zero\[$beam\]*" "u_crossbar.cross_negate\[$beam\]*"]]
    set launch [stream u_crossbar downstream_valid downstream_control downstream_frame downstream_data 16 $beam]
    set station_in [stream u_ingress_station beam_valid beam_control "" beam_data 12 $beam]
    set station_out [stream u_egress_station egress_valid egress_control "" egress_data 12 $beam]
    set address [list u_crossbar.bank_read_address*]

    # Feedthroughs of the east neighbour, west instances only
    set through {upstream "" downstream "" ingress "" egress ""}
    if {$host ne $instance} {
        set through [dict create \
            upstream "$host/thru_subband_out_east*" downstream "$host/thru_subband_in_west*" \
            ingress "$host/thru_beam_in_west*" egress "$host/thru_beam_out_east*"]
    }

    list \
        [dict create kind upstream beam $beam instance $instance planned 3 limit 5 search forward \
            aside {*subband_out_frame} \
            start $partition_tx end [list pins "$bank/A_*"] transport [list $partition_tx $receive] \
            segments [list \
                [list transport $partition_tx $receive [dict get $through upstream]] \
                [list receive $receive $staging ""] \
                [list write $staging $bank_write ""]]] \
        [dict create kind downstream beam $beam instance $instance planned 4 limit 6 search backward \
            aside {*pin_valid *pin_control} \
            start $banks end $partition_rx transport [list $launch $partition_rx] \
            segments [list \
                [list address $address $bank_read ""] \
                [list read $banks $read_data ""] \
                [list crossbar $read_data $cross ""] \
                [list launch $cross $launch ""] \
                [list transport $launch $partition_rx [dict get $through downstream]]]] \
        [dict create kind ingress beam $beam instance $instance planned 1 limit 3 search backward aside {} \
            start $station_in end $partition_in transport [list $station_in $partition_in] \
            segments [list [list transport $station_in $partition_in [dict get $through ingress]]]] \
        [dict create kind egress beam $beam instance $instance planned 1 limit 3 search forward aside {} \
            start $partition_out end $station_out transport [list $partition_out $station_out] \
            segments [list [list transport $partition_out $station_out [dict get $through egress]]]]
}

# Resolve a cell or pin pattern list
proc flat::objects {patterns} {
    if {[lindex $patterns 0] eq "pins"} { return [pins [lrange $patterns 1 end]] }
    cells $patterns
}

# Worst path of a segment: slack, startpoint and endpoint, or empty where it has no path
proc flat::segment_worst {segment delay} {
    lassign $segment name from to through
    set options [list -from [objects $from] -to [objects $to] -path_delay $delay -group_path_count 1 \
        -endpoint_path_count 1]
    if {$through ne ""} { lappend options -through [pins [list $through]] }
    set worst ""
    foreach end [find_timing_paths {*}$options] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
        }
    }
    return $worst
}

# Append a segment's worst path to a report
proc flat::segment_report {segment delay file} {
    lassign $segment name from to through
    set options [list -from [objects $from] -to [objects $to] -path_delay $delay -format full_clock \
        -fields {net fanout} -digits 3]
    if {$through ne ""} { lappend options -through [pins [list $through]] }
    report_checks {*}$options >> $file
}

# Record a summary row
proc flat::row {check setup hold note} {
    variable rows
    variable failures
    foreach slack [list $setup $hold] {
        if {$slack ne "" && $slack < 0} { incr failures }
    }
    lappend rows [list $check $setup $hold $note]
}

# Format a slack
proc flat::ns {value} {
    if {$value eq ""} { return "-" }
    format %.3f $value
}

# Time one mode at one corner
proc flat::session {mode corner} {
    variable rows
    variable failures
    load $mode $corner
    set folder [folder flat ${mode}_$corner]

    # Whole design
    say "$mode $corner: worst paths"
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    row "all paths" $setup $hold ""
    report_checks -path_delay max -group_path_count 10 -format full_clock -digits 3 > [file join $folder setup.rpt]
    report_checks -path_delay min -group_path_count 10 -format full_clock -digits 3 > [file join $folder hold.rpt]
    report_tns -digits 3 > [file join $folder tns.rpt]

    # Every bus, and the feedthrough segments of the west instances
    set bus_file [open [file join $folder buses.tsv] w]
    puts $bus_file "# inputs\t[input_stamp]"
    set report [file join $folder buses.rpt]
    close [open $report w]
    foreach beam {0 1 2 3} {
        foreach bus [buses $beam] {
            set label "[dict get $bus kind] $beam ([dict get $bus instance])"
            say "$mode $corner: $label"
            set worst {max {} min {}}
            set through_rows {}
            foreach segment [dict get $bus segments] {
                set found [dict create]
                foreach delay {max min} {
                    set path [segment_worst $segment $delay]
                    if {$path eq ""} {
                        # The SRAM wrapper holds both ports off while scan_en is high, so shift mode has no
                        # path into or out of a bank.
                        set ends [concat [lindex $segment 1] [lindex $segment 2]]
                        if {$mode eq "shift" && [string match *u_macro* $ends]} {
                            set path {{} {} {}}
                        } else {
                            error "timing: $label has no $delay path in segment [lindex $segment 0]"
                        }
                    }
                    dict set found $delay $path
                    set current [dict get $worst $delay]
                    set slack [lindex $path 0]
                    if {$slack ne "" && ($current eq "" || $slack < [lindex $current 1])} {
                        dict set worst $delay [linsert $path 0 [lindex $segment 0]]
                    }
                }
                set through [lindex $segment 3]
                if {$through ne ""} {
                    lassign [dict get $found max] setup_slack setup_start setup_end
                    lappend through_rows [list "    feedthrough in [lindex [split $through /] 0]" \
                        $setup_slack [lindex [dict get $found min] 0] "$setup_start -> $setup_end"]
                }
            }
            lassign [dict get $worst max] setup_segment setup_slack setup_start setup_end
            lassign [dict get $worst min] hold_segment hold_slack hold_start hold_end
            row "  $label" $setup_slack $hold_slack "setup in $setup_segment, hold in $hold_segment"
            foreach through_row $through_rows { row {*}$through_row }
            puts $bus_file [join [list [dict get $bus kind] $beam [dict get $bus instance] \
                $setup_slack $setup_segment $setup_start $setup_end \
                $hold_slack $hold_segment $hold_start $hold_end] \t]
            foreach {delay segment_name} [list max $setup_segment min $hold_segment] {
                foreach segment [dict get $bus segments] {
                    if {[lindex $segment 0] ne $segment_name} continue
                    set channel [open $report a]
                    puts $channel "# $label, $segment_name, [dict get {max setup min hold} $delay]"
                    close $channel
                    segment_report $segment $delay $report
                }
            }
        }
    }
    close $bus_file

    # Summary
    set lines [list [format "%-5s %-6s %-32s %8s %8s  %s" mode corner check setup hold worst]]
    foreach row $rows {
        lassign $row check setup hold note
        lappend lines [format "%-5s %-6s %-32s %8s %8s  %s" $mode $corner $check [ns $setup] [ns $hold] $note]
    }
    set channel [open [file join $folder summary.txt] w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    if {$failures} {
        say "FAIL $mode $corner: $failures negative slacks"
        exit 1
    }
    say "PASS $mode $corner"
}

# Run a session unless another script reads this one for its procedures
if {![info exists ::flat::library]} {
    flat::session [flat::setting TIMING_MODE] [flat::setting TIMING_CORNER]
}
