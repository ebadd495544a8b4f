# Scan flop swap stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
flow::begin scan

flow::open_stage floorplan

# Swap every flip-flop for its scan twin
scan::swap $scan(flops) $scan(cell) scan_en

flow::save_stage scan
