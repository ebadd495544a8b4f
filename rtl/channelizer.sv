// Channelizer top level

module channelizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  ingress_valid,
  input  logic [3:0]  ingress_control,
  input  logic [47:0] ingress_data,
  output logic [3:0]  egress_valid,
  output logic [3:0]  egress_control,
  output logic [47:0] egress_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Streams are {valid, control, data} for beams and {valid, control, frame, data} for sub-bands.
  logic [3:0][13:0] station_ingress;
  logic [3:0][13:0] partition_ingress;
  logic [3:0][13:0] partition_egress;
  logic [3:0][13:0] station_egress;
  logic [3:0][18:0] partition_upstream;
  logic [3:0][18:0] spine_upstream;
  logic [3:0][18:0] spine_downstream;
  logic [3:0][18:0] partition_downstream;

  logic [3:0]       station_ingress_valid;
  logic [3:0]       station_ingress_control;
  logic [47:0]      station_ingress_data;
  logic [3:0]       station_egress_valid;
  logic [3:0]       station_egress_control;
  logic [47:0]      station_egress_data;

  logic             synchronizer_reset_n;
  logic             synchronized_reset_n;
  logic             partition_reset_n;
  logic             reset_match;
  logic             spine_reset_n;

  logic             sample_slot;
  logic             unused_control_slot;
  logic [4:0]       position;
  logic [2:0]       block;
  logic             page;

  logic [3:0]       bank_write_enable;
  logic [3:0][7:0]  bank_write_address;
  logic [3:0][31:0] bank_write_data;
  logic [3:0][31:0] bank_write_mask;
  logic [3:0]       bank_read_enable;
  logic [3:0][7:0]  bank_read_address;
  logic [3:0][31:0] bank_read_data;
  logic [3:0][31:0] unused_bank_port_a_data;

  logic [3:0]       control_valid;
  logic [3:0][11:0] control_word;
  logic [3:0]       schedule_write;
  logic [3:0]       routing_write;
  logic [3:0]       commit;
  logic [3:0]       clear;
  logic [3:0][4:0]  entry_index;
  logic [3:0][9:0]  entry_first;
  logic [3:0][4:0]  entry_second;
  logic [3:0]       bad_packet;
  logic [3:0]       truncated;

  logic [31:0][7:0]  active_schedule;
  logic [31:0][15:0] active_routing;
  logic [3:0][31:0][1:0] schedule_column;
  logic              status_valid;
  logic [12:0]       status_word;

  logic [3:0][1:0]  read_bank;
  logic [3:0][3:0]  read_pair;
  logic [3:0]       sample_valid;
  logic [3:0]       sample_frame;
  logic [3:0][1:0]  sample_bank;
  logic [3:0]       sample_half;
  logic [3:0]       sample_zero;
  logic [3:0]       sample_negate;
  logic [3:0]       downstream_valid;
  logic [3:0]       downstream_control;
  logic [3:0]       downstream_frame;
  logic [3:0][15:0] downstream_data;

  logic [3:0][3:0]  unused_partition_scan_out;
  logic [1:0][13:0] unused_west_beam_in;
  logic [1:0][18:0] unused_west_subband_in;
  logic [1:0][13:0] unused_west_beam_out;
  logic [1:0][18:0] unused_west_subband_out;
  logic [7:0]       unused_scan_in;

  // Reset

  // Hold the synchronizer out of reset during scan shift
  assign synchronizer_reset_n = rst_n || scan_en;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (synchronizer_reset_n),
    .sync_rst_n(synchronized_reset_n)
  );

  // Bypass the synchronizer in test mode
  assign partition_reset_n = test_mode ? rst_n : synchronized_reset_n;

  // Match the partitions' pin registers
  always_ff @(posedge clk) begin
    reset_match <= synchronized_reset_n;
  end

  // Hold the spine out of reset during scan shift
  assign spine_reset_n = scan_en || (test_mode ? rst_n : reset_match);

  // Scan chains are stitched after placement.
  assign scan_out = 8'd0;
  assign unused_scan_in = scan_in;

  // Timebase

  slot_generator u_slot_generator (
    .clk         (clk),
    .rst_n       (spine_reset_n),
    .sample_slot (sample_slot),
    .control_slot(unused_control_slot),
    .position    (position),
    .block       (block),
    .page        (page)
  );

  // Beam stations

  ingress_station u_ingress_station (
    .clk            (clk),
    .reset_n        (spine_reset_n),
    .ingress_valid  (ingress_valid),
    .ingress_control(ingress_control),
    .ingress_data   (ingress_data),
    .beam_valid     (station_ingress_valid),
    .beam_control   (station_ingress_control),
    .beam_data      (station_ingress_data)
  );

  egress_station u_egress_station (
    .clk           (clk),
    .reset_n       (spine_reset_n),
    .beam_valid    (station_egress_valid),
    .beam_control  (station_egress_control),
    .beam_data     (station_egress_data),
    .egress_valid  (egress_valid),
    .egress_control(egress_control),
    .egress_data   (egress_data)
  );

  // Bundle the beam streams
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      station_ingress[b] = {station_ingress_valid[b], station_ingress_control[b], station_ingress_data[12 * b +: 12]};
      station_egress_valid[b] = station_egress[b][13];
      station_egress_control[b] = station_egress[b][12];
      station_egress_data[12 * b +: 12] = station_egress[b][11:0];
    end
  end

  // Partitions
  // The west instances reach the spine through the feedthroughs of the east instances. Their own feedthrough
  // inputs have no driver and are tied low.

  // Connect the east instances' own buses
  assign partition_ingress[1] = station_ingress[1];
  assign partition_ingress[3] = station_ingress[3];
  assign station_egress[1] = partition_egress[1];
  assign station_egress[3] = partition_egress[3];
  assign spine_upstream[1] = partition_upstream[1];
  assign spine_upstream[3] = partition_upstream[3];
  assign partition_downstream[1] = spine_downstream[1];
  assign partition_downstream[3] = spine_downstream[3];

  // Beam 0, north-west
  beam_port u_beam_nw (
    .clk                  (clk),
    .rst_n                (partition_reset_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (4'd0),
    .scan_out             (unused_partition_scan_out[0]),
    .beam_in_valid        (partition_ingress[0][13]),
    .beam_in_control      (partition_ingress[0][12]),
    .beam_in_data         (partition_ingress[0][11:0]),
    .beam_out_valid       (partition_egress[0][13]),
    .beam_out_control     (partition_egress[0][12]),
    .beam_out_data        (partition_egress[0][11:0]),
    .subband_in_valid     (partition_downstream[0][18]),
    .subband_in_control   (partition_downstream[0][17]),
    .subband_in_frame     (partition_downstream[0][16]),
    .subband_in_data      (partition_downstream[0][15:0]),
    .subband_out_valid    (partition_upstream[0][18]),
    .subband_out_control  (partition_upstream[0][17]),
    .subband_out_frame    (partition_upstream[0][16]),
    .subband_out_data     (partition_upstream[0][15:0]),
    .thru_beam_in_east    (14'd0),
    .thru_beam_in_west    (unused_west_beam_in[0]),
    .thru_subband_in_east (19'd0),
    .thru_subband_in_west (unused_west_subband_in[0]),
    .thru_beam_out_west   (14'd0),
    .thru_beam_out_east   (unused_west_beam_out[0]),
    .thru_subband_out_west(19'd0),
    .thru_subband_out_east(unused_west_subband_out[0])
  );

  // Beam 1, north-east
  beam_port u_beam_ne (
    .clk                  (clk),
    .rst_n                (partition_reset_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (4'd0),
    .scan_out             (unused_partition_scan_out[1]),
    .beam_in_valid        (partition_ingress[1][13]),
    .beam_in_control      (partition_ingress[1][12]),
    .beam_in_data         (partition_ingress[1][11:0]),
    .beam_out_valid       (partition_egress[1][13]),
    .beam_out_control     (partition_egress[1][12]),
    .beam_out_data        (partition_egress[1][11:0]),
    .subband_in_valid     (partition_downstream[1][18]),
    .subband_in_control   (partition_downstream[1][17]),
    .subband_in_frame     (partition_downstream[1][16]),
    .subband_in_data      (partition_downstream[1][15:0]),
    .subband_out_valid    (partition_upstream[1][18]),
    .subband_out_control  (partition_upstream[1][17]),
    .subband_out_frame    (partition_upstream[1][16]),
    .subband_out_data     (partition_upstream[1][15:0]),
    .thru_beam_in_east    (station_ingress[0]),
    .thru_beam_in_west    (partition_ingress[0]),
    .thru_subband_in_east (spine_downstream[0]),
    .thru_subband_in_west (partition_downstream[0]),
    .thru_beam_out_west   (partition_egress[0]),
    .thru_beam_out_east   (station_egress[0]),
    .thru_subband_out_west(partition_upstream[0]),
    .thru_subband_out_east(spine_upstream[0])
  );

  // Beam 2, south-west
  beam_port u_beam_sw (
    .clk                  (clk),
    .rst_n                (partition_reset_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (4'd0),
    .scan_out             (unused_partition_scan_out[2]),
    .beam_in_valid        (partition_ingress[2][13]),
    .beam_in_control      (partition_ingress[2][12]),
    .beam_in_data         (partition_ingress[2][11:0]),
    .beam_out_valid       (partition_egress[2][13]),
    .beam_out_control     (partition_egress[2][12]),
    .beam_out_data        (partition_egress[2][11:0]),
    .subband_in_valid     (partition_downstream[2][18]),
    .subband_in_control   (partition_downstream[2][17]),
    .subband_in_frame     (partition_downstream[2][16]),
    .subband_in_data      (partition_downstream[2][15:0]),
    .subband_out_valid    (partition_upstream[2][18]),
    .subband_out_control  (partition_upstream[2][17]),
    .subband_out_frame    (partition_upstream[2][16]),
    .subband_out_data     (partition_upstream[2][15:0]),
    .thru_beam_in_east    (14'd0),
    .thru_beam_in_west    (unused_west_beam_in[1]),
    .thru_subband_in_east (19'd0),
    .thru_subband_in_west (unused_west_subband_in[1]),
    .thru_beam_out_west   (14'd0),
    .thru_beam_out_east   (unused_west_beam_out[1]),
    .thru_subband_out_west(19'd0),
    .thru_subband_out_east(unused_west_subband_out[1])
  );

  // Beam 3, south-east
  beam_port u_beam_se (
    .clk                  (clk),
    .rst_n                (partition_reset_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (4'd0),
    .scan_out             (unused_partition_scan_out[3]),
    .beam_in_valid        (partition_ingress[3][13]),
    .beam_in_control      (partition_ingress[3][12]),
    .beam_in_data         (partition_ingress[3][11:0]),
    .beam_out_valid       (partition_egress[3][13]),
    .beam_out_control     (partition_egress[3][12]),
    .beam_out_data        (partition_egress[3][11:0]),
    .subband_in_valid     (partition_downstream[3][18]),
    .subband_in_control   (partition_downstream[3][17]),
    .subband_in_frame     (partition_downstream[3][16]),
    .subband_in_data      (partition_downstream[3][15:0]),
    .subband_out_valid    (partition_upstream[3][18]),
    .subband_out_control  (partition_upstream[3][17]),
    .subband_out_frame    (partition_upstream[3][16]),
    .subband_out_data     (partition_upstream[3][15:0]),
    .thru_beam_in_east    (station_ingress[2]),
    .thru_beam_in_west    (partition_ingress[2]),
    .thru_subband_in_east (spine_downstream[2]),
    .thru_subband_in_west (partition_downstream[2]),
    .thru_beam_out_west   (partition_egress[2]),
    .thru_beam_out_east   (station_egress[2]),
    .thru_subband_out_west(partition_upstream[2]),
    .thru_subband_out_east(spine_upstream[2])
  );

  // Spine, write side

  bank_writer u_bank_writer_0 (
    .clk            (clk),
    .reset_n        (spine_reset_n),
    .sample_slot    (sample_slot),
    .position       (position),
    .block          (block),
    .page           (page),
    .subband_valid  (spine_upstream[0][18]),
    .subband_control(spine_upstream[0][17]),
    .subband_data   (spine_upstream[0][15:0]),
    .write_enable   (bank_write_enable[0]),
    .write_address  (bank_write_address[0]),
    .write_data     (bank_write_data[0]),
    .write_mask     (bank_write_mask[0]),
    .control_valid  (control_valid[0]),
    .control_word   (control_word[0])
  );

  bank_writer u_bank_writer_1 (
    .clk            (clk),
    .reset_n        (spine_reset_n),
    .sample_slot    (sample_slot),
    .position       (position),
    .block          (block),
    .page           (page),
    .subband_valid  (spine_upstream[1][18]),
    .subband_control(spine_upstream[1][17]),
    .subband_data   (spine_upstream[1][15:0]),
    .write_enable   (bank_write_enable[1]),
    .write_address  (bank_write_address[1]),
    .write_data     (bank_write_data[1]),
    .write_mask     (bank_write_mask[1]),
    .control_valid  (control_valid[1]),
    .control_word   (control_word[1])
  );

  bank_writer u_bank_writer_2 (
    .clk            (clk),
    .reset_n        (spine_reset_n),
    .sample_slot    (sample_slot),
    .position       (position),
    .block          (block),
    .page           (page),
    .subband_valid  (spine_upstream[2][18]),
    .subband_control(spine_upstream[2][17]),
    .subband_data   (spine_upstream[2][15:0]),
    .write_enable   (bank_write_enable[2]),
    .write_address  (bank_write_address[2]),
    .write_data     (bank_write_data[2]),
    .write_mask     (bank_write_mask[2]),
    .control_valid  (control_valid[2]),
    .control_word   (control_word[2])
  );

  bank_writer u_bank_writer_3 (
    .clk            (clk),
    .reset_n        (spine_reset_n),
    .sample_slot    (sample_slot),
    .position       (position),
    .block          (block),
    .page           (page),
    .subband_valid  (spine_upstream[3][18]),
    .subband_control(spine_upstream[3][17]),
    .subband_data   (spine_upstream[3][15:0]),
    .write_enable   (bank_write_enable[3]),
    .write_address  (bank_write_address[3]),
    .write_data     (bank_write_data[3]),
    .write_mask     (bank_write_mask[3]),
    .control_valid  (control_valid[3]),
    .control_word   (control_word[3])
  );

  // Banks, port A writes and port B reads

  sram_2p_256x32 u_bank_0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .a_enable    (bank_write_enable[0]),
    .a_write     (1'b1),
    .a_address   (bank_write_address[0]),
    .a_write_data(bank_write_data[0]),
    .a_write_mask(bank_write_mask[0]),
    .a_read_data (unused_bank_port_a_data[0]),
    .b_enable    (bank_read_enable[0]),
    .b_write     (1'b0),
    .b_address   (bank_read_address[0]),
    .b_write_data(32'd0),
    .b_write_mask(32'd0),
    .b_read_data (bank_read_data[0])
  );

  sram_2p_256x32 u_bank_1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .a_enable    (bank_write_enable[1]),
    .a_write     (1'b1),
    .a_address   (bank_write_address[1]),
    .a_write_data(bank_write_data[1]),
    .a_write_mask(bank_write_mask[1]),
    .a_read_data (unused_bank_port_a_data[1]),
    .b_enable    (bank_read_enable[1]),
    .b_write     (1'b0),
    .b_address   (bank_read_address[1]),
    .b_write_data(32'd0),
    .b_write_mask(32'd0),
    .b_read_data (bank_read_data[1])
  );

  sram_2p_256x32 u_bank_2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .a_enable    (bank_write_enable[2]),
    .a_write     (1'b1),
    .a_address   (bank_write_address[2]),
    .a_write_data(bank_write_data[2]),
    .a_write_mask(bank_write_mask[2]),
    .a_read_data (unused_bank_port_a_data[2]),
    .b_enable    (bank_read_enable[2]),
    .b_write     (1'b0),
    .b_address   (bank_read_address[2]),
    .b_write_data(32'd0),
    .b_write_mask(32'd0),
    .b_read_data (bank_read_data[2])
  );

  sram_2p_256x32 u_bank_3 (
    .clk         (clk),
    .scan_en     (scan_en),
    .a_enable    (bank_write_enable[3]),
    .a_write     (1'b1),
    .a_address   (bank_write_address[3]),
    .a_write_data(bank_write_data[3]),
    .a_write_mask(bank_write_mask[3]),
    .a_read_data (unused_bank_port_a_data[3]),
    .b_enable    (bank_read_enable[3]),
    .b_write     (1'b0),
    .b_address   (bank_read_address[3]),
    .b_write_data(32'd0),
    .b_write_mask(32'd0),
    .b_read_data (bank_read_data[3])
  );

  // Configuration

  config_parser u_config_parser_0 (
    .clk           (clk),
    .reset_n       (spine_reset_n),
    .word_valid    (control_valid[0]),
    .word          (control_word[0]),
    .schedule_write(schedule_write[0]),
    .routing_write (routing_write[0]),
    .commit        (commit[0]),
    .clear         (clear[0]),
    .entry_index   (entry_index[0]),
    .entry_first   (entry_first[0]),
    .entry_second  (entry_second[0]),
    .bad_packet    (bad_packet[0]),
    .truncated     (truncated[0])
  );

  config_parser u_config_parser_1 (
    .clk           (clk),
    .reset_n       (spine_reset_n),
    .word_valid    (control_valid[1]),
    .word          (control_word[1]),
    .schedule_write(schedule_write[1]),
    .routing_write (routing_write[1]),
    .commit        (commit[1]),
    .clear         (clear[1]),
    .entry_index   (entry_index[1]),
    .entry_first   (entry_first[1]),
    .entry_second  (entry_second[1]),
    .bad_packet    (bad_packet[1]),
    .truncated     (truncated[1])
  );

  config_parser u_config_parser_2 (
    .clk           (clk),
    .reset_n       (spine_reset_n),
    .word_valid    (control_valid[2]),
    .word          (control_word[2]),
    .schedule_write(schedule_write[2]),
    .routing_write (routing_write[2]),
    .commit        (commit[2]),
    .clear         (clear[2]),
    .entry_index   (entry_index[2]),
    .entry_first   (entry_first[2]),
    .entry_second  (entry_second[2]),
    .bad_packet    (bad_packet[2]),
    .truncated     (truncated[2])
  );

  config_parser u_config_parser_3 (
    .clk           (clk),
    .reset_n       (spine_reset_n),
    .word_valid    (control_valid[3]),
    .word          (control_word[3]),
    .schedule_write(schedule_write[3]),
    .routing_write (routing_write[3]),
    .commit        (commit[3]),
    .clear         (clear[3]),
    .entry_index   (entry_index[3]),
    .entry_first   (entry_first[3]),
    .entry_second  (entry_second[3]),
    .bad_packet    (bad_packet[3]),
    .truncated     (truncated[3])
  );

  config_tables u_config_tables (
    .clk            (clk),
    .reset_n        (spine_reset_n),
    .scan_en        (scan_en),
    .sample_slot    (sample_slot),
    .position       (position),
    .block          (block),
    .schedule_write (schedule_write),
    .routing_write  (routing_write),
    .commit         (commit),
    .clear          (clear),
    .entry_index    (entry_index),
    .entry_first    (entry_first),
    .entry_second   (entry_second),
    .bad_packet     (bad_packet),
    .truncated      (truncated),
    .active_schedule(active_schedule),
    .active_routing (active_routing),
    .status_valid   (status_valid),
    .status_word    (status_word)
  );

  // Split the schedule by output
  always_comb begin
    for (int o = 0; o < 4; o++) begin
      for (int k = 0; k < 32; k++) begin
        schedule_column[o][k] = active_schedule[k][2 * o +: 2];
      end
    end
  end

  // Spine, read side

  read_sequencer u_read_sequencer_0 (
    .clk            (clk),
    .reset_n        (spine_reset_n),
    .sample_slot    (sample_slot),
    .slot_position  (position),
    .slot_block     (block),
    .slot_page      (page),
    .schedule_column(schedule_column[0]),
    .routing_groups (active_routing[7:0]),
    .read_bank      (read_bank[0]),
    .read_pair      (read_pair[0]),
    .sample_valid   (sample_valid[0]),
    .sample_frame   (sample_frame[0]),
    .sample_bank    (sample_bank[0]),
    .sample_half    (sample_half[0]),
    .sample_zero    (sample_zero[0]),
    .sample_negate  (sample_negate[0])
  );

  read_sequencer u_read_sequencer_1 (
    .clk            (clk),
    .reset_n        (spine_reset_n),
    .sample_slot    (sample_slot),
    .slot_position  (position),
    .slot_block     (block),
    .slot_page      (page),
    .schedule_column(schedule_column[1]),
    .routing_groups (active_routing[15:8]),
    .read_bank      (read_bank[1]),
    .read_pair      (read_pair[1]),
    .sample_valid   (sample_valid[1]),
    .sample_frame   (sample_frame[1]),
    .sample_bank    (sample_bank[1]),
    .sample_half    (sample_half[1]),
    .sample_zero    (sample_zero[1]),
    .sample_negate  (sample_negate[1])
  );

  read_sequencer u_read_sequencer_2 (
    .clk            (clk),
    .reset_n        (spine_reset_n),
    .sample_slot    (sample_slot),
    .slot_position  (position),
    .slot_block     (block),
    .slot_page      (page),
    .schedule_column(schedule_column[2]),
    .routing_groups (active_routing[23:16]),
    .read_bank      (read_bank[2]),
    .read_pair      (read_pair[2]),
    .sample_valid   (sample_valid[2]),
    .sample_frame   (sample_frame[2]),
    .sample_bank    (sample_bank[2]),
    .sample_half    (sample_half[2]),
    .sample_zero    (sample_zero[2]),
    .sample_negate  (sample_negate[2])
  );

  read_sequencer u_read_sequencer_3 (
    .clk            (clk),
    .reset_n        (spine_reset_n),
    .sample_slot    (sample_slot),
    .slot_position  (position),
    .slot_block     (block),
    .slot_page      (page),
    .schedule_column(schedule_column[3]),
    .routing_groups (active_routing[31:24]),
    .read_bank      (read_bank[3]),
    .read_pair      (read_pair[3]),
    .sample_valid   (sample_valid[3]),
    .sample_frame   (sample_frame[3]),
    .sample_bank    (sample_bank[3]),
    .sample_half    (sample_half[3]),
    .sample_zero    (sample_zero[3]),
    .sample_negate  (sample_negate[3])
  );

  crossbar u_crossbar (
    .clk               (clk),
    .reset_n           (spine_reset_n),
    .sample_slot       (sample_slot),
    .block             (block),
    .page              (page),
    .read_bank         (read_bank),
    .read_pair         (read_pair),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .sample_valid      (sample_valid),
    .sample_frame      (sample_frame),
    .sample_bank       (sample_bank),
    .sample_half       (sample_half),
    .sample_zero       (sample_zero),
    .sample_negate     (sample_negate),
    .status_valid      (status_valid),
    .status_word       (status_word),
    .downstream_valid  (downstream_valid),
    .downstream_control(downstream_control),
    .downstream_frame  (downstream_frame),
    .downstream_data   (downstream_data)
  );

  // Bundle the downstream streams
  always_comb begin
    for (int o = 0; o < 4; o++) begin
      spine_downstream[o] = {downstream_valid[o], downstream_control[o], downstream_frame[o], downstream_data[o]};
    end
  end

  // Bus checks

  // Check that the spine's reset register releases with the partitions' pin registers
  // Every check is off while the rst_n port is low, because both levels take their reset through registers
  // that hold arbitrary values until the first edge after power-up.
  reset_release_match: assert property (
    @(posedge clk) disable iff (!rst_n)
    test_mode || scan_en || $past(test_mode || scan_en) || (reset_match === $past(partition_reset_n))
  );

  // Count edges since the spine's reset released, for the bus checks
  // The count clears with the spine's own asynchronous reset, so a reset pulse between two edges, which
  // clears the spine's registers and the partitions' in test mode, also disarms every check that looks
  // back across it. A disable condition alone sees the reset only at clock edges. Nothing reads the count
  // but the checks, so synthesis removes it.
  logic [2:0] check_age;

  always_ff @(posedge clk or negedge spine_reset_n) begin
    if (!spine_reset_n) begin
      check_age <= 3'd0;
    end else if (check_age != 3'd4) begin
      check_age <= check_age + 3'd1;
    end
  end

  // Arm the bus checks once every cycle they look back on follows the spine's release
  for (genvar b = 0; b < 4; b++) begin : gen_bus_checks
    // Check that each partition sends samples after the spine's sample slots and control words after its
    // control slots, which holds only when both levels left reset on the same edge
    upstream_slot_alignment: assert property (
      @(posedge clk) disable iff (!rst_n || scan_en || spine_reset_n !== 1'b1)
      check_age !== 3'd4
      || !partition_upstream[b][18] || ($past(sample_slot) == !partition_upstream[b][17])
    );

    // Check that the upstream frame bit marks sub-band block 0, which travels in slot block 3
    upstream_frame_alignment: assert property (
      @(posedge clk) disable iff (!rst_n || scan_en || spine_reset_n !== 1'b1)
      (check_age !== 3'd2 && check_age !== 3'd3 && check_age !== 3'd4)
      || !(partition_upstream[b][18] && !partition_upstream[b][17])
      || (partition_upstream[b][16] == $past(position == 5'd0 && block == 3'd3))
    );

    // Check the upstream latency: partition output register, receive register, write staging, bank write
    upstream_latency: assert property (
      @(posedge clk) disable iff (!rst_n || scan_en || spine_reset_n !== 1'b1)
      check_age !== 3'd4
      || !$past(partition_upstream[b][18] && !partition_upstream[b][17], 2)
      || (bank_write_enable[b]
          && (bank_write_data[b][15:0] == $past(partition_upstream[b][15:0], 2))
          && (bank_write_address[b] == {$past({page, block} - 4'd3, 3), $past(position[4:1], 3)})
          && (bank_write_mask[b] == ($past(position[0], 3) ? 32'hFFFF_0000 : 32'h0000_FFFF)))
    );

    upstream_write_source: assert property (
      @(posedge clk) disable iff (!rst_n || scan_en || spine_reset_n !== 1'b1)
      check_age !== 3'd4
      || !bank_write_enable[b] || $past(partition_upstream[b][18] && !partition_upstream[b][17], 2)
    );

    // Check the downstream latency: bank read, read data register, crossbar register, launch register,
    // partition input register
    downstream_latency: assert property (
      @(posedge clk) disable iff (!rst_n || scan_en || spine_reset_n !== 1'b1)
      check_age !== 3'd4
      || !$past(bank_read_enable[b], 4) || (partition_downstream[b][18] && !partition_downstream[b][17])
    );

    // Check that no downstream sample is -32768
    downstream_symmetric: assert property (
      @(posedge clk) disable iff (!rst_n || scan_en || spine_reset_n !== 1'b1)
      !(partition_downstream[b][18] && !partition_downstream[b][17]) || (partition_downstream[b][15:0] != 16'h8000)
    );

    // Check each output's sample against the word its bank returned
    for (genvar s = 0; s < 4; s++) begin : gen_source
      downstream_data: assert property (
        @(posedge clk) disable iff (!rst_n || scan_en || spine_reset_n !== 1'b1)
        check_age !== 3'd4
        || !($past(bank_read_enable[s], 4) && ($past(sample_bank[b], 2) == 2'(s)))
        || (partition_downstream[b][15:0] == switched_sample($past(bank_read_data[s], 3), $past(sample_half[b], 2),
            $past(sample_negate[b], 2), $past(sample_zero[b], 2)))
      );
    end
  end

  // Half of a bank word as the switch sends it, for the checks
  function automatic logic [15:0] switched_sample(logic [31:0] word, logic half, logic negate, logic zero);
    logic [15:0] sample;
    sample = half ? word[31:16] : word[15:0];
    if (zero) begin
      return 16'd0;
    end
    if (negate) begin
      return 16'd0 - sample;
    end
    return sample;
  endfunction

endmodule
