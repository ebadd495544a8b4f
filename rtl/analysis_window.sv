// Analysis window

module analysis_window #(
  parameter int MULTIPLIERS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_strobe,
  input  logic [11:0] sample_data,
  output logic        history_write,
  output logic [7:0]  history_write_address,
  output logic [23:0] history_write_data,
  output logic        history_read,
  output logic [7:0]  history_read_address,
  input  logic [23:0] history_read_data,
  output logic        fold_write,
  output logic [2:0]  fold_pair,
  output logic [31:0] fold_low,
  output logic [31:0] fold_high
);

  logic        sample_slot;
  logic        unused_control_slot;
  logic [4:0]  position;
  logic [2:0]  block;
  logic        unused_page;

  logic [11:0] even_sample;
  logic [23:0] pair_data;
  logic [3:0]  pair_word;
  logic [2:0]  pair_block;
  logic [2:0]  sample_block;

  logic [2:0]  blocks_seen;
  logic [2:0]  window_block;
  logic [2:0]  pair_step;
  logic [2:0]  read_step;
  logic        reading;
  logic        read_start;
  logic [2:0]  step_now;
  logic [2:0]  read_pair;
  logic [2:0]  read_index;
  logic [3:0]  read_word;
  logic [2:0]  read_age_now;
  logic [2:0]  read_block;
  logic        read_valid;

  logic [2:0]  data_step [2];
  logic [2:0]  data_index [2];
  logic        data_live [2];
  logic        data_valid [2];
  logic [2:0]  product_step [3];
  logic        product_live [3];
  logic [2:0]  product_index [3];

  logic signed [11:0] even_factor;
  logic signed [11:0] odd_factor;
  logic signed [15:0] even_weight;
  logic signed [15:0] odd_weight;
  logic signed [11:0] even_factor_q;
  logic signed [11:0] odd_factor_q;
  logic signed [15:0] even_weight_q;
  logic signed [15:0] odd_weight_q;
  logic signed [27:0] even_product_first;
  logic signed [27:0] odd_product_first;
  logic signed [27:0] even_product;
  logic signed [27:0] odd_product;
  logic [2:0]         sum_step;
  logic               summing;
  logic signed [29:0] even_sum;
  logic signed [29:0] odd_sum;
  logic signed [29:0] even_next;
  logic signed [29:0] odd_next;
  logic [15:0]        even_hold;
  logic [15:0]        odd_hold;
  logic [15:0]        even_final;
  logic [15:0]        odd_final;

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

  // Order of the pairs r = 2i, 2i+1 in a block
  // Pairs i and 7 - i fill the pre-twiddle inputs of two span-8 butterflies, which the core reads first.
  function automatic logic [2:0] pair_order(input logic [2:0] step);
    pair_order = step[0] ? 3'd7 - {1'b0, step[2:1]} : {1'b0, step[2:1]};
  endfunction

  // Block age of each read of a pair: m, m, m-2, m-2, m-3, m-3, m-1, m-1
  function automatic logic [2:0] read_age(input logic [1:0] half_step);
    case (half_step)
      2'd0: read_age = 3'd1;
      2'd1: read_age = 3'd3;
      2'd2: read_age = 3'd4;
      default: read_age = 3'd2;
    endcase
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

  // Collect sample pairs
  // A strobe follows its slot by one cycle, so the slot position has already advanced by one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_sample <= 12'd0;
      pair_data <= 24'd0;
      pair_word <= 4'd15;
      pair_block <= 3'd7;
      sample_block <= 3'd0;
    end else begin
      if (sample_slot) begin
        sample_block <= block;
      end
      if (sample_strobe && !position[0]) begin
        pair_data <= {sample_data, even_sample};
        pair_word <= position[4:1] - 4'd1;
        pair_block <= sample_block;
      end else if (sample_strobe) begin
        even_sample <= sample_data;
      end
    end
  end

  // Write each pair at the next odd slot
  assign history_write = sample_slot && position[0];
  assign history_write_address = {1'b0, pair_block, pair_word};
  assign history_write_data = pair_data;

  // Count blocks since reset, up to five
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_seen <= 3'd0;
    end else if (sample_slot && position == 5'd0 && blocks_seen != 3'd5) begin
      blocks_seen <= blocks_seen + 3'd1;
    end
  end

  // Read eight history words per pair, starting at every fourth slot
  assign read_start = sample_slot && position[1:0] == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_step <= 3'd0;
      pair_step <= 3'd0;
      window_block <= 3'd0;
    end else if (read_start) begin
      reading <= 1'b1;
      read_step <= 3'd1;
      pair_step <= position[4:2];
      if (position == 5'd0) begin
        window_block <= block;
      end
    end else if (reading) begin
      read_step <= read_step + 3'd1;
      reading <= read_step != 3'd7;
    end
  end

  // Address the history of the window's block W
  // Block W folds x_m with m = W-1; a block older than reset reads as zero.
  always_comb begin
    logic [2:0] blocks_before;
    step_now = read_start ? 3'd0 : read_step;
    read_pair = read_start ? position[4:2] : pair_step;
    read_index = pair_order(read_pair);
    read_word = step_now[0] ? {1'b1, read_index} : {1'b0, ~read_index};
    read_age_now = read_age(step_now[2:1]);
    read_block = ((read_start && position == 5'd0) ? block : window_block) - read_age_now;
    blocks_before = (read_start && position == 5'd0) ? blocks_seen : blocks_seen - 3'd1;
    read_valid = blocks_before >= read_age_now;
  end

  assign history_read = read_start || reading;
  assign history_read_address = {1'b0, read_block, read_word};

  // Follow each read to the multipliers
  // Read data is in the register two cycles after the address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 2; stage++) begin
        data_step[stage] <= 3'd0;
        data_index[stage] <= 3'd0;
        data_live[stage] <= 1'b0;
        data_valid[stage] <= 1'b0;
      end
    end else begin
      data_step[0] <= step_now;
      data_index[0] <= read_index;
      data_live[0] <= history_read;
      data_valid[0] <= read_valid;
      data_step[1] <= data_step[0];
      data_index[1] <= data_index[0];
      data_live[1] <= data_live[0];
      data_valid[1] <= data_valid[0];
    end
  end

  // Pick samples and weights
  // The even multiplier builds v[2i] and then v[31-2i], the odd one v[2i+1] and then v[30-2i].
  // Word 7-i holds x[14-2i], x[15-2i] and word 8+i holds x[16+2i], x[17+2i].
  always_comb begin
    logic [11:0] low_sample;
    logic [11:0] high_sample;
    logic [6:0]  base;
    logic [6:0]  even_position;
    logic [6:0]  odd_position;
    logic [2:0]  step;
    logic [2:0]  index;
    step = data_step[1];
    index = data_index[1];
    low_sample = data_valid[1] ? history_read_data[11:0] : 12'd0;
    high_sample = data_valid[1] ? history_read_data[23:12] : 12'd0;
    even_factor = step[0] ? low_sample : high_sample;
    odd_factor = step[0] ? high_sample : low_sample;
    case (step[2:1])
      2'd0: base = 7'd96;
      2'd1: base = 7'd32;
      2'd2: base = 7'd0;
      default: base = 7'd64;
    endcase
    even_position = step[0] ? 7'd16 + {3'd0, index, 1'b0} : 7'd15 - {3'd0, index, 1'b0};
    odd_position = step[0] ? 7'd17 + {3'd0, index, 1'b0} : 7'd14 - {3'd0, index, 1'b0};
    even_weight = window(base + even_position);
    odd_weight = window(base + odd_position);
  end

  // Multiply in two stages after a register for the factors and weights
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_factor_q <= 12'sd0;
      odd_factor_q <= 12'sd0;
      even_weight_q <= 16'sd0;
      odd_weight_q <= 16'sd0;
      even_product_first <= 28'sd0;
      odd_product_first <= 28'sd0;
      even_product <= 28'sd0;
      odd_product <= 28'sd0;
      for (int stage = 0; stage < 3; stage++) begin
        product_step[stage] <= 3'd0;
        product_live[stage] <= 1'b0;
        product_index[stage] <= 3'd0;
      end
    end else begin
      even_factor_q <= even_factor;
      odd_factor_q <= odd_factor;
      even_weight_q <= even_weight;
      odd_weight_q <= odd_weight;
      even_product_first <= even_factor_q * even_weight_q;
      odd_product_first <= odd_factor_q * odd_weight_q;
      even_product <= even_product_first;
      odd_product <= odd_product_first;
      product_step[0] <= data_step[1];
      product_live[0] <= data_live[1];
      product_index[0] <= data_index[1];
      for (int stage = 1; stage < 3; stage++) begin
        product_step[stage] <= product_step[stage - 1];
        product_live[stage] <= product_live[stage - 1];
        product_index[stage] <= product_index[stage - 1];
      end
    end
  end

  // Accumulate four products per folded value, rounding with a shift of 12
  // Signs: +x_m, -x_m-2, then +x_m-3[p0], -x_m-3[p1], -x_m-1[p0], +x_m-1[p1].
  assign sum_step = product_step[2];
  assign summing = product_live[2];

  always_comb begin
    logic negative;
    case (sum_step)
      3'd0, 3'd1, 3'd4, 3'd7: negative = 1'b0;
      default: negative = 1'b1;
    endcase
    even_next = (sum_step[1:0] == 2'd0 ? 30'sd2048 : even_sum)
              + (negative ? -30'(even_product) : 30'(even_product));
    odd_next = (sum_step[1:0] == 2'd0 ? 30'sd2048 : odd_sum)
             + (negative ? -30'(odd_product) : 30'(odd_product));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_sum <= 30'sd0;
      odd_sum <= 30'sd0;
      even_hold <= 16'd0;
      odd_hold <= 16'd0;
      even_final <= 16'd0;
      odd_final <= 16'd0;
    end else if (summing) begin
      even_sum <= even_next;
      odd_sum <= odd_next;
      if (sum_step == 3'd3) begin
        even_hold <= even_next[27:12];
        odd_hold <= odd_next[27:12];
      end
      if (sum_step == 3'd7) begin
        even_final <= even_next[27:12];
        odd_final <= odd_next[27:12];
      end
    end
  end

  // Write entries i and 15-i the cycle after the last product
  // The write is announced one cycle ahead so that the core opens the pair's clock gate on a register.
  assign fold_write = summing && sum_step == 3'd7;
  assign fold_pair = product_index[2];
  assign fold_low = {even_hold, even_final};
  assign fold_high = {odd_final, odd_hold};

endmodule
