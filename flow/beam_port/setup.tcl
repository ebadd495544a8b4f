# Beam-port partition settings

# Design
set sram_dir $::env(SRAM_DIR)
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set design(top) beam_port
set design(sdc) [file join $::flow::root constraints beam_port.sdc]
set design(macro_lefs) [list $sram_dir/lef/$sram.lef]
set design(cells_slow) sg13g2_stdcell_slow_1p08V_125C.lib
set design(cells_fast) sg13g2_stdcell_fast_1p32V_m40C.lib
set design(cells_typ) sg13g2_stdcell_typ_1p20V_25C.lib
set design(macro_libs_slow) [list $sram_dir/lib/${sram}_slow_1p08V_125C.lib]
set design(macro_libs_fast) [list $sram_dir/lib/${sram}_fast_1p32V_m55C.lib]
set design(macro_libs_typ) [list $sram_dir/lib/${sram}_typ_1p20V_25C.lib]
set design(signal_layers) Metal2-Metal5
set design(dont_use) {sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfbbp_1 sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}

# Floorplan
set floorplan(utilization) 0.52
# The die of release 1.0.1, which the top's floorplan and the partition's pin plan are built around
set floorplan(die) 1266.72
set floorplan(margin_x) 3.84
set floorplan(margin_y) 3.78
set floorplan(sram_north) u_sram_analysis*
set floorplan(sram_south) u_sram_synthesis*
set floorplan(sram_halo) 10.0
set floorplan(pin_step) 0.84
set floorplan(pin_layers) {Metal3 Metal5}
set floorplan(test_pin_layer) Metal4
set floorplan(test_pin_step) 1.92
set floorplan(test_pin_inset) 20.0

# Spine order of the east-edge buses, north to south in the partition's own frame
# Each entry pairs an own bus with the feedthrough end that carries the same bits for the west instance.
set floorplan(east_buses) {
    beam_in     {beam_in_valid beam_in_control beam_in_data[11:0]}     thru_beam_in_east
    subband_out {subband_out_valid subband_out_control subband_out_frame subband_out_data[15:0]} thru_subband_out_east
    subband_in  {subband_in_valid subband_in_control subband_in_frame subband_in_data[15:0]}     thru_subband_in_east
    beam_out    {beam_out_valid beam_out_control beam_out_data[11:0]}  thru_beam_out_east
}
set floorplan(west_ends) {
    thru_beam_in_east thru_beam_in_west
    thru_subband_out_east thru_subband_out_west
    thru_subband_in_east thru_subband_in_west
    thru_beam_out_east thru_beam_out_west
}
set floorplan(test_pins) {clk rst_n scan_en test_mode scan_in[0] scan_out[0] scan_in[1] scan_out[1]
    scan_in[2] scan_out[2] scan_in[3] scan_out[3]}

# Scan
set scan(flops) {sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2}
set scan(cell) sg13g2_sdfrbp_1
set scan(gate) sg13g2_slgcp_1
set scan(chains) 4
set scan(band) 60.0

# Power grid
set power(rail_width) 0.44
set power(strap_layer) TopMetal1
set power(strap_width) 2.2
set power(strap_pitch) 75.6
set power(strap_offset) 13.6
# Metal5 straps over the logic, a pair every 14 rows, none within 10 um of the feedthrough band
set power(logic_layer) Metal5
set power(logic_width) 1.6
set power(logic_pitch) 52.92
set power(band_margin) 10.0
set power(macro_layer) Metal5
set power(macro_strap_width) 2.0
set power(macro_strap_pitch) 20.0

# Placement
set place(density) 0.62

# Spare cells
# The core is cut into equal tiles, and each tile gets one cluster at the legal place nearest to its centre,
# or none where placement is blocked throughout. Each row of a cluster is listed from the bottom, west to
# east, as name, master and the tie net that holds its inputs. Odd clusters, by column and row, hold a delay
# cell in place of the xnor2.
set spare(prefix) spare_
set spare(rows) {
    {flop sg13g2_sdfrbp_1 low0 buf sg13g2_buf_2 low0 tielo0 sg13g2_tielo low0 diode sg13g2_antennanp low0}
    {inv0 sg13g2_inv_1 low0 inv1 sg13g2_inv_1 low0 nand2 sg13g2_nand2_1 low0 nor2 sg13g2_nor2_1 low1
     o21ai sg13g2_o21ai_1 low1 a21oi sg13g2_a21oi_1 high a22oi sg13g2_a22oi_1 high xnor2 sg13g2_xnor2_1 low1
     tielo1 sg13g2_tielo low1 tiehi sg13g2_tiehi high}
}
set spare(odd) {xnor2 {dly sg13g2_dlygate4sd3_1 low1}}
set spare(area) core
set spare(tiles) {11 11}
set spare(strips) 0
set spare(tie_fanout) 8
set spare(clock) clk
set spare(enable) scan_en

# Targets of the spare check on the final layout
set spare(exempt) {}
# Spare gates and flip-flops, ties and diodes aside, must be at least 1% of the placed cells.
set spare(share) 0.01
set spare(targets) {
    sg13g2_sdfrbp_1 109 sg13g2_inv_1 218 sg13g2_nand2_1 109 sg13g2_nor2_1 109 sg13g2_o21ai_1 109
    sg13g2_a21oi_1 109 sg13g2_a22oi_1 109 sg13g2_xnor2_1 55 sg13g2_dlygate4sd3_1 54 sg13g2_buf_2 109
    sg13g2_antennanp 109 sg13g2_tielo 218 sg13g2_tiehi 109
}
# The bound is the antenna length of a buf_2 input, 149 um, less the cluster's half-span and the largest pin
# offset.
set spare(distance) manhattan
set spare(bound) 124.0

# Buffer the west end of every feedthrough
# The east end already has a buffer, so the 1.2 mm between them stays inside the 2.5 ns through budget and
# the west neighbour's port sees one buffer pin, as the 10 fF port load assumes.
set place(end_buffers) {thru_*_west* sg13g2_buf_4}

# Routing
set route(adjustments) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route(congestion_iterations) 100
set route(setup_margin) 0.1
set route(hold_margin) 0.05
set route(diode) sg13g2_antennanp
set route(antenna_margin) 30
set route(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route(bottom_layer) Metal2
set route(top_layer) Metal5
