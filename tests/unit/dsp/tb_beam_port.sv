// Partition loopback testbench

module tb;

  parameter int MULTIPLIERS = 8;
  parameter int BLOCKS = 60;
  parameter int FIRST_BLOCKS = 0;

  localparam int SLOTS = 32 * BLOCKS;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_out;
  logic        beam_in_valid;
  logic        beam_in_control;
  logic [11:0] beam_in_data;
  logic        beam_out_valid;
  logic        beam_out_control;
  logic [11:0] beam_out_data;
  logic        subband_in_valid;
  logic        subband_in_control;
  logic        subband_in_frame;
  logic [15:0] subband_in_data;
  logic        subband_out_valid;
  logic        subband_out_control;
  logic        subband_out_frame;
  logic [15:0] subband_out_data;
  logic [13:0] thru_beam_in_west;
  logic [18:0] thru_subband_in_west;
  logic [13:0] thru_beam_out_east;
  logic [18:0] thru_subband_out_east;

  logic        sample_slot;
  logic        control_slot;
  logic [4:0]  position;
  logic [2:0]  block;
  logic        page;

  int          cycle;
  int          slot;
  int          slot_cycle [SLOTS + 128];
  int          taken [SLOTS];
  int          sent [SLOTS];
  int          sent_frame [SLOTS];
  int          egress [SLOTS];
  int          stimulus [SLOTS + 64];
  int          errors;
  int          file;

  beam_port #(.MULTIPLIERS(MULTIPLIERS)) u_dut (
    .clk, .rst_n, .scan_en, .test_mode, .scan_in(4'd0), .scan_out,
    .beam_in_valid, .beam_in_control, .beam_in_data,
    .beam_out_valid, .beam_out_control, .beam_out_data,
    .subband_in_valid, .subband_in_control, .subband_in_frame, .subband_in_data,
    .subband_out_valid, .subband_out_control, .subband_out_frame, .subband_out_data,
    .thru_beam_in_east(14'd0), .thru_beam_in_west,
    .thru_subband_in_east(19'd0), .thru_subband_in_west,
    .thru_beam_out_west(14'd0), .thru_beam_out_east,
    .thru_subband_out_west(19'd0), .thru_subband_out_east
  );

  // Follow the partition's timebase from its own reset
  slot_generator #(.MULTIPLIERS(MULTIPLIERS)) u_slots (
    .clk, .rst_n(u_dut.local_rst_n), .sample_slot, .control_slot, .position, .block, .page
  );

  initial begin
    clk = 1'b0;
    forever #3.6 clk = !clk;
  end

  // Number sample slots and log what each slot carried
  always @(posedge clk) begin
    if (!u_dut.local_rst_n) begin
      cycle <= 0;
      slot <= 0;
    end else begin
      cycle <= cycle + 1;
      if (sample_slot) begin
        if (slot < SLOTS + 128) slot_cycle[slot] = cycle;
        slot <= slot + 1;
      end
      // Words of slot S are visible in cycle S + 1
      if (slot > 0 && slot <= SLOTS && slot_cycle[slot - 1] == cycle - 1) begin
        if (!u_dut.sample_strobe) begin
          $error("no sample strobe after slot %0d", slot - 1);
          errors++;
        end
        taken[slot - 1] = int'($signed(u_dut.sample_data));
        if (!subband_out_valid || subband_out_control) begin
          $error("slot %0d: no sub-band sample", slot - 1);
          errors++;
        end
        sent[slot - 1] = int'($signed(subband_out_data));
        sent_frame[slot - 1] = int'(subband_out_frame);
        if (!beam_out_valid || beam_out_control) begin
          $error("slot %0d: no egress sample", slot - 1);
          errors++;
        end
        egress[slot - 1] = int'($signed(beam_out_data));
        if ($isunknown({subband_out_valid, subband_out_control, subband_out_frame, subband_out_data,
                        beam_out_valid, beam_out_control, beam_out_data})) begin
          $error("slot %0d: unknown output bits", slot - 1);
          errors++;
        end
      end
    end
  end

  // Feed the sub-band output back as a straight-through switch would
  // Position k of block m, sent in slot 32(m+3)+k, is in the input register in the cycle of slot 32(m+5)+k
  // plus five, so it is presented one cycle before that. Slots before 64 return zero samples. The frame flag
  // marks block m a multiple of 8, so it comes back in slots 160 + 256 j.
  always @(posedge clk) begin
    int target;
    subband_in_valid <= 1'b0;
    subband_in_control <= 1'b0;
    subband_in_frame <= 1'b0;
    subband_in_data <= 16'd0;
    if (u_dut.local_rst_n) begin
      for (int s = (slot > 8 ? slot - 8 : 0); s < slot + 2 && s < SLOTS + 128; s++) begin
        if (s < slot && slot_cycle[s] + 4 == cycle + 1) begin
          subband_in_valid <= 1'b1;
          subband_in_frame <= (s % 256) == 160;
          subband_in_data <= (s >= 64 && s - 64 < SLOTS) ? 16'(sent[s - 64]) : 16'd0;
        end
      end
    end
  end

  // Drive the beam, one sample per slot
  // Sample S+2 is on the pins in the cycle after slot S, so that at 4 and 8 multipliers slot S+2 takes it.
  always @(posedge clk) begin
    beam_in_valid <= 1'b0;
    beam_in_control <= 1'b0;
    if (u_dut.local_rst_n && sample_slot && slot + 2 < SLOTS + 64) begin
      beam_in_valid <= 1'b1;
      beam_in_data <= 12'(stimulus[slot + 2]);
    end
  end

  initial begin
    string log_name;
    string stimulus_name;
    int    stimulus_file;
    if (!$value$plusargs("log=%s", log_name)) begin
      log_name = "loopback.log";
    end
    if (!$value$plusargs("stimulus=%s", stimulus_name)) begin
      stimulus_name = "stimulus.txt";
    end
    stimulus_file = $fopen(stimulus_name, "r");
    if (stimulus_file == 0) begin
      $error("cannot open %s", stimulus_name);
      $finish;
    end
    for (int s = 0; s < SLOTS + 64; s++) begin
      if ($fscanf(stimulus_file, "%d", stimulus[s]) != 1) begin
        $error("stimulus ends at sample %0d", s);
        $finish;
      end
    end
    $fclose(stimulus_file);
    errors = 0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    rst_n = 1'b0;
    beam_in_valid = 1'b0;
    beam_in_control = 1'b0;
    beam_in_data = 12'd0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    // Reset in mid-traffic: the SRAMs keep the first run's state, which the second run must never see
    if (FIRST_BLOCKS > 0) begin
      wait (slot >= 32 * FIRST_BLOCKS + 13);
      @(posedge clk);
      #1 rst_n = 1'b0;
      repeat (3) @(posedge clk);
      #1 rst_n = 1'b1;
      $display("tb: reset after %0d blocks", FIRST_BLOCKS);
      wait (slot == 0);
      wait (slot > 0);
    end
    wait (slot >= SLOTS + 2);
    file = $fopen(log_name, "w");
    if (file == 0) begin
      $error("cannot write %s", log_name);
      $finish;
    end
    $fdisplay(file, "multipliers %0d slots %0d", MULTIPLIERS, SLOTS);
    for (int s = 0; s < SLOTS; s++) begin
      $fdisplay(file, "%0d %0d %0d %0d %0d", s, taken[s], sent[s], sent_frame[s], egress[s]);
    end
    $fclose(file);
    $display("tb: MULTIPLIERS=%0d logged %0d slots after the last reset, %0d protocol errors", MULTIPLIERS, SLOTS,
             errors);
    if (errors == 0) begin
      $display("tb: LOGGED");
    end else begin
      $error("tb: FAIL");
    end
    $finish;
  end

endmodule
