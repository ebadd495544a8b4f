# Scan flop swap stage

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
flow::begin scan

flow::open_stage floorplan

# Swap every flip-flop for its scan twin
scan::swap $scan(flops) $scan(cell) scan_en

# Put every clock gate's test enable on scan_en, and drop the ties that this frees
scan::gate_enables $scan(gate) SCE scan_en
scan::drop_idle_ties

flow::save_stage scan
