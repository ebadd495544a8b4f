#!/usr/bin/env tclsh
# Four-state reset check

set root [file normalize [file join [file dirname [info script]] ..]]
set build [file join [expr {[info exists env(CHECKS_BUILD)] ? $env(CHECKS_BUILD) : "$root/build/checks"}] reset_x]
set hook [expr {[info exists env(SIM_RUN)] ? $env(SIM_RUN) : "$root/tools/sim_run"}]
set seed [expr {[info exists env(SEED)] ? $env(SEED) : 1}]
set limit 300

proc fail {reason} {
    puts "check_reset_x: FAIL ($reason)"
    exit 1
}

if {[llength $argv] && [string match -* [lindex $argv 0]]} {
    puts "usage: check_reset_x.tcl ?FILE ...?  (each FILE stands in for the RTL file of the same name)"
    puts "check_reset_x: FAIL (usage)"
    exit 1
}

# Find the kit's models and the hook
if {![info exists env(PDK_ROOT)]} { fail "PDK_ROOT is not set" }
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set models [list $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v]
foreach file [concat $models [list $hook]] {
    if {![file exists $file]} { fail "missing $file" }
}
if {![file executable $hook]} { fail "simulator hook $hook is not executable" }

# Collect the RTL, with stand-ins from the command line
set sources [lsort [glob -nocomplain $root/rtl/*.sv]]
if {![llength $sources]} { fail "no RTL under $root/rtl" }
foreach file $argv {
    set file [file normalize $file]
    set index [lsearch -exact [lmap source $sources { file tail $source }] [file tail $file]]
    if {$index < 0 || ![file exists $file]} { fail "$file stands in for no RTL file" }
    lset sources $index $file
    puts "check_reset_x: [file tail $file] taken from $file"
}

# Write the file list
file mkdir $build
set list [file join $build files.f]
set channel [open $list w]
puts $channel +define+FUNCTIONAL
puts $channel [join [concat $models $sources [list $root/scripts/check_reset_x.sv]] \n]
close $channel

# Simulate through the hook, echoing the run
set log [file join $build check_reset_x.log]
puts "check_reset_x: simulating the RTL top from unknown state, seed $seed, log $log"
set start [clock milliseconds]
set output [open $log w]
set run [open "|[list timeout $limit $hook $list check_reset_x $seed] 2>@1" r]
set verdict ""
while {[gets $run line] >= 0} {
    puts $output $line
    if {[string match "check_reset_x:*" $line] || [string match -nocase "*error*" $line]} { puts $line }
    if {[regexp {^check_reset_x: (PASS|FAIL)} $line -> word]} { set verdict $word }
}
close $output
set code 0
if {[catch {close $run} message options]} {
    set status [dict get $options -errorcode]
    set code [expr {[lindex $status 0] eq "CHILDSTATUS" ? [lindex $status 2] : -1}]
}
set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]

# Judge the run
if {$code == 124} { fail "no result within $limit s" }
if {$verdict eq ""} { fail "no verdict from the testbench, exit $code, see $log" }
if {$verdict ne "PASS" || $code != 0} { fail "testbench $verdict, exit $code, see $log" }
puts "check_reset_x: PASS ($seconds s)"
