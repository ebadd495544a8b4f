# Synthesis script

# Read the settings passed by tools.mk
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "synthesis: $name is not set"
}
set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [file dirname $netlist]
set_thread_count [setting SYNTH_THREADS 8]

# Read the libraries, slow corner first for the time unit
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
foreach lef [setting SYNTH_LEFS] { read_lef $lef }
set_dont_use [setting SYNTH_DONT_USE]
set_dont_use -unless_named sg13g2_slgcp_1

# Keep registers by name so that the checks pair them with the source
set_register_policy keep
set_keep_registers

# Turn register enables into clock gates
# Each gate is the kit's gating cell. Synthesis ties its test enable low, and the layout's scan step puts it on
# scan_en, as the wrappers' gates have it, so that scan shift clocks every register. Sets of fewer than 16 bits
# keep their multiplexers, where a gate and its branch of the clock tree would cost more than they save.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits [setting SYNTH_GATE_MIN_BITS 16]

# Let the product registers of the multiplier pipelines move
# Only the listed registers may be retimed, so that every other register keeps its name for the checks. The
# local reset follows rst_n through the pin register, hence two edges of reset.
set retimed [setting SYNTH_RETIME none]
if {$retimed ne "none"} {
    set_retiming -reset {rst_n 0 scan_en 0 test_mode 0} -reset_edges 2 {*}$retimed
}

# Keep instantiated clock gates and the wrappers' macro
set_design_rules -same_polarity -keep_cells -keep_macros

# Feedthroughs get a buffer between ports, and every tied input its own tie cell
set_port_buffer sg13g2_buf_2
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI} -per_port

# Read and link the source
set read_options {}
foreach box [setting SYNTH_BLACKBOXES none] {
    if {$box ne "none"} { lappend read_options -blackbox $box }
}
read_rtl -top $top {*}$read_options {*}[setting SYNTH_FILES]
link_design $top

# Constrain
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# Build
synthesize -effort [setting SYNTH_EFFORT medium] -stages $reports/stages

# Write the netlist and reports
write_netlist $netlist
report_results > $reports/results.rpt
report_cell_usage > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 > $reports/timing.rpt
report_wns > $reports/wns.rpt
