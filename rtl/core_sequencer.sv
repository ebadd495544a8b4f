// Core sequencer

module core_sequencer #(
  parameter int MULTIPLIERS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        block_start,
  input  logic        history_write,
  input  logic [7:0]  history_write_address,
  input  logic [23:0] history_write_data,
  input  logic        history_read,
  input  logic [7:0]  history_read_address,
  output logic [23:0] history_read_data,
  input  logic        state_read,
  input  logic [7:0]  state_read_address,
  output logic [31:0] state_read_data,
  input  logic        input_read,
  input  logic [3:0]  input_word,
  output logic [31:0] input_data,
  input  logic        analysis_valid,
  input  logic [3:0]  analysis_band,
  input  logic [17:0] analysis_real,
  input  logic [17:0] analysis_imag,
  input  logic        synthesis_valid,
  input  logic [3:0]  synthesis_band,
  input  logic [17:2] synthesis_real,
  input  logic [17:0] synthesis_imag,
  output logic [15:0] tx_data,
  output logic        tx_frame,
  input  logic        rx_strobe,
  input  logic        rx_frame,
  input  logic [15:0] rx_data,
  output logic        analysis_a_enable,
  output logic        analysis_a_write,
  output logic [7:0]  analysis_a_address,
  output logic [31:0] analysis_a_write_data,
  output logic [31:0] analysis_a_write_mask,
  input  logic [31:0] analysis_a_read_data,
  output logic        analysis_b_enable,
  output logic        analysis_b_write,
  output logic [7:0]  analysis_b_address,
  output logic [31:0] analysis_b_write_data,
  output logic [31:0] analysis_b_write_mask,
  input  logic [23:0] analysis_b_read_data,
  output logic        synthesis_a_enable,
  output logic        synthesis_a_write,
  output logic [7:0]  synthesis_a_address,
  output logic [31:0] synthesis_a_write_data,
  output logic [31:0] synthesis_a_write_mask,
  input  logic [31:0] synthesis_a_read_data,
  output logic        synthesis_b_enable,
  output logic        synthesis_b_write,
  output logic [7:0]  synthesis_b_address,
  output logic [31:0] synthesis_b_write_data,
  output logic [31:0] synthesis_b_write_mask,
  input  logic [31:0] synthesis_b_read_data
);

  // SRAM A holds the input history at 0x00-0x7f ({block[2:0], word}) and the sub-band reorder buffer at
  // 0x80-0x9f ({bank, word}). SRAM B holds u[17:2] at 0x00-0x7f ({block[2:0], word}) and the synthesis input
  // at 0x80-0xbf ({block[1:0], word}).
  localparam logic [2:0] REORDER_BASE = 3'b100;
  localparam logic [1:0] INPUT_BASE = 2'b10;
  localparam logic [2:0] FRAME_SEND_BLOCK = 3'd3;
  localparam logic [2:0] FRAME_RECEIVE_BLOCK = 3'd5;

  typedef enum logic [1:0] {
    PAIR_EMPTY,
    PAIR_HALF,
    PAIR_READY
  } pair_state_t;

  logic        sample_slot;
  logic        control_slot;
  logic [4:0]  position;
  logic [2:0]  block;
  logic        unused_page;

  logic [1:0]  blocks_seen;

  logic        reorder_read;
  logic        reorder_capture;
  logic [31:0] reorder_word;
  logic        reorder_write;
  logic [7:0]  reorder_write_address;
  logic [31:0] reorder_write_data;

  logic        analysis_low;
  logic [2:0]  analysis_pair;
  logic [15:0] analysis_even;
  logic [15:0] analysis_odd;
  logic [3:0]  analysis_count;
  logic        analysis_bank;
  pair_state_t analysis_state [8];
  logic [15:0] analysis_upper [8];
  logic [15:0] analysis_lower [8];
  logic [7:0]  analysis_low_first;
  logic        analysis_staged;
  logic [3:0]  analysis_staged_word;
  logic        analysis_staged_bank;
  logic [31:0] analysis_staged_data;
  logic        analysis_drain;
  logic [2:0]  analysis_drain_pair;
  logic        analysis_ready_any;

  logic        synthesis_low;
  logic [2:0]  synthesis_pair;
  logic [15:0] synthesis_even;
  logic [15:0] synthesis_odd;
  logic [3:0]  synthesis_count;
  logic [2:0]  synthesis_block;
  pair_state_t synthesis_state [8];
  logic [15:0] synthesis_upper [8];
  logic [15:0] synthesis_lower [8];
  logic [7:0]  synthesis_low_first;
  logic        synthesis_staged;
  logic [3:0]  synthesis_staged_word;
  logic [2:0]  synthesis_staged_block;
  logic [31:0] synthesis_staged_data;
  logic        synthesis_drain;
  logic [2:0]  synthesis_drain_pair;
  logic        synthesis_ready_any;

  logic [4:0]  rx_slot_delay;
  logic [4:0]  rx_position;
  logic [2:0]  rx_block;
  logic [15:0] rx_even;
  logic        rx_pending;
  logic [7:0]  rx_address;
  logic [31:0] rx_pair;
  logic        rx_write;

  logic        state_capture;
  logic        input_capture;

  function automatic logic [15:0] saturate(input logic [17:0] value);
    logic signed [17:0] signed_value;
    signed_value = $signed(value);
    if (signed_value > 18'sd32767) begin
      saturate = 16'h7fff;
    end else if (signed_value < -18'sd32767) begin
      saturate = 16'h8001;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // Track slot timebase
  slot_generator #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_slot_generator (
    .clk         (clk),
    .rst_n       (rst_n),
    .sample_slot (sample_slot),
    .control_slot(control_slot),
    .position    (position),
    .block       (block),
    .page        (unused_page)
  );

  // Start the core on the first slot of each block
  assign block_start = sample_slot && position == 5'd0;

  // Count blocks since reset, up to two
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_seen <= 2'd0;
    end else if (block_start && blocks_seen != 2'd2) begin
      blocks_seen <= blocks_seen + 2'd1;
    end
  end

  // Plan SRAM A port A by slot
  // Even sample slots read the reorder word of the next two slots, odd ones write an input pair, and control
  // slots write reorder words.
  assign reorder_read = sample_slot && !position[0];
  assign reorder_write = control_slot && (analysis_staged || analysis_ready_any);

  always_comb begin
    logic [3:0] target;
    logic       bank;
    target = position[4:1] + 4'd1;
    // Words for block B+1 are in bank B mod 2, written by the transform of block B.
    bank = (position == 5'd30) ? block[0] : !block[0];
    analysis_a_enable = reorder_read || history_write || reorder_write;
    analysis_a_write = !reorder_read;
    analysis_a_write_mask = 32'hffff_ffff;
    if (reorder_read) begin
      analysis_a_address = {REORDER_BASE, bank, target};
      analysis_a_write_data = 32'd0;
    end else if (history_write) begin
      analysis_a_address = history_write_address;
      analysis_a_write_data = {8'd0, history_write_data};
    end else begin
      analysis_a_address = reorder_write_address;
      analysis_a_write_data = reorder_write_data;
    end
  end

  // Forward history reads to SRAM A port B
  assign analysis_b_enable = history_read;
  assign analysis_b_write = 1'b0;
  assign analysis_b_address = history_read_address;
  assign analysis_b_write_data = 32'd0;
  assign analysis_b_write_mask = 32'd0;

  // Register read data at the macros
  // Reorder and state words are held by gated registers until the next read of their port. Their gates are
  // open during reset, because a simulator that starts registers at zero or at random gives a shut gate's
  // registers no event that applies the reset. Input words load only in the cycle after a read of port B,
  // because the core takes each word as it arrives and never later. History words load in every cycle, because
  // the window reads SRAM A's port B in every cycle at eight multipliers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reorder_capture <= 1'b0;
      state_capture <= 1'b0;
      input_capture <= 1'b0;
      history_read_data <= 24'd0;
      input_data <= 32'd0;
    end else begin
      reorder_capture <= reorder_read;
      state_capture <= state_read;
      input_capture <= input_read;
      history_read_data <= analysis_b_read_data;
      if (input_capture) begin
        input_data <= synthesis_b_read_data;
      end
    end
  end

  // Shadow checks run in the project's own benches, which define SHADOW_CHECKS
  // From a random start the first cycle's $past holds no history, so the sign-off benches leave them out.
  // Check the input word in the cycle that the core reads it, two cycles after its request
  // The core requests no word before its first block after a reset, which clears blocks_seen, so a reset pulse
  // between two edges stays out of the comparison.
`ifdef SHADOW_CHECKS
  input_word_current: assert property (
    @(posedge clk) disable iff (scan_en || rst_n !== 1'b1)
    $past(scan_en, 1) || $past(scan_en, 2) || blocks_seen === 2'd0 || $past(input_read, 2) !== 1'b1
    || input_data === $past(synthesis_b_read_data)
  );
`endif

  logic reorder_clock;
  logic state_clock;

  clock_gate u_reorder_gate (
    .clk      (clk),
    .enable   (reorder_capture || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(reorder_clock)
  );

  clock_gate u_state_gate (
    .clk      (clk),
    .enable   (state_capture || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(state_clock)
  );

  always_ff @(posedge reorder_clock or negedge rst_n) begin
    if (!rst_n) begin
      reorder_word <= 32'd0;
    end else begin
      reorder_word <= analysis_a_read_data;
    end
  end

  always_ff @(posedge state_clock or negedge rst_n) begin
    if (!rst_n) begin
      state_read_data <= 32'd0;
    end else begin
      state_read_data <= synthesis_a_read_data;
    end
  end

  // Send sub-band samples
  // The register is loaded in each sample slot for the next one. Block 0 sends zeros, because its words would
  // come from a transform before reset. Frames count sub-band blocks, and sub-band block m goes out in slot
  // block m + 3, so the frame flag marks position 0 of slot blocks 3, 11, 19 and so on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data <= 16'd0;
      tx_frame <= 1'b0;
    end else if (sample_slot) begin
      if (blocks_seen != 2'd2 && position != 5'd31) begin
        tx_data <= 16'd0;
      end else begin
        tx_data <= position[0] ? reorder_word[15:0] : reorder_word[31:16];
      end
      tx_frame <= position == 5'd31 && block == FRAME_SEND_BLOCK - 3'd1;
    end
  end

  // Pair post-twiddle results into reorder words
  // Result k gives D[2k] and D[31-2k]; results k and 15-k complete words j and 15-j (j = min(k, 15-k)), where
  // word w is {D[2w+1], D[2w]}. Word j is read first, so it is staged at once; word 15-j waits in the pair's
  // slot for a free control slot.
  always_comb begin
    analysis_ready_any = 1'b0;
    analysis_drain_pair = 3'd0;
    for (int pair = 0; pair < 8; pair++) begin
      if (analysis_state[pair] == PAIR_READY) begin
        analysis_ready_any = 1'b1;
        analysis_drain_pair = 3'(pair);
      end
    end
    analysis_drain = reorder_write && !analysis_staged;
    if (analysis_staged) begin
      reorder_write_address = {REORDER_BASE, analysis_staged_bank, analysis_staged_word};
      reorder_write_data = analysis_staged_data;
    end else begin
      reorder_write_address = {REORDER_BASE, analysis_bank, ~{1'b0, analysis_drain_pair}};
      reorder_write_data = {analysis_lower[analysis_drain_pair], analysis_upper[analysis_drain_pair]};
    end
  end

  assign analysis_low = !analysis_band[3];
  assign analysis_pair = analysis_low ? analysis_band[2:0] : ~analysis_band[2:0];
  assign analysis_even = saturate(analysis_real);
  assign analysis_odd = saturate(-analysis_imag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      analysis_count <= 4'd0;
      analysis_bank <= 1'b0;
      analysis_staged <= 1'b0;
      analysis_staged_word <= 4'd0;
      analysis_staged_bank <= 1'b0;
      analysis_staged_data <= 32'd0;
      analysis_low_first <= 8'd0;
      for (int index = 0; index < 8; index++) begin
        analysis_state[index] <= PAIR_EMPTY;
        analysis_upper[index] <= 16'd0;
        analysis_lower[index] <= 16'd0;
      end
    end else begin
      if (reorder_write && analysis_staged) begin
        analysis_staged <= 1'b0;
      end
      if (analysis_drain) begin
        analysis_state[analysis_drain_pair] <= PAIR_EMPTY;
      end
      if (analysis_valid) begin
        analysis_count <= analysis_count + 4'd1;
        if (analysis_count == 4'd0) begin
          analysis_bank <= block[0];
        end
        if (analysis_state[analysis_pair] == PAIR_EMPTY) begin
          // Upper keeps the half of word j, lower the half of word 15-j
          analysis_state[analysis_pair] <= PAIR_HALF;
          analysis_low_first[analysis_pair] <= analysis_low;
          analysis_upper[analysis_pair] <= analysis_low ? analysis_even : analysis_odd;
          analysis_lower[analysis_pair] <= analysis_low ? analysis_odd : analysis_even;
        end else begin
          analysis_state[analysis_pair] <= PAIR_READY;
          analysis_staged <= 1'b1;
          analysis_staged_word <= {1'b0, analysis_pair};
          analysis_staged_bank <= analysis_count == 4'd0 ? block[0] : analysis_bank;
          if (analysis_low_first[analysis_pair]) begin
            analysis_staged_data <= {analysis_odd, analysis_upper[analysis_pair]};
            analysis_upper[analysis_pair] <= analysis_even;
          end else begin
            analysis_staged_data <= {analysis_upper[analysis_pair], analysis_even};
            analysis_upper[analysis_pair] <= analysis_lower[analysis_pair];
            analysis_lower[analysis_pair] <= analysis_odd;
          end
        end
      end
    end
  end

  // Pair synthesis results into state words
  // Word w holds u[2w][17:2] and u[2w+1][17:2]. Words 8 to 15 are read by the next block's window, so they are
  // staged first; words 0 to 7 wait in the pair's slot for a free cycle of port B.
  always_comb begin
    synthesis_ready_any = 1'b0;
    synthesis_drain_pair = 3'd0;
    for (int pair = 0; pair < 8; pair++) begin
      if (synthesis_state[pair] == PAIR_READY) begin
        synthesis_ready_any = 1'b1;
        synthesis_drain_pair = 3'(pair);
      end
    end
    synthesis_drain = !input_read && !synthesis_staged && synthesis_ready_any;
  end

  assign synthesis_low = !synthesis_band[3];
  assign synthesis_pair = synthesis_low ? synthesis_band[2:0] : ~synthesis_band[2:0];
  assign synthesis_even = synthesis_real;
  assign synthesis_odd = 16'((~synthesis_imag + 18'd1) >> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synthesis_count <= 4'd0;
      synthesis_block <= 3'd0;
      synthesis_staged <= 1'b0;
      synthesis_staged_word <= 4'd0;
      synthesis_staged_block <= 3'd0;
      synthesis_staged_data <= 32'd0;
      synthesis_low_first <= 8'd0;
      for (int index = 0; index < 8; index++) begin
        synthesis_state[index] <= PAIR_EMPTY;
        synthesis_upper[index] <= 16'd0;
        synthesis_lower[index] <= 16'd0;
      end
    end else begin
      if (!input_read && synthesis_staged) begin
        synthesis_staged <= 1'b0;
      end
      if (synthesis_drain) begin
        synthesis_state[synthesis_drain_pair] <= PAIR_EMPTY;
      end
      if (synthesis_valid) begin
        synthesis_count <= synthesis_count + 4'd1;
        if (synthesis_count == 4'd0) begin
          synthesis_block <= block + 3'd1;
        end
        if (synthesis_state[synthesis_pair] == PAIR_EMPTY) begin
          synthesis_state[synthesis_pair] <= PAIR_HALF;
          synthesis_low_first[synthesis_pair] <= synthesis_low;
          synthesis_upper[synthesis_pair] <= synthesis_low ? synthesis_even : synthesis_odd;
          synthesis_lower[synthesis_pair] <= synthesis_low ? synthesis_odd : synthesis_even;
        end else begin
          synthesis_state[synthesis_pair] <= PAIR_READY;
          synthesis_staged <= 1'b1;
          synthesis_staged_word <= ~{1'b0, synthesis_pair};
          synthesis_staged_block <= synthesis_count == 4'd0 ? block + 3'd1 : synthesis_block;
          if (synthesis_low_first[synthesis_pair]) begin
            synthesis_staged_data <= {synthesis_lower[synthesis_pair], synthesis_even};
            synthesis_lower[synthesis_pair] <= synthesis_upper[synthesis_pair];
            synthesis_upper[synthesis_pair] <= synthesis_odd;
          end else begin
            synthesis_staged_data <= {synthesis_odd, synthesis_lower[synthesis_pair]};
            synthesis_lower[synthesis_pair] <= synthesis_even;
          end
        end
      end
    end
  end

  // Share SRAM B port B between input reads and state writes
  // The core's reads take priority; the transform of block B reads input block B-7 and writes u_B-7. Input
  // blocks from before reset are not masked: they reach only output blocks that the egress holds at zero.
  always_comb begin
    logic [1:0] input_block;
    input_block = block[1:0] + 2'd1;
    synthesis_b_enable = input_read || synthesis_staged || synthesis_drain;
    synthesis_b_write = !input_read;
    synthesis_b_write_mask = 32'hffff_ffff;
    if (input_read) begin
      synthesis_b_address = {INPUT_BASE, input_block, input_word};
      synthesis_b_write_data = 32'd0;
    end else if (synthesis_staged) begin
      synthesis_b_address = {1'b0, synthesis_staged_block, synthesis_staged_word};
      synthesis_b_write_data = synthesis_staged_data;
    end else begin
      synthesis_b_address = {1'b0, synthesis_block, 1'b0, synthesis_drain_pair};
      synthesis_b_write_data = {synthesis_upper[synthesis_drain_pair], synthesis_lower[synthesis_drain_pair]};
    end
  end

  // Collect synthesis input pairs
  // A sample is in the input register five cycles after its slot; a local copy of the slot count tells its
  // block and position.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_slot_delay <= 5'd0;
      rx_position <= 5'd0;
      rx_block <= 3'd0;
      rx_even <= 16'd0;
      rx_pending <= 1'b0;
      rx_address <= 8'd0;
      rx_pair <= 32'd0;
    end else begin
      rx_slot_delay <= {rx_slot_delay[3:0], sample_slot};
      if (rx_write) begin
        rx_pending <= 1'b0;
      end
      if (rx_slot_delay[4]) begin
        rx_position <= rx_position + 5'd1;
        if (rx_position == 5'd31) begin
          rx_block <= rx_block + 3'd1;
        end
        if (!rx_position[0]) begin
          rx_even <= rx_strobe ? rx_data : 16'd0;
        end else begin
          rx_pending <= 1'b1;
          rx_pair <= {rx_strobe ? rx_data : 16'd0, rx_even};
          rx_address <= {INPUT_BASE, rx_block[1:0] + 2'd3, rx_position[4:1]};
        end
      end
    end
  end

  // Share SRAM B port A between state reads and input writes
  assign rx_write = rx_pending && !state_read;
  assign synthesis_a_enable = state_read || rx_write;
  assign synthesis_a_write = !state_read;
  assign synthesis_a_address = state_read ? state_read_address : rx_address;
  assign synthesis_a_write_data = rx_pair;
  assign synthesis_a_write_mask = 32'hffff_ffff;

  // Check the port plans
  // The comparisons are case equalities, so the unknown values before the first reset never match. The checks
  // are off in shift and for two cycles after it, because a scan-inserted neighbour shifts arbitrary words in.
  reorder_staged_drained: assert property (
    @(posedge clk) disable iff (scan_en || rst_n !== 1'b1)
    $past(scan_en, 1) || $past(scan_en, 2) ||
    !(analysis_valid === 1'b1 && analysis_staged === 1'b1 && reorder_write === 1'b0
      && analysis_state[analysis_pair] === PAIR_HALF)
  );

  state_staged_drained: assert property (
    @(posedge clk) disable iff (scan_en || rst_n !== 1'b1)
    $past(scan_en, 1) || $past(scan_en, 2) ||
    !(synthesis_valid === 1'b1 && synthesis_staged === 1'b1 && input_read === 1'b1
      && synthesis_state[synthesis_pair] === PAIR_HALF)
  );

  input_pair_written: assert property (
    @(posedge clk) disable iff (scan_en || rst_n !== 1'b1)
    $past(scan_en, 1) || $past(scan_en, 2) ||
    !(rx_slot_delay[4] === 1'b1 && rx_position[0] === 1'b1 && rx_pending === 1'b1 && rx_write === 1'b0)
  );

  // Check the downstream frame flag against the local slot count
  // Sub-band block m comes back in slot block m + 5, so frames start at position 0 of slot block 5 mod 8.
  downstream_frame_alignment: assert property (
    @(posedge clk) disable iff (scan_en || rst_n !== 1'b1)
    $past(scan_en, 1) || $past(scan_en, 2) ||
    !(rx_slot_delay[4] === 1'b1 && rx_strobe === 1'b1
      && rx_frame !== (rx_position == 5'd0 && rx_block == FRAME_RECEIVE_BLOCK))
  );

endmodule
