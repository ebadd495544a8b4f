#!/usr/bin/env tclsh
# Scan shift simulation of a stitched netlist

set root [file normalize [file join [file dirname [info script]] ..]]
set hook [expr {[info exists env(SIM_RUN)] ? $env(SIM_RUN) : "$root/tools/sim_run"}]
set seed [expr {[info exists env(SEED)] ? $env(SEED) : 1}]
set limit 300

proc fail {reason} {
    puts "scan_shift: FAIL ($reason)"
    exit 1
}

proc usage {} {
    puts "usage: scan_shift.tcl ?-record LOG? ?-partition-record LOG? beam_port NETLIST"
    puts "       scan_shift.tcl ?-record LOG? ?-partition-record LOG? channelizer NETLIST PARTITION_NETLIST"
    puts "LOG is the placement log in which the flow recorded the chains; by default place/place.log beside the"
    puts "netlist's stage folder."
    puts "scan_shift: FAIL (usage)"
    exit 1
}

# Read the options and arguments
set options [dict create -record "" -partition-record ""]
while {[string match -* [lindex $argv 0]]} {
    set argv [lassign $argv option value]
    if {![dict exists $options $option] || $value eq ""} { usage }
    dict set options $option $value
}
lassign $argv level netlist partition_netlist
switch -- $level {
    beam_port { set chains 4; set netlists [list $netlist] }
    channelizer { set chains 8; set netlists [list $partition_netlist $netlist] }
    default { usage }
}
if {[llength $argv] != [llength $netlists] + 1} { usage }
set build [file join [expr {[info exists env(CHECKS_BUILD)] ? $env(CHECKS_BUILD) : "$root/build/checks"}] \
    scan_$level]

# Find the kit's models, the netlists and the hook
if {![info exists env(PDK_ROOT)]} { fail "PDK_ROOT is not set" }
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set models [list $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v]
set netlists [lmap file $netlists { file normalize $file }]
foreach file [concat $models $netlists [list $hook]] {
    if {![file exists $file]} { fail "missing $file" }
}
if {![file executable $hook]} { fail "simulator hook $hook is not executable" }

# Read the chains that the flow recorded at stitching: chain number, flip-flops, partition chains passed
proc read_record {file} {
    if {![file exists $file]} { fail "no stitching record $file" }
    set channel [open $file]
    set record [dict create]
    while {[gets $channel line] >= 0} {
        if {![string match "flow: scan: chain *" $line]} continue
        if {[regexp {^flow: scan: chain (\d+) has (\d+) flip-flops$} $line -> chain count]} {
            set hops {}
        } elseif {![regexp {^flow: scan: chain (\d+) has (\d+) top flip-flops and partition chains ((?:\S+ \d+ ?)+)$} \
                $line -> chain count hops]} {
            close $channel
            fail "unparsed line in $file: $line"
        }
        if {[dict exists $record $chain]} { fail "chain $chain recorded twice in $file" }
        dict set record $chain [list $count $hops]
    }
    close $channel
    return $record
}

proc default_record {netlist} {
    file join [file dirname [file dirname $netlist]] place place.log
}

set record_file [dict get $options -record]
if {$record_file eq ""} { set record_file [default_record [lindex $netlists end]] }
set record [read_record $record_file]
puts "scan_shift: chains of $level from $record_file"
if {$level eq "channelizer"} {
    set partition_file [dict get $options -partition-record]
    if {$partition_file eq ""} { set partition_file [default_record [lindex $netlists 0]] }
    set partition_record [read_record $partition_file]
    puts "scan_shift: partition chains from $partition_file"
    if {[dict size $partition_record] != 4} { fail "[dict size $partition_record] partition chains recorded, not 4" }
}
if {[dict size $record] != $chains} { fail "[dict size $record] chains recorded for $level, not $chains" }

# Add the partition chains that each top chain passes through; lockup latches take no edge
set lengths {}
set own_flops 0
for {set chain 0} {$chain < $chains} {incr chain} {
    if {![dict exists $record $chain]} { fail "chain $chain not recorded" }
    lassign [dict get $record $chain] length hops
    incr own_flops $length
    set parts [list "$length own"]
    foreach {instance index} $hops {
        if {![dict exists $partition_record $index]} { fail "chain $chain passes partition chain $index, not recorded" }
        set count [lindex [dict get $partition_record $index] 0]
        incr length $count
        lappend parts "$count in $instance"
    }
    lappend lengths $length
    puts "scan_shift: chain $chain: $length flip-flops ([join $parts {, }])"
}

# Count flip-flops and macros in the netlists
proc count_cells {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    dict create \
        flops [regexp -all -line {^\s*sg13g2_\w*df\w*\s} $text] \
        scan_flops [regexp -all -line {^\s*sg13g2_sdf\w*\s} $text] \
        macros [regexp -all -line {^\s*RM_IHPSG13_\w+\s} $text] \
        partitions [regexp -all -line {^\s*beam_port\s} $text]
}

set cells [count_cells [lindex $netlists end]]
puts "scan_shift: [dict get $cells flops] flip-flops ([dict get $cells scan_flops] scan) and\
    [dict get $cells macros] macros in [lindex $netlists end]"
if {[dict get $cells flops] != [dict get $cells scan_flops]} { fail "flip-flops without scan in $level" }
if {[dict get $cells flops] != $own_flops} {
    fail "$own_flops flip-flops recorded in chains, [dict get $cells flops] in the netlist"
}
set macros [dict get $cells macros]
if {$level eq "channelizer"} {
    set partition_cells [count_cells [lindex $netlists 0]]
    set partition_flops 0
    dict for {index entry} $partition_record { incr partition_flops [lindex $entry 0] }
    puts "scan_shift: [dict get $partition_cells flops] flip-flops ([dict get $partition_cells scan_flops] scan) and\
        [dict get $partition_cells macros] macros in [lindex $netlists 0], [dict get $cells partitions] instances"
    if {[dict get $partition_cells flops] != [dict get $partition_cells scan_flops]} {
        fail "flip-flops without scan in the partition"
    }
    if {[dict get $partition_cells flops] != $partition_flops} {
        fail "$partition_flops partition flip-flops recorded in chains, [dict get $partition_cells flops] in the netlist"
    }
    if {[dict get $cells partitions] != 4} { fail "[dict get $cells partitions] partition instances, not 4" }
    incr macros [expr {[dict get $cells partitions] * [dict get $partition_cells macros]}]
}
if {$macros == 0} { fail "no SRAM macro in the netlists" }

# Write the file list
file mkdir $build
set list [file join $build files.f]
set channel [open $list w]
puts $channel +define+FUNCTIONAL
puts $channel [join [concat $models $netlists [list $root/scripts/scan_shift.sv]] \n]
close $channel

# Simulate through the hook, echoing the run
set plusargs [list +macros=$macros]
for {set chain 0} {$chain < $chains} {incr chain} { lappend plusargs +length$chain=[lindex $lengths $chain] }
set log [file join $build scan_shift.log]
puts "scan_shift: shifting $level from unknown state, seed $seed, log $log"
set start [clock milliseconds]
set output [open $log w]
set run [open "|[list timeout $limit $hook $list scan_shift_$level $seed {*}$plusargs] 2>@1" r]
set verdict ""
while {[gets $run line] >= 0} {
    puts $output $line
    if {[string match "scan_shift:*" $line] || [string match -nocase "*error*" $line]} { puts $line }
    if {[regexp {^scan_shift: (PASS|FAIL)} $line -> word]} { set verdict $word }
}
close $output
set code 0
if {[catch {close $run} message details]} {
    set status [dict get $details -errorcode]
    set code [expr {[lindex $status 0] eq "CHILDSTATUS" ? [lindex $status 2] : -1}]
}
set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]

# Judge the run
if {$code == 124} { fail "no result within $limit s" }
if {$verdict eq ""} { fail "no verdict from the testbench, exit $code, see $log" }
if {$verdict ne "PASS" || $code != 0} { fail "testbench $verdict, exit $code, see $log" }
puts "scan_shift: PASS ($level, $chains chains, $seconds s)"
