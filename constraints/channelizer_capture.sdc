# Channelizer top constraints, scan capture

# Clock
# Capture runs at the shift clock. The at-speed analysis sets another period through SDC_CAPTURE_PERIOD, which
# sign-off and the hand-off views never set.
set period 40.0
if {[info exists ::env(SDC_CAPTURE_PERIOD)] && $::env(SDC_CAPTURE_PERIOD) ne ""} {
    set period $::env(SDC_CAPTURE_PERIOD)
}
set uncertainty 0.22
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# Case analysis: test_mode stays high for the whole test, and scan_en is low from before the capture edge until
# after it, so the resets follow rst_n through the test-mode selects and the scan muxes take functional data.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Converter interface drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# East-edge budgets, counted from the mean clock arrival
# The tester keeps a quarter of the period outside, 10 ns at 40 ns as in shift.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_delay [expr {$period / 4}]
set stream_inputs [get_ports {ingress_valid[*] ingress_control[*] ingress_data[*] scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max $port_delay $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max $port_delay [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# Reset from the tester
# rst_n changes at the falling edge of clk, 1 ns either way. In test mode it reaches every clear through the
# selects alone, so its release is timed as recovery and removal at the next rising edge. It takes no
# exception here, unlike in func, where the synchronizer owns the release.
set reset_skew 1.0
set_input_delay {*}$outside -max [expr {$period / 2 + $reset_skew}] [get_ports rst_n]
set_input_delay {*}$outside -min [expr {$period / 2 - $reset_skew}] [get_ports rst_n]
