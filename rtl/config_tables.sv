// Schedule and routing tables

module config_tables (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  sample_slot,
  input  logic [4:0]            position,
  input  logic [2:0]            block,
  input  logic [3:0]            schedule_write,
  input  logic [3:0]            routing_write,
  input  logic [3:0]            commit,
  input  logic [3:0]            clear,
  input  logic [3:0][4:0]       entry_index,
  input  logic [3:0][9:0]       entry_first,
  input  logic [3:0][4:0]       entry_second,
  input  logic [3:0]            bad_packet,
  input  logic [3:0]            truncated,
  output logic [31:0][7:0]      active_schedule,
  output logic [31:0][15:0]     active_routing,
  output logic                  status_valid,
  output logic [12:0]           status_word
);

  // Straight through: output o reads bank o, group 0 covers 0 to 31 from source 0, the rest are empty.
  // Groups are held as {first destination, last destination, shift}, where the shift is source minus
  // destination: {0, 31, 0} and, for {31, 0, 0}, {31, 0, -31}.
  localparam logic [7:0] RESET_ENTRY = 8'b11_10_01_00;
  localparam logic [15:0] RESET_FIRST_GROUP = {5'd0, 5'd31, 6'd0};
  localparam logic [15:0] RESET_OTHER_GROUP = {5'd31, 5'd0, 6'd33};
  // Block m is read in the slots of block m + 5, so a read-side frame starts in blocks 5, 13, 21 and so on.
  localparam logic [2:0] FRAME_READ_BLOCK = 3'd5;

  logic [31:0][7:0]  shadow_schedule;
  logic [31:0][15:0] shadow_routing;
  logic [3:0][5:0]   group_shift;
  logic [3:0][15:0]  resolved_group;
  logic [31:0]       schedule_enable;
  logic [31:0][7:0]  schedule_data;
  logic [31:0]       schedule_clk;
  logic [31:0]       routing_enable;
  logic [31:0][15:0] routing_data;
  logic [31:0]       routing_clk;
  logic              active_schedule_clk;
  logic              active_routing_clk;

  logic        commit_pending;
  logic [5:0]  configuration;
  logic        bad_flag;
  logic        truncated_flag;
  logic        pending_flag;
  logic        status_due;
  logic        status_launch_valid;
  logic [12:0] status_launch_word;
  logic        clear_mark;

  logic        frame_next;
  logic        frame_start;
  logic        table_copy;
  logic        commit_copied;
  logic        commit_request;
  logic        table_request;
  logic        commit_accept;
  logic        rejected;
  logic        flag_clear;
  logic        status_launch;

  // Decode the read-side frame start
  // Between the last sample slot of a frame and the first of the next, the slot generator already shows
  // position 0 of the new block.
  assign frame_next = (position == 5'd0) && (block == FRAME_READ_BLOCK);
  assign frame_start = frame_next && sample_slot;

  // Sort completed packets
  // Commits that complete in the same cycle make one pending commit.
  assign commit_request = commit != 4'd0;
  assign table_request = (schedule_write != 4'd0) || (routing_write != 4'd0);
  assign commit_accept = commit_request && !commit_pending;
  assign rejected = commit_pending && (commit_request || table_request);
  assign flag_clear = clear != 4'd0;

  // Find each beam's routing shift
  always_comb begin
    for (int beam = 0; beam < 4; beam++) begin
      group_shift[beam] = {1'b0, entry_second[beam]} - {1'b0, entry_first[beam][9:5]};
      resolved_group[beam] = {entry_first[beam], group_shift[beam]};
    end
  end

  // Write the shadow tables
  // Each entry has its own clock gate, open when some beam writes it and no commit is pending. Beams are
  // taken in order, so the highest beam's entry stands, and the data of a closed entry does not matter.
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      schedule_enable[k] = 1'b0;
      schedule_data[k] = entry_first[0][7:0];
      routing_enable[k] = 1'b0;
      routing_data[k] = resolved_group[0];
      for (int beam = 0; beam < 4; beam++) begin
        if (schedule_write[beam] && (entry_index[beam] == 5'(k))) begin
          schedule_enable[k] = !commit_pending;
          schedule_data[k] = entry_first[beam][7:0];
        end
        if (routing_write[beam] && (entry_index[beam] == 5'(k))) begin
          routing_enable[k] = !commit_pending;
          routing_data[k] = resolved_group[beam];
        end
      end
    end
  end

  for (genvar k = 0; k < 32; k++) begin : gen_shadow
    logic [7:0]  schedule_entry;
    logic [15:0] routing_entry;

    clock_gate u_schedule_gate (
      .clk      (clk),
      .enable   (schedule_enable[k] || !reset_n),
      .scan_en  (scan_en),
      .gated_clk(schedule_clk[k])
    );

    clock_gate u_routing_gate (
      .clk      (clk),
      .enable   (routing_enable[k] || !reset_n),
      .scan_en  (scan_en),
      .gated_clk(routing_clk[k])
    );

    always_ff @(posedge schedule_clk[k] or negedge reset_n) begin
      if (!reset_n) begin
        schedule_entry <= RESET_ENTRY;
      end else begin
        schedule_entry <= schedule_data[k];
      end
    end

    always_ff @(posedge routing_clk[k] or negedge reset_n) begin
      if (!reset_n) begin
        routing_entry <= (k % 8 == 0) ? RESET_FIRST_GROUP : RESET_OTHER_GROUP;
      end else begin
        routing_entry <= routing_data[k];
      end
    end

    assign shadow_schedule[k] = schedule_entry;
    assign shadow_routing[k] = routing_entry;
  end

  // Copy the shadow tables in the control slots before the frame start
  // The read side looks up each position in its sample slot, so the copy must land by the end of the cycle
  // before the frame start. A commit that becomes pending only in the frame start cycle is not copied and
  // waits for the next frame. Repeated copies are harmless because a pending commit freezes the shadow
  // tables.
  assign table_copy = commit_pending && frame_next && !sample_slot;

  // Open every table gate during reset
  // A gated register otherwise sees no clock edge while reset is held, and a simulator that starts all
  // registers at zero never applies the reset values.
  clock_gate u_active_schedule_gate (
    .clk      (clk),
    .enable   (table_copy || !reset_n),
    .scan_en  (scan_en),
    .gated_clk(active_schedule_clk)
  );

  clock_gate u_active_routing_gate (
    .clk      (clk),
    .enable   (table_copy || !reset_n),
    .scan_en  (scan_en),
    .gated_clk(active_routing_clk)
  );

  always_ff @(posedge active_schedule_clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int k = 0; k < 32; k++) begin
        active_schedule[k] <= RESET_ENTRY;
      end
    end else begin
      active_schedule <= shadow_schedule;
    end
  end

  always_ff @(posedge active_routing_clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int k = 0; k < 32; k++) begin
        active_routing[k] <= (k % 8 == 0) ? RESET_FIRST_GROUP : RESET_OTHER_GROUP;
      end
    end else begin
      active_routing <= shadow_routing;
    end
  end

  // Track the pending commit and the configuration number
  // The cycle before a frame start is always a control slot with frame_next set, so a commit is copied
  // there exactly when it was pending in that cycle.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      commit_copied <= 1'b0;
    end else begin
      commit_copied <= table_copy;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      commit_pending <= 1'b0;
      configuration <= 6'd0;
    end else if (commit_copied && frame_start) begin
      commit_pending <= 1'b0;
      configuration <= configuration + 6'd1;
    end else if (commit_accept) begin
      commit_pending <= 1'b1;
    end
  end

  // Keep the sticky flags until reset or a clear packet
  // A flag set by a packet that completes in the clear's own cycle, on any beam, stands.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bad_flag <= 1'b0;
      truncated_flag <= 1'b0;
      pending_flag <= 1'b0;
    end else begin
      bad_flag <= (bad_flag && !flag_clear) || (bad_packet != 4'd0);
      truncated_flag <= (truncated_flag && !flag_clear) || (truncated != 4'd0);
      pending_flag <= (pending_flag && !flag_clear) || rejected;
    end
  end

  // Mark the first status word launched after a clear
  // A clear that completes in a launch cycle marks the next word, as that word still shows the old flags.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clear_mark <= 1'b0;
    end else begin
      clear_mark <= flag_clear || (clear_mark && !status_launch);
    end
  end

  // Launch the status word in the first control slot after each frame start
  assign status_launch = status_due && !sample_slot;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_due <= 1'b0;
    end else if (frame_start) begin
      status_due <= 1'b1;
    end else if (status_launch) begin
      status_due <= 1'b0;
    end
  end

  // Delay the status word as far as the crossbar stage
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_launch_valid <= 1'b0;
      status_launch_word <= 13'd0;
      status_valid <= 1'b0;
      status_word <= 13'd0;
    end else begin
      status_launch_valid <= status_launch;
      status_launch_word <= {clear_mark, 3'd0, pending_flag, truncated_flag, bad_flag, configuration};
      status_valid <= status_launch_valid;
      status_word <= status_launch_word;
    end
  end

endmodule
