# Channelizer top constraints

# Pick the mode
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} { error "channelizer.sdc: unknown mode $mode" }

# Clock
set period [dict get {func 7.2727 shift 40.0} $mode]
set uncertainty 0.22
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls, low in func and high in shift
# Case analysis: scan_en and test_mode are static within each mode, so the resets, the SRAM enables and the
# scan muxes are timed in the mode that uses them.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports {scan_en test_mode}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Converter interface drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# East-edge budgets, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_delay [dict get {func 3.3 shift 10.0} $mode]
set output_delay [dict get {func 2.9 shift 10.0} $mode]

# Streams, scan and test controls
set stream_inputs [get_ports {ingress_valid[*] ingress_control[*] ingress_data[*] scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max $input_delay $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max $output_delay [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# Asynchronous reset
set_input_delay {*}$outside -max $input_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
# Bound: rst_n asserts asynchronously into the reset synchronizer, so its path is held to one cycle less
# the uncertainty from the pin, whatever the clock, and has no hold check.
set_max_delay -ignore_clock_latency [expr {$period - $uncertainty}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
