# Beam-port partition constraints, scan capture

# Clock
# Capture runs at the shift clock. The at-speed analysis sets another period through SDC_CAPTURE_PERIOD, which
# sign-off and the hand-off views never set.
set period 40.0
if {[info exists ::env(SDC_CAPTURE_PERIOD)] && $::env(SDC_CAPTURE_PERIOD) ne ""} {
    set period $::env(SDC_CAPTURE_PERIOD)
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_max_transition 0.25 [get_ports clk]

# Test controls
# Case analysis: test_mode stays high for the whole test, and scan_en is low from before the capture edge until
# after it, so the clears follow the rst_n pin through the test-mode select.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads at the pins
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets, counted from the mean clock arrival, with the shares of func and shift
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set pin_budget 1.0
set thru_budget 2.5
set uncertainty 0.22
set own_delay [expr {$period - $uncertainty - $pin_budget}]
set thru_far_delay [expr {$period - $uncertainty - $thru_budget - $pin_budget}]

# Feedthrough ends
set thru_from_spine [get_ports {thru_beam_in_east[*] thru_subband_in_east[*]}]
set thru_to_west [get_ports {thru_beam_in_west[*] thru_subband_in_west[*]}]
set thru_from_west [get_ports {thru_beam_out_west[*] thru_subband_out_west[*]}]
set thru_to_spine [get_ports {thru_beam_out_east[*] thru_subband_out_east[*]}]

# Own pins, registered at the pin
set own_inputs [get_ports {scan_en test_mode scan_in[*] beam_in_* subband_in_*}]
set own_outputs [get_ports {scan_out[*] beam_out_* subband_out_*}]
set_input_delay {*}$outside -max $own_delay $own_inputs
set_input_delay {*}$outside -min 0.0 $own_inputs
set_output_delay {*}$outside -max $own_delay $own_outputs
set_output_delay {*}$outside -min 0.0 $own_outputs

# Feedthrough from the spine towards the west instance
set_input_delay {*}$outside -max $thru_far_delay $thru_from_spine
set_input_delay {*}$outside -min 0.0 $thru_from_spine
set_output_delay {*}$outside -max $pin_budget $thru_to_west
set_output_delay {*}$outside -min 0.0 $thru_to_west

# Feedthrough from the west instance towards the spine
set_input_delay {*}$outside -max $pin_budget $thru_from_west
set_input_delay {*}$outside -min 0.0 $thru_from_west
set_output_delay {*}$outside -max $thru_far_delay $thru_to_spine
set_output_delay {*}$outside -min 0.0 $thru_to_spine

# Reset from the top
# In capture the pin drives every clear through the select, not through the pin register. The tester changes
# rst_n at the falling edge of clk, 1 ns either way, and the top keeps 2.5 ns from its port to this pin, so the
# latest release arrives 3.5 ns after the falling edge. The earliest takes no delay at the top.
set reset_skew 1.0
set reset_top_share 2.5
set_input_delay {*}$outside -max [expr {$period / 2 + $reset_skew + $reset_top_share}] [get_ports rst_n]
set_input_delay {*}$outside -min [expr {$period / 2 - $reset_skew}] [get_ports rst_n]
