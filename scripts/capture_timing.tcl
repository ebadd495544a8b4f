# Flat timing of the scan capture cycle

namespace eval flat {}
set ::flat::library 1
source [file join [file dirname [info script]] flat_timing.tcl]

namespace eval capture {
    variable rows {}
    variable failures 0
    variable pulse 1.0
    variable resolution 0.01
}

# Record a summary row; a slack below zero counts as a miss
proc capture::row {check setup hold note} {
    variable rows
    variable failures
    foreach slack [list $setup $hold] {
        if {$slack ne "" && $slack < 0} { incr failures }
    }
    lappend rows [list $check $setup $hold $note]
}

# Worst slack and path of a search, or empty where it finds no path
proc capture::worst {delay args} {
    set worst ""
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [get_property $end slack]
        if {$slack eq "INF" || $slack eq "-INF"} continue
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
        }
    }
    return $worst
}

# Leaf input pins on the net of a pin
proc capture::loads {pin} {
    set found {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_leaf] && [get_property $other direction] eq "input"} { lappend found $other }
    }
    $pins finish
    return $found
}

# Cells that take test_mode, through buffers and inverters, at an input other than a diode's
proc capture::selects {} {
    set front [loads [sta::get_port_pin_error port [get_ports test_mode]]]
    set found {}
    while {[llength $front]} {
        set next {}
        foreach pin $front {
            set cell [$pin instance]
            set outputs [get_pins -of_objects $cell -filter "direction == output"]
            if {![llength $outputs]} continue
            set master [get_property [get_property $cell liberty_cell] name]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                foreach output $outputs { lappend next {*}[loads $output] }
            } else {
                dict set found [get_full_name $cell] [list $master [get_full_name $pin] $outputs]
            }
        }
        set front $next
    }
    return $found
}

# Asynchronous clear and set pins of the design's registers and latches, by the cells' recovery checks
proc capture::async_pins {} {
    set names {}
    foreach cell [get_lib_cells */*] {
        foreach arcs [$cell timing_arc_sets] {
            if {[$arcs role] eq "recovery"} { dict set names [[$arcs to] name] 1 }
        }
    }
    set pins {}
    foreach name [dict keys $names] { lappend pins {*}[get_pins -quiet -hierarchical */$name] }
    if {![llength $pins]} { error "timing: the design has no asynchronous clear" }
    return $pins
}

# Low-pulse limits of the cells' asynchronous pins from the Liberty file
# The timer checks pulse width at clock pins only, so the tables of the clear pins are read here.
proc capture::pulse_limits {path} {
    set channel [open $path]
    set cell ""
    set pin ""
    set limits {}
    set width 0
    set related ""
    set kind ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{} $line -> group name]} {
            switch -- $group {
                cell { set cell $name; set pin ""; set width 0 }
                pin { set pin $name; set width 0 }
                timing { set width 0; set related ""; set kind "" }
                rise_constraint - fall_constraint { set kind [string range $group 0 3]; set index {} }
                default { set width 0; set kind "" }
            }
            continue
        }
        if {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} continue
        if {[regexp {timing_type\s*:\s*min_pulse_width\s*;} $line]} { set width 1; continue }
        if {[regexp {^\s*index_1\s*\(\s*"([^"]+)"} $line -> text]} { set index [split [string map {" " ""} $text] ,] }
        if {[regexp {^\s*values\s*\(} $line] && $width && $kind eq "fall" && $related eq $pin} {
            set text [string range $line [string first ( $line]+1 end]
            while {[string first ")" $text] < 0 && [gets $channel more] >= 0} { append text $more }
            set numbers [regexp -all -inline {[-0-9.eE+]+} [string range $text 0 [string first ")" $text]]]
            if {[llength $numbers] != [llength $index] || ![llength $index]} {
                error "timing: unreadable pulse table of $cell/$pin in $path"
            }
            dict set limits $cell $pin [list $index $numbers]
        }
    }
    close $channel
    return $limits
}

# Interpolate a table linearly, and extend its end segments beyond its range
proc capture::lookup {table value} {
    lassign $table index numbers
    if {[llength $index] == 1} { return [lindex $numbers 0] }
    set last [expr {[llength $index] - 2}]
    for {set at 0} {$at < $last && $value > [lindex $index $at+1]} {incr at} {}
    set x0 [lindex $index $at]
    set x1 [lindex $index $at+1]
    set y0 [lindex $numbers $at]
    set y1 [lindex $numbers $at+1]
    expr {$y0 + ($value - $x0) * ($y1 - $y0) / ($x1 - $x0)}
}

# Format a slack or time
proc capture::ns {value} {
    if {$value eq ""} { return "-" }
    format %.3f $value
}

# Worst slack of each class of path: from rst_n, between registers, and at the stream ports
proc capture::classes {} {
    set registers [all_registers -clock_pins]
    set classes {}
    foreach delay {max min} {
        dict set classes reset $delay [worst $delay -from [get_ports rst_n]]
        dict set classes registers $delay [worst $delay -from $registers]
        dict set classes ports $delay [worst $delay -from [get_ports {ingress_* scan_in*}]]
        dict set classes outputs $delay [worst $delay -from $registers -to [all_outputs]]
    }
    return $classes
}

# Lowest slack of the given classes, setup and hold together
proc capture::lowest {classes names} {
    set lowest ""
    foreach name $names {
        foreach delay {max min} {
            set slack [lindex [dict get $classes $name $delay] 0]
            if {$slack ne "" && ($lowest eq "" || $slack < $lowest)} { set lowest $slack }
        }
    }
    return $lowest
}

# Read the constraints again at another capture period
proc capture::retime {period} {
    set ::env(SDC_CAPTURE_PERIOD) $period
    unset -nocomplain ::env(SIGNOFF_MODE)
    read_sdc [file join $::flat::root constraints channelizer_capture.sdc]
    set_propagated_clock [all_clocks]
    set found [get_property [get_clocks clk] period]
    if {abs($found - $period) > 1e-4} { error "timing: the capture clock reads $found ns, not $period ns" }
}

# Fastest capture period at which the named classes pass, from the slacks at the session's period
# A release of rst_n moves with the falling edge, so its slack changes by half the change of the period; the
# stream ports keep a quarter period outside, so theirs change by three quarters, and paths between registers
# by all of it. The prediction is checked by timing at it and one step below it.
proc capture::fastest {period classes names label} {
    variable resolution
    set slopes {reset 0.5 registers 1.0 ports 0.75 outputs 0.75}
    set needed $period
    foreach name $names {
        foreach delay {max min} {
            set slack [lindex [dict get $classes $name $delay] 0]
            if {$slack eq "" || $slack >= 0} continue
            set needed [expr {max($needed, $period - $slack / [dict get $slopes $name])}]
        }
    }
    if {$needed == $period} {
        flat::say "$label: passes at the session's period of [ns $period] ns"
        return [list $period [lowest $classes $names] "" ""]
    }
    set candidate [expr {ceil($needed / $resolution - 1e-6) * $resolution}]
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        flat::say "$label: timing at [ns $candidate] ns"
        retime $candidate
        set passing [lowest [classes] $names]
        if {$passing >= 0} break
        set candidate [expr {$candidate + max($resolution, ceil(-2 * $passing / $resolution) * $resolution)}]
    }
    if {$passing < 0} { error "timing: $label: no passing period found up to [ns $candidate] ns" }
    set below [expr {$candidate - $resolution}]
    flat::say "$label: timing at [ns $below] ns"
    retime $below
    set failing [lowest [classes] $names]
    if {$failing >= 0} { error "timing: $label: the prediction missed, [ns $below] ns passes as well" }
    return [list $candidate $passing $below $failing]
}

# Time the capture cycle at one corner
# clock: check (the capture clock of the constraints, a miss fails) or at_speed (an analysis)
proc capture::session {corner clock} {
    variable rows
    variable failures
    variable pulse
    if {$clock ni {check at_speed}} { error "timing: unknown capture clock $clock" }
    if {$clock eq "check"} { unset -nocomplain ::env(SDC_CAPTURE_PERIOD) }
    flat::load capture $corner
    set period [get_property [get_clocks clk] period]
    set label "capture $corner [format %.4g $period] ns"
    set folder [flat::folder capture ${corner}_$clock]
    set channel [open [file join $folder inputs.txt] w]
    puts $channel "[flat::input_stamp] [flat::liberty_files $corner]"
    close $channel

    # Whole design
    flat::say "$label: worst paths"
    row "all paths" [worst_slack -max] [worst_slack -min] ""
    report_checks -path_delay max -group_path_count 10 -format full_clock -digits 3 > [file join $folder setup.rpt]
    report_checks -path_delay min -group_path_count 10 -format full_clock -digits 3 > [file join $folder hold.rpt]
    set classes [classes]
    foreach {name text} {reset "  from rst_n" registers "  between registers" ports "  from stream inputs" \
            outputs "  to outputs"} {
        lassign [dict get $classes $name max] setup setup_start setup_end
        lassign [dict get $classes $name min] hold hold_start hold_end
        if {$setup eq "" || $hold eq ""} { error "timing: $label has no path$text" }
        row $text $setup $hold "setup $setup_start -> $setup_end"
    }

    # Clears: tied off, or reached from rst_n
    flat::say "$label: asynchronous clears"
    set wired {}
    set tied 0
    foreach pin [async_pins] {
        set value [sta::pin_sim_logic_value $pin]
        if {$value eq "1"} { incr tied; continue }
        if {$value ne "X"} { error "timing: [get_full_name $pin] is held at $value in capture" }
        lappend wired $pin
    }
    flat::say "$label: [llength $wired] clears follow rst_n, $tied are tied inactive"

    # Recovery and removal from rst_n at every clear
    set count [expr {[llength $wired] + 10}]
    set checked {recovery {} removal {}}
    foreach {check delay} {recovery max removal min} {
        set ends [find_timing_paths -from [get_ports rst_n] -to $wired -path_delay $delay \
            -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint]
        set worst ""
        foreach end $ends {
            set slack [get_property $end slack]
            dict set checked $check [get_full_name [get_property $end endpoint]] $slack
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $end endpoint]]]
            }
        }
        set missing [lmap pin $wired {
            expr {[dict exists $checked $check [get_full_name $pin]] ? [continue] : [get_full_name $pin]} }]
        if {[llength $missing]} {
            error "timing: [llength $missing] clears have no $check check from rst_n, such as [lrange $missing 0 4]"
        }
        dict set checked $check worst $worst
        report_checks -from [get_ports rst_n] -to $wired -path_delay $delay -group_path_count 5 \
            -format full_clock -fields {slew fanout} -digits 3 > [file join $folder $check.rpt]
    }
    row "  rst_n recovery, removal" [lindex [dict get $checked recovery worst] 0] \
        [lindex [dict get $checked removal worst] 0] \
        "[llength $wired] clears, worst at [lindex [dict get $checked recovery worst] 1]"

    # Reset pulse at the clears
    # A pulse of the specification's width shrinks or grows by the difference of its rise and fall delays. Both
    # edges take the same cells an instant apart, so each is taken at the same derate, late and early in turn.
    flat::say "$label: a [ns $pulse] ns reset pulse at the clears"
    set liberty [lindex [flat::liberty_files $corner] 0]
    set limits [pulse_limits $liberty]
    set pulses {}
    foreach pin $wired {
        set name [get_full_name $pin]
        set master [get_property [get_property [$pin instance] liberty_cell] name]
        set port [get_property $pin lib_pin_name]
        if {![dict exists $limits $master $port]} { error "timing: $liberty has no low-pulse limit for $master/$port" }
        set times {}
        foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall slew_max_rise
                slew_max_fall} {
            set value [get_property $pin $property]
            if {![string is double -strict $value]} { error "timing: $name has no $property in capture" }
            lappend times $value
        }
        lassign $times late_rise late_fall early_rise early_fall slew_rise slew_fall
        set width [expr {$pulse + min($late_rise - $late_fall, $early_rise - $early_fall)}]
        set slew [expr {max($slew_rise, $slew_fall)}]
        set needed [lookup [dict get $limits $master $port] $slew]
        lappend pulses [list [expr {$width - $needed}] $width $needed $slew $name $master]
    }
    set pulses [lsort -real -index 0 $pulses]
    set channel [open [file join $folder pulses.tsv] w]
    puts $channel "# slack\twidth\tneeded\tslew\tpin\tcell, a $pulse ns low pulse at rst_n"
    foreach entry $pulses { puts $channel [join [lmap value $entry { \
        expr {[string is double -strict $value] ? [format %.4f $value] : $value} }] \t] }
    close $channel
    lassign [lindex $pulses 0] slack width needed slew name
    set narrowest [tcl::mathfunc::min {*}[lmap entry $pulses { lindex $entry 1 }]]
    row "  reset pulse at clears" $slack "" \
        "[ns $width] ns against [ns $needed] ns at a [ns $slew] ns slew at $name; narrowest [ns $narrowest] ns"

    # Paths through the test-mode selects
    flat::say "$label: paths through the test-mode selects"
    set channel [open [file join $folder selects.rpt] w]
    close $channel
    set selects [selects]
    foreach cell [lsort [dict keys $selects]] {
        lassign [dict get $selects $cell] master input outputs

        # A select that carries only the deselected arm is constant in capture and has no path
        set held [lmap output $outputs { sta::pin_sim_logic_value $output }]
        if {"X" ni $held} {
            row "  select $cell" "" "" "$master, test_mode at $input, held at $held in capture"
            continue
        }
        set found {}
        foreach delay {max min} {
            set path [worst $delay -through $outputs]
            if {$path eq ""} { error "timing: no $delay path through the select $cell ($master)" }
            dict set found $delay $path
            report_checks -through $outputs -path_delay $delay -format full_clock -digits 3 \
                >> [file join $folder selects.rpt]
        }
        row "  select $cell" [lindex [dict get $found max] 0] [lindex [dict get $found min] 0] \
            "$master, test_mode at $input, setup to [lindex [dict get $found max] 2]"
    }

    # scan_en around the capture edge
    # Case analysis holds scan_en low for the rest of the session. Here it is released, and its own paths are
    # timed with its port delays: it falls after the last shift edge, before the capture edge, and rises after it.
    if {$clock eq "check"} {
        flat::say "$label: scan_en changes"
        unset_case_analysis [get_ports scan_en]
        set setup [worst max -from [get_ports scan_en]]
        set hold [worst min -from [get_ports scan_en]]
        if {$setup eq "" || $hold eq ""} { error "timing: no path from scan_en" }
        row "  scan_en changes" [lindex $setup 0] [lindex $hold 0] \
            "setup to [lindex $setup 2], hold to [lindex $hold 2]"
        report_checks -from [get_ports scan_en] -path_delay max -format full_clock -digits 3 \
            > [file join $folder scan_en.rpt]
        report_checks -from [get_ports scan_en] -path_delay min -format full_clock -digits 3 \
            >> [file join $folder scan_en.rpt]
    }

    # Summary
    set lines [list [format "%-7s %-6s %-8s %-42s %8s %8s  %s" mode corner period check setup hold worst]]
    foreach entry $rows {
        lassign $entry check setup hold note
        lappend lines [format "%-7s %-6s %-8s %-42s %8s %8s  %s" capture $corner [ns $period] $check \
            [ns $setup] [ns $hold] $note]
    }

    # Fastest capture clock, at speed only
    if {$clock eq "at_speed"} {
        foreach {names text} {{reset registers ports outputs} "every path, rst_n released in the cycle"
                {registers ports outputs} "rst_n held high"} {
            lassign [fastest $period $classes $names $text] passing passing_slack failing failing_slack
            set note "[format %.1f [expr {1000.0 / $passing}]] MHz, lowest slack [ns $passing_slack]"
            if {$failing ne ""} { append note ", [ns $failing] ns misses by [ns $failing_slack]" }
            lappend lines [format "%-7s %-6s %-8s %-42s %8s %8s  %s" capture $corner [ns $passing] \
                "fastest: $text" "" "" $note]
        }
    }
    set channel [open [file join $folder summary.txt] w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]

    # Verdict
    if {$clock eq "at_speed"} {
        flat::say "DONE capture $corner at speed: $failures negative slacks, an analysis"
    } elseif {$failures} {
        flat::say "FAIL capture $corner: $failures negative slacks"
        exit 1
    } else {
        flat::say "PASS capture $corner"
    }
}

capture::session [flat::setting TIMING_CORNER] [flat::setting TIMING_CAPTURE]
