# Channelizer top settings

# Design
set sram_dir $::env(SRAM_DIR)
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set views [file join $::flow::build .. beam_port views]
set design(top) channelizer
set design(sdc) [file join $::flow::root constraints channelizer.sdc]
set design(macro_lefs) [list $sram_dir/lef/$sram.lef $views/beam_port.lef]
set design(cells_slow) sg13g2_stdcell_slow_1p08V_125C.lib
set design(cells_fast) sg13g2_stdcell_fast_1p32V_m40C.lib
set design(cells_typ) sg13g2_stdcell_typ_1p20V_25C.lib
set design(macro_libs_slow) [list $sram_dir/lib/${sram}_slow_1p08V_125C.lib $views/beam_port_slow.lib]
set design(macro_libs_fast) [list $sram_dir/lib/${sram}_fast_1p32V_m55C.lib $views/beam_port_fast.lib]
set design(macro_libs_typ) [list $sram_dir/lib/${sram}_typ_1p20V_25C.lib $views/beam_port_typ.lib]
set design(signal_layers) Metal2-Metal5
set design(dont_use) {sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfbbp_1 sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}

# Floorplan
# Partitions by place: instance, column, row, orientation
set floorplan(partitions) {
    u_beam_nw west north R0
    u_beam_ne east north R0
    u_beam_sw west south MX
    u_beam_se east south MX
}
# Banks 0 to 3, in the order of their instance names, by half, place beside the corridor and orientation
set floorplan(banks) {
    north outer R0
    north inner R0
    south outer MX
    south inner MX
}
set floorplan(margin_x) 3.84
set floorplan(margin_y) 3.78
set floorplan(tie_strip) 10.08
set floorplan(channel_x) 19.68
set floorplan(channel_y) 15.0
set floorplan(side_channel) 40.32
set floorplan(spine_margin) 40.32
set floorplan(corridor) 120.0
set floorplan(tie_cell) sg13g2_tielo
set floorplan(tie_pins) thru_*
set floorplan(pin_step) 0.84
set floorplan(pin_layers) {Metal3 Metal5}

# East-edge ports by corridor, north to south
set floorplan(stream_pins) {
    north {ingress_valid[0] ingress_control[0] ingress_data[11:0] egress_valid[0] egress_control[0] egress_data[11:0]
           ingress_valid[1] ingress_control[1] ingress_data[23:12] egress_valid[1] egress_control[1] egress_data[23:12]}
    south {ingress_valid[3] ingress_control[3] ingress_data[47:36] egress_valid[3] egress_control[3] egress_data[47:36]
           ingress_valid[2] ingress_control[2] ingress_data[35:24] egress_valid[2] egress_control[2] egress_data[35:24]}
}
set floorplan(centre_pins) {clk rst_n scan_en test_mode scan_in[7:0] scan_out[7:0]}

# Scan
set scan(flops) {sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2}
set scan(cell) sg13g2_sdfrbp_1
set scan(gate) sg13g2_slgcp_1
# The reset synchronizer's stages stay next to each other in their chain
set scan(pairs) {u_reset_sync.first_stage* u_reset_sync.sync_rst_n*}
set scan(band) 60.0
set scan(latch) sg13g2_dllrq_1
# Top chains by number: the partition chains that follow the top's own segment, east instance first
set scan(plan) {
    0 {u_beam_ne 0 u_beam_nw 0}
    1 {u_beam_ne 1 u_beam_nw 1}
    2 {u_beam_ne 2 u_beam_nw 2}
    3 {u_beam_ne 3 u_beam_nw 3}
    4 {u_beam_se 0 u_beam_sw 0}
    5 {u_beam_se 1 u_beam_sw 1}
    6 {u_beam_se 2 u_beam_sw 2}
    7 {u_beam_se 3 u_beam_sw 3}
}

# Power grid
set power(rail_width) 0.44
set power(spine_layer) TopMetal1
set power(spine_width) 2.2
set power(spine_pitch) 75.6
set power(spine_offset) 13.6
set power(top_layer) TopMetal2
set power(top_width) 4.0
set power(macro_layer) Metal5
set power(macro_strap_width) 2.0
set power(macro_strap_pitch) 20.0

# Placement
set place(density) 0.55
# Output registers that also start a scan segment would otherwise drive their port and the next scan input.
set place(port_buffers) -outputs
set place(port_buffer) sg13g2_buf_4

# Spare cells
# The spine, east of the partitions, is cut into equal tiles, and each tile gets one cluster at the legal
# place nearest to its centre, or none where placement is blocked throughout. Each row of a cluster is
# listed from the bottom, west to east, as name, master and the tie net that holds its inputs. Odd clusters,
# by column and row, hold a delay cell in place of the xnor2.
set spare(prefix) spare_
set spare(rows) {
    {flop sg13g2_sdfrbp_1 low0 buf sg13g2_buf_2 low0 tielo0 sg13g2_tielo low0 diode sg13g2_antennanp low0}
    {inv0 sg13g2_inv_1 low0 inv1 sg13g2_inv_1 low0 nand2 sg13g2_nand2_1 low0 nor2 sg13g2_nor2_1 low1
     o21ai sg13g2_o21ai_1 low1 a21oi sg13g2_a21oi_1 high a22oi sg13g2_a22oi_1 high xnor2 sg13g2_xnor2_1 low1
     tielo1 sg13g2_tielo low1 tiehi sg13g2_tiehi high}
}
set spare(odd) {xnor2 {dly sg13g2_dlygate4sd3_1 low1}}
set spare(area) {east_of beam_port}
set spare(tiles) {8 21}
# Keep clusters out of the strips between the bank keep-outs and the core's east edge, whose scan bands
# hold no other register, and set those tiles' clusters against the east edge.
set spare(strips) 1
set spare(tie_fanout) 8
set spare(clock) clk
set spare(enable) scan_en

# Targets of the spare check on the final layout
set spare(exempt) {
    channels soft_blockages "the tie strip and the channels between the partitions hold only ties, diodes,
        lockup latches and clock, scan and hold buffers"
}
# The clusters within the bound of the configuration logic must hold the remapped 1.1 change once.
set spare(region) {u_config_parser_* u_config_tables.*}
set spare(region_targets) {
    sg13g2_nor2_1 34 sg13g2_inv_1 49 sg13g2_o21ai_1 24 sg13g2_nand2_1 23 sg13g2_a21oi_1 9 sg13g2_a22oi_1 8
    sg13g2_xnor2_1 3 sg13g2_buf_2 5 sg13g2_sdfrbp_1 4
}
set spare(targets) {
    sg13g2_sdfrbp_1 168 sg13g2_inv_1 336 sg13g2_nand2_1 168 sg13g2_nor2_1 168 sg13g2_o21ai_1 168
    sg13g2_a21oi_1 168 sg13g2_a22oi_1 168 sg13g2_xnor2_1 84 sg13g2_dlygate4sd3_1 84 sg13g2_buf_2 168
    sg13g2_antennanp 168 sg13g2_tielo 336 sg13g2_tiehi 168
}
# The bound is the antenna length of a buf_2 input, 149 um, less the cluster's half-span and the largest pin
# offset.
set spare(distance) manhattan
set spare(bound) 124.0

# Routing
set route(adjustments) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route(congestion_iterations) 100
set route(setup_margin) 0.0
set route(hold_margin) 0.05
# Repair capacitance with 15% in hand
# Sign-off judges the limits on the maximum RC, 1.12 times the nominal extraction that the flow times with; a
# partition's scan output into the neighbour's scan input, 1.3 mm west, read 280 fF here and 312 fF there.
set route(cap_margin) 15
set route(diode) sg13g2_antennanp
set route(antenna_margin) 30
set route(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route(bottom_layer) Metal2
set route(top_layer) Metal5
# The partitions' views carry no antenna values, so every net across their edges gets a diode at each end.
set route(partition_diodes) beam_port
