// Synthesis window

module synthesis_window #(
  parameter int MULTIPLIERS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        result_valid,
  input  logic [3:0]  result_band,
  input  logic [1:0]  result_real_low,
  input  logic [1:0]  result_imag_low,
  output logic        state_read,
  output logic [7:0]  state_read_address,
  input  logic [31:0] state_read_data,
  output logic [11:0] egress_data
);

  logic        sample_slot;
  logic        unused_control_slot;
  logic [4:0]  position;
  logic [2:0]  block;
  logic        unused_page;

  logic [3:0]  sent_blocks;
  logic [2:0]  current_block;
  logic [2:0]  current_ring;
  logic [3:0]  result_count;
  logic [2:0]  result_ring;
  logic        low_write;
  logic [2:0]  low_ring;
  logic [3:0]  low_band;
  logic [1:0]  low_real;
  logic [1:0]  low_imag;
  logic [63:0] low_bits [5];
  logic [63:0] low_next;
  logic [4:0]  low_clock;

  logic        read_start;
  logic        reading;
  logic [2:0]  read_step;
  logic [2:0]  pair_step;
  logic        pair_bank;
  logic [2:0]  step_now;
  logic [2:0]  read_index;
  logic [2:0]  read_age;

  logic [2:0]  pair_ring;
  logic [2:0]  window_ring;
  logic [2:0]  read_ring;
  logic [2:0]  value_step [2];
  logic [2:0]  value_index [2];
  logic        value_live [2];
  logic        value_bank [2];
  logic [2:0]  value_ring [2];

  logic signed [17:0] value;
  logic signed [15:0] first_weight;
  logic signed [15:0] second_weight;
  logic               first_negative;
  logic               second_negative;
  logic signed [17:0] factor;
  logic signed [15:0] first_factor_weight;
  logic signed [15:0] second_factor_weight;
  logic signed [33:0] first_product_raw;
  logic signed [33:0] second_product_raw;
  logic signed [33:0] first_product;
  logic signed [33:0] second_product;
  logic [2:0]         product_step [3];
  logic               product_live [3];
  logic               product_bank [3];
  logic               product_first_negative [3];
  logic               product_second_negative [3];
  logic [2:0]         product_index [3];
  logic signed [35:0] first_even_sum;
  logic signed [35:0] first_odd_sum;
  logic signed [35:0] second_even_sum;
  logic signed [35:0] second_odd_sum;
  logic signed [35:0] first_next;
  logic signed [35:0] second_next;
  logic [20:0]        first_even_final;
  logic [20:0]        second_even_final;
  logic [20:0]        first_odd_final;
  logic [20:0]        second_odd_final;
  logic               final_write;
  logic               final_bank;
  logic [2:0]         final_index;

  logic [7:0]  bank_enable [2];
  logic [7:0]  bank_clock [2];
  logic [23:0] low_half_word [2][8];
  logic [23:0] high_half_word [2][8];
  logic [23:0] upper_word;
  logic [23:0] lower_word;
  logic [4:0]  next_position;
  logic        next_bank;
  logic [23:0] next_pair;

  // Window table
  // hq[t] = round(32768 (1/(2 sqrt 2) - cos((t + 0.5) pi/64)/2)), symmetric about t = 63.5.
  function automatic logic signed [15:0] window(input logic [6:0] t);
    logic [5:0] half;
    half = t[6] ? ~t[5:0] : t[5:0];
    case (half)
      6'd0: window = -16'sd4794;
      6'd1: window = -16'sd4754;
      6'd2: window = -16'sd4676;
      6'd3: window = -16'sd4558;
      6'd4: window = -16'sd4401;
      6'd5: window = -16'sd4205;
      6'd6: window = -16'sd3972;
      6'd7: window = -16'sd3701;
      6'd8: window = -16'sd3393;
      6'd9: window = -16'sd3049;
      6'd10: window = -16'sd2670;
      6'd11: window = -16'sd2257;
      6'd12: window = -16'sd1810;
      6'd13: window = -16'sd1331;
      6'd14: window = -16'sd821;
      6'd15: window = -16'sd281;
      6'd16: window = 16'sd288;
      6'd17: window = 16'sd884;
      6'd18: window = 16'sd1505;
      6'd19: window = 16'sd2151;
      6'd20: window = 16'sd2820;
      6'd21: window = 16'sd3510;
      6'd22: window = 16'sd4219;
      6'd23: window = 16'sd4946;
      6'd24: window = 16'sd5689;
      6'd25: window = 16'sd6446;
      6'd26: window = 16'sd7215;
      6'd27: window = 16'sd7995;
      6'd28: window = 16'sd8784;
      6'd29: window = 16'sd9580;
      6'd30: window = 16'sd10380;
      6'd31: window = 16'sd11183;
      6'd32: window = 16'sd11987;
      6'd33: window = 16'sd12791;
      6'd34: window = 16'sd13591;
      6'd35: window = 16'sd14386;
      6'd36: window = 16'sd15175;
      6'd37: window = 16'sd15955;
      6'd38: window = 16'sd16725;
      6'd39: window = 16'sd17482;
      6'd40: window = 16'sd18225;
      6'd41: window = 16'sd18952;
      6'd42: window = 16'sd19661;
      6'd43: window = 16'sd20351;
      6'd44: window = 16'sd21019;
      6'd45: window = 16'sd21665;
      6'd46: window = 16'sd22287;
      6'd47: window = 16'sd22883;
      6'd48: window = 16'sd23451;
      6'd49: window = 16'sd23991;
      6'd50: window = 16'sd24502;
      6'd51: window = 16'sd24981;
      6'd52: window = 16'sd25427;
      6'd53: window = 16'sd25841;
      6'd54: window = 16'sd26220;
      6'd55: window = 16'sd26564;
      6'd56: window = 16'sd26871;
      6'd57: window = 16'sd27142;
      6'd58: window = 16'sd27376;
      6'd59: window = 16'sd27571;
      6'd60: window = 16'sd27728;
      6'd61: window = 16'sd27846;
      6'd62: window = 16'sd27925;
      default: window = 16'sd27964;
    endcase
  endfunction

  function automatic logic [63:0] ring_bank(input logic [63:0] banks [5], input logic [2:0] ring);
    case (ring)
      3'd0: ring_bank = banks[0];
      3'd1: ring_bank = banks[1];
      3'd2: ring_bank = banks[2];
      3'd3: ring_bank = banks[3];
      default: ring_bank = banks[4];
    endcase
  endfunction

  function automatic logic [2:0] ring_step(input logic [2:0] ring, input logic [2:0] steps);
    logic [3:0] sum;
    sum = {1'b0, ring} + {1'b0, steps};
    ring_step = sum >= 4'd5 ? 3'(sum - 4'd5) : sum[2:0];
  endfunction

  // Block age of each read role against the window's block W
  // Role 0 reads u_b = u_W-11 (word i), role 1 u_b+2 = u_W-9 (word i), role 2 u_b+3 = u_W-8 (word 15-i) and
  // role 3 u_b+1 = u_W-10 (word 15-i). The age is W-8 minus the block.
  function automatic logic [2:0] role_age(input logic [1:0] role);
    case (role)
      2'd0: role_age = 3'd3;
      2'd1: role_age = 3'd1;
      2'd2: role_age = 3'd0;
      default: role_age = 3'd2;
    endcase
  endfunction

  function automatic logic [11:0] saturate(input logic signed [20:0] shifted);
    if (shifted > 21'sd2047) begin
      saturate = 12'h7ff;
    end else if (shifted < -21'sd2048) begin
      saturate = 12'h800;
    end else begin
      saturate = shifted[11:0];
    end
  endfunction

  // Track slot timebase
  slot_generator #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_slot_generator (
    .clk         (clk),
    .rst_n       (rst_n),
    .sample_slot (sample_slot),
    .control_slot(unused_control_slot),
    .position    (position),
    .block       (block),
    .page        (unused_page)
  );

  // Track the block
  // From the cycle after block W starts, current_block is W mod 8 and current_ring W mod 5.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_block <= 3'd0;
      current_ring <= 3'd4;
    end else if (sample_slot && position == 5'd0) begin
      current_block <= block;
      current_ring <= ring_step(current_ring, 3'd1);
    end
  end

  // Register core results for the low-bit ring
  // The SRAM holds u[17:2] in pairs and the two low bits of u stay here, five blocks deep. Results of the
  // transform in block W are u_W-7, which goes to ring bank (W + 3) mod 5.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_count <= 4'd0;
      result_ring <= 3'd0;
      low_write <= 1'b0;
      low_ring <= 3'd0;
      low_band <= 4'd0;
      low_real <= 2'd0;
      low_imag <= 2'd0;
    end else begin
      low_write <= result_valid;
      if (result_valid) begin
        result_count <= result_count + 4'd1;
        if (result_count == 4'd0) begin
          result_ring <= ring_step(current_ring, 3'd3);
          low_ring <= ring_step(current_ring, 3'd3);
        end else begin
          low_ring <= result_ring;
        end
        low_band <= result_band;
        low_real <= result_real_low;
        low_imag <= result_imag_low;
      end
    end
  end

  // Insert u[2k] and u[31-2k]; the low bits of -x follow from those of x alone
  always_comb begin
    low_next = ring_bank(low_bits, low_ring);
    for (int band = 0; band < 16; band++) begin
      if (low_band == 4'(band)) begin
        low_next[4 * band +: 2] = low_real;
      end
      if (~low_band == 4'(band)) begin
        low_next[4 * band + 2 +: 2] = {low_imag[1] ^ low_imag[0], low_imag[0]};
      end
    end
  end

  // Keep the low bits in gated rings
  // Every gate of the window is open during reset, because a simulator that starts registers at zero or at
  // random gives a shut gate's registers no event that applies the reset.
  for (genvar bank = 0; bank < 5; bank++) begin : g_ring
    logic [63:0] bits;

    clock_gate u_gate (
      .clk      (clk),
      .enable   ((low_write && low_ring == 3'(bank)) || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(low_clock[bank])
    );

    always_ff @(posedge low_clock[bank] or negedge rst_n) begin
      if (!rst_n) begin
        bits <= 64'd0;
      end else begin
        bits <= low_next;
      end
    end

    assign low_bits[bank] = bits;
  end

  // Read four state words per pair, one every other cycle from every fourth slot
  // Pairs go from i = 7 down to 0, so output words 0 and 15 come first.
  assign read_start = sample_slot && position[1:0] == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_step <= 3'd0;
      pair_step <= 3'd0;
      pair_bank <= 1'b0;
      pair_ring <= 3'd0;
    end else if (read_start) begin
      reading <= 1'b1;
      read_step <= 3'd1;
      pair_step <= position[4:2];
      pair_bank <= position == 5'd0 ? block[0] : current_block[0];
      pair_ring <= window_ring;
    end else if (reading) begin
      read_step <= read_step + 3'd1;
      reading <= read_step != 3'd7;
    end
  end

  // Ring bank of the reads
  // In the first cycle of block W the counter still holds W-1, so the first pair takes it one step on. Reads
  // carry their bank down the pipeline because the last values of a block are formed in the next one.
  assign window_ring = position == 5'd0 ? ring_step(current_ring, 3'd1) : current_ring;

  always_comb begin
    logic [2:0] pair;
    logic [2:0] window_block;
    logic [3:0] word;
    logic [2:0] ring_now;
    step_now = read_start ? 3'd0 : read_step;
    pair = read_start ? position[4:2] : pair_step;
    read_index = 3'd7 - pair;
    read_age = role_age(step_now[2:1]);
    window_block = (read_start && position == 5'd0) ? block : current_block;
    word = step_now[2] ? {1'b1, ~read_index} : {1'b0, read_index};
    state_read = (read_start || reading) && !step_now[0];
    state_read_address = {1'b0, window_block - read_age, word};
    ring_now = read_start ? window_ring : pair_ring;
    // Bank of u_W-8-age is (W + 2 - age) mod 5
    read_ring = ring_step(ring_now, read_age == 3'd3 ? 3'd4 : 3'd2 - read_age);
  end

  // Follow reads to the multipliers
  // A word is in the read register for the two cycles after its read and gives r = 2i, then r = 2i+1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 2; stage++) begin
        value_step[stage] <= 3'd0;
        value_index[stage] <= 3'd0;
        value_live[stage] <= 1'b0;
        value_bank[stage] <= 1'b0;
        value_ring[stage] <= 3'd0;
      end
    end else begin
      value_step[0] <= step_now;
      value_index[0] <= read_index;
      value_live[0] <= read_start || reading;
      value_bank[0] <= read_start ? (position == 5'd0 ? block[0] : current_block[0]) : pair_bank;
      value_step[1] <= value_step[0];
      value_index[1] <= value_index[0];
      value_live[1] <= value_live[0];
      value_bank[1] <= value_bank[0];
      value_ring[0] <= read_ring;
      value_ring[1] <= value_ring[0];
    end
  end

  // Form u and the weights
  // Words i hold u[2i], u[2i+1]; words 15-i hold u[30-2i], u[31-2i], whose r = 2i value is the upper half.
  always_comb begin
    logic [1:0]  role;
    logic        odd;
    logic        upper_half;
    logic [15:0] high_bits;
    logic [4:0]  r;
    logic [4:0]  band;
    logic [6:0]  base;
    role = value_step[1][2:1];
    odd = value_step[1][0];
    r = {1'b0, value_index[1], odd};
    upper_half = role[1] ? !odd : odd;
    high_bits = upper_half ? state_read_data[31:16] : state_read_data[15:0];
    band = role[1] ? 5'd31 - r : r;
    value = $signed({high_bits, ring_bank(low_bits, value_ring[1])[{band, 1'b0} +: 2]});
    case (role)
      2'd0: base = 7'd96;
      2'd1: base = 7'd32;
      2'd2: base = 7'd0;
      default: base = 7'd64;
    endcase
    first_weight = window(base + 7'd15 - {2'd0, r});
    second_weight = window(base + 7'd16 + {2'd0, r});
    // Signs for y[p0]: b +, b+2 -, b+3 +, b+1 -; for y[p1]: b +, b+2 -, b+3 -, b+1 +
    first_negative = role[0];
    second_negative = role == 2'd1 || role == 2'd2;
  end

  // Multiply in two stages after a register for the factor and weights
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor <= 18'sd0;
      first_factor_weight <= 16'sd0;
      second_factor_weight <= 16'sd0;
      first_product_raw <= 34'sd0;
      second_product_raw <= 34'sd0;
      first_product <= 34'sd0;
      second_product <= 34'sd0;
      for (int stage = 0; stage < 3; stage++) begin
        product_step[stage] <= 3'd0;
        product_live[stage] <= 1'b0;
        product_bank[stage] <= 1'b0;
        product_first_negative[stage] <= 1'b0;
        product_second_negative[stage] <= 1'b0;
        product_index[stage] <= 3'd0;
      end
    end else begin
      factor <= value;
      first_factor_weight <= first_weight;
      second_factor_weight <= second_weight;
      first_product_raw <= factor * first_factor_weight;
      second_product_raw <= factor * second_factor_weight;
      first_product <= first_product_raw;
      second_product <= second_product_raw;
      product_step[0] <= value_step[1];
      product_live[0] <= value_live[1];
      product_bank[0] <= value_bank[1];
      product_first_negative[0] <= first_negative;
      product_second_negative[0] <= second_negative;
      product_index[0] <= value_index[1];
      for (int stage = 1; stage < 3; stage++) begin
        product_step[stage] <= product_step[stage - 1];
        product_live[stage] <= product_live[stage - 1];
        product_bank[stage] <= product_bank[stage - 1];
        product_first_negative[stage] <= product_first_negative[stage - 1];
        product_second_negative[stage] <= product_second_negative[stage - 1];
        product_index[stage] <= product_index[stage - 1];
      end
    end
  end

  // Accumulate four products per output sample
  // Values alternate between r = 2i and r = 2i+1, so each multiplier feeds two sums in turn. The first product
  // of each sum adds the rounding constant for the shift of 15.
  always_comb begin
    logic               odd;
    logic               first_of_sum;
    logic signed [35:0] first_base;
    logic signed [35:0] second_base;
    odd = product_step[2][0];
    first_of_sum = product_step[2][2:1] == 2'd0;
    first_base = first_of_sum ? 36'sd16384 : (odd ? first_odd_sum : first_even_sum);
    second_base = first_of_sum ? 36'sd16384 : (odd ? second_odd_sum : second_even_sum);
    first_next = first_base + (product_first_negative[2] ? -36'(first_product) : 36'(first_product));
    second_next = second_base + (product_second_negative[2] ? -36'(second_product) : 36'(second_product));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_even_sum <= 36'sd0;
      first_odd_sum <= 36'sd0;
      second_even_sum <= 36'sd0;
      second_odd_sum <= 36'sd0;
    end else if (product_live[2]) begin
      if (product_step[2][0]) begin
        first_odd_sum <= first_next;
        second_odd_sum <= second_next;
      end else begin
        first_even_sum <= first_next;
        second_even_sum <= second_next;
      end
    end
  end

  // Keep the finished sums, shifted by 15, for one cycle of saturation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_even_final <= 21'd0;
      second_even_final <= 21'd0;
      first_odd_final <= 21'd0;
      second_odd_final <= 21'd0;
      final_write <= 1'b0;
      final_bank <= 1'b0;
      final_index <= 3'd0;
    end else begin
      if (product_live[2] && product_step[2] == 3'd6) begin
        first_even_final <= first_next[35:15];
        second_even_final <= second_next[35:15];
      end
      if (product_live[2] && product_step[2] == 3'd7) begin
        first_odd_final <= first_next[35:15];
        second_odd_final <= second_next[35:15];
      end
      final_write <= product_live[2] && product_step[2] == 3'd7;
      final_bank <= product_bank[2];
      final_index <= product_index[2];
    end
  end

  // Write output words 7-i and 8+i
  // Word 7-i is {y[15-2i], y[14-2i]} and word 8+i is {y[17+2i], y[16+2i]}, the even sample in the low half.
  // The bank is the parity of the block in which the pair started.
  assign upper_word = {saturate(first_even_final), saturate(first_odd_final)};
  assign lower_word = {saturate(second_odd_final), saturate(second_even_final)};

  always_comb begin
    for (int pair = 0; pair < 8; pair++) begin
      bank_enable[0][pair] = final_write && final_index == 3'(pair) && !final_bank;
      bank_enable[1][pair] = final_write && final_index == 3'(pair) && final_bank;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar pair = 0; pair < 8; pair++) begin : g_pair
      logic [23:0] upper_value;
      logic [23:0] lower_value;

      clock_gate u_gate (
        .clk      (clk),
        .enable   (bank_enable[bank][pair] || !rst_n),
        .scan_en  (scan_en),
        .gated_clk(bank_clock[bank][pair])
      );

      always_ff @(posedge bank_clock[bank][pair] or negedge rst_n) begin
        if (!rst_n) begin
          upper_value <= 24'd0;
          lower_value <= 24'd0;
        end else begin
          upper_value <= upper_word;
          lower_value <= lower_word;
        end
      end

      assign low_half_word[bank][pair] = upper_value;
      assign high_half_word[bank][pair] = lower_value;
    end
  end

  // Count blocks up to the first output block
  // Block B sends output block B-12, so blocks 0 to 11 send zeros: their output blocks lie before reset. Only
  // those blocks can see state from before reset, so the state itself is not masked. The register is loaded
  // for the next slot, which at position 31 lies in the next block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_blocks <= 4'd0;
    end else if (sample_slot && position == 5'd31 && sent_blocks != 4'd12) begin
      sent_blocks <= sent_blocks + 4'd1;
    end
  end

  // Present the sample of the next slot
  // Block B sends the words that the window of block B-1 wrote, in bank (B-1) mod 2.
  always_comb begin
    next_position = position + 5'd1;
    next_bank = (position == 5'd31) ? block[0] : !block[0];
    next_pair = next_position[4] ? high_half_word[next_bank][next_position[3:1]]
                                 : low_half_word[next_bank][~next_position[3:1]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egress_data <= 12'd0;
    end else if (sample_slot && (position == 5'd31 ? sent_blocks < 4'd11 : sent_blocks != 4'd12)) begin
      egress_data <= 12'd0;
    end else if (sample_slot) begin
      egress_data <= next_position[0] ? next_pair[23:12] : next_pair[11:0];
    end
  end

endmodule
