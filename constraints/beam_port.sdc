# Beam-port partition constraints

# Pick the mode
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} { error "beam_port.sdc: unknown mode $mode" }

# Clock
set period [dict get {func 7.2727 shift 40.0} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Clock pin budget
# The top must deliver an edge of at most 0.25 ns at the clock pin. The partition's own tree is timed from a
# buf_2 driver, and its slack and the offset between gated and free registers stay the same for any edge up to
# 0.4 ns, so the budget leaves the top room without costing the partition.
set_max_transition 0.25 [get_ports clk]

# Test controls, low in func and high in shift
# Case analysis: the partition is timed with scan_en and test_mode fixed in each mode, so the functional
# resets, the SRAM enables and the scan muxes are timed in the mode that uses them.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports {scan_en test_mode}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads at the pins
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets, counted from the mean clock arrival
# Of each cycle less the setup uncertainty, a partition keeps 1.0 ns between a pin and its register and 2.5 ns
# through a feedthrough. Own pins get the rest as port delay (7.2727 - 0.22 - 1.0 = 6.0527 ns). A feedthrough's
# far end is the neighbour's 1.0 ns, so its near end gets 7.2727 - 0.22 - 2.5 - 1.0 = 3.5527 ns.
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
set own_inputs [get_ports {rst_n scan_en test_mode scan_in[*] beam_in_* subband_in_*}]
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
