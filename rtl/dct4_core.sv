// Transform core

module dct4_core #(
  parameter int MULTIPLIERS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        block_start,
  input  logic        fold_write,
  input  logic [2:0]  fold_pair,
  input  logic [31:0] fold_low,
  input  logic [31:0] fold_high,
  output logic        input_read,
  output logic [3:0]  input_word,
  input  logic [31:0] input_data,
  output logic        analysis_valid,
  output logic [3:0]  analysis_band,
  output logic [17:0] analysis_real,
  output logic [17:0] analysis_imag,
  output logic        synthesis_valid,
  output logic [3:0]  synthesis_band,
  output logic [17:0] synthesis_real,
  output logic [17:0] synthesis_imag
);

  localparam int LANES = MULTIPLIERS;
  localparam bit EVEN_LANES = (LANES % 2) == 0;
  localparam bit WIDE_LANES = LANES == 8;
  localparam int JOB_CYCLES = WIDE_LANES ? 1 : 4;

  localparam logic [1:0] KIND_PRE = 2'd0;
  localparam logic [1:0] KIND_SPAN8 = 2'd1;
  localparam logic [1:0] KIND_SPAN4 = 2'd2;
  localparam logic [1:0] KIND_POST = 2'd3;

  typedef struct packed {
    logic       valid;
    logic       synthesis;
    logic [1:0] kind;
    logic [3:0] index;
  } job_t;

  typedef struct packed {
    logic       valid;
    logic       synthesis;
    logic       post;
    logic [2:0] lane;
    logic [3:0] entry;
    logic       span;
  } tag_t;

  // Lane offsets within a round of four cycles
  // Lane l starts its jobs in cycle floor(4 l / MULTIPLIERS) of every round, so one or two lanes start per cycle.
  function automatic logic [2:0] first_lane(input logic [1:0] offset);
    first_lane = 3'((int'(offset) * LANES + 3) / 4);
  endfunction

  function automatic logic two_lanes(input logic [1:0] offset);
    two_lanes = ((int'(offset) + 1) * LANES + 3) / 4 - (int'(offset) * LANES + 3) / 4 == 2;
  endfunction

  // Butterfly pair order of the first half block
  function automatic logic [2:0] pair_order(input logic [2:0] step);
    pair_order = step[0] ? 3'd7 - {1'b0, step[2:1]} : {1'b0, step[2:1]};
  endfunction

  function automatic logic [1:0] upper_span4_order(input logic [1:0] step);
    case (step)
      2'd0: upper_span4_order = 2'd2;
      2'd1: upper_span4_order = 2'd1;
      2'd2: upper_span4_order = 2'd3;
      default: upper_span4_order = 2'd0;
    endcase
  endfunction

  // Post-twiddle orders
  // Each pair k and 15-k completes two output words together, so the orders interleave partner groups.
  function automatic logic [3:0] analysis_post_order(input logic [3:0] step);
    case (step)
      4'd0: analysis_post_order = 4'd0;
      4'd1: analysis_post_order = 4'd1;
      4'd2: analysis_post_order = 4'd12;
      4'd3: analysis_post_order = 4'd13;
      4'd4: analysis_post_order = 4'd14;
      4'd5: analysis_post_order = 4'd15;
      4'd6: analysis_post_order = 4'd4;
      4'd7: analysis_post_order = 4'd2;
      4'd8: analysis_post_order = 4'd5;
      4'd9: analysis_post_order = 4'd3;
      4'd10: analysis_post_order = 4'd8;
      4'd11: analysis_post_order = 4'd10;
      4'd12: analysis_post_order = 4'd9;
      4'd13: analysis_post_order = 4'd11;
      4'd14: analysis_post_order = 4'd6;
      default: analysis_post_order = 4'd7;
    endcase
  endfunction

  function automatic logic [3:0] synthesis_post_order(input logic [3:0] step);
    case (step)
      4'd0: synthesis_post_order = 4'd8;
      4'd1: synthesis_post_order = 4'd9;
      4'd2: synthesis_post_order = 4'd4;
      4'd3: synthesis_post_order = 4'd6;
      4'd4: synthesis_post_order = 4'd5;
      4'd5: synthesis_post_order = 4'd10;
      4'd6: synthesis_post_order = 4'd12;
      4'd7: synthesis_post_order = 4'd7;
      4'd8: synthesis_post_order = 4'd13;
      4'd9: synthesis_post_order = 4'd2;
      4'd10: synthesis_post_order = 4'd0;
      4'd11: synthesis_post_order = 4'd11;
      4'd12: synthesis_post_order = 4'd1;
      4'd13: synthesis_post_order = 4'd14;
      4'd14: synthesis_post_order = 4'd3;
      default: synthesis_post_order = 4'd15;
    endcase
  endfunction

  // Job of each slot of the block
  // Even slots feed the even issue bus, odd slots the odd one. Slots 0 to 15 are the analysis pre-twiddles, two
  // per cycle. Then odd slots carry the analysis butterflies and every fourth slot an analysis post-twiddle,
  // while even slots carry the whole synthesis transform.
  function automatic job_t job_of_slot(input logic [7:0] slot);
    job_t       job;
    logic [5:0] offset;
    logic [4:0] step;
    logic [1:0] quarter;
    job = '0;
    offset = '0;
    step = '0;
    quarter = '0;
    if (slot < 8'd16) begin
      job.valid = 1'b1;
      job.kind = KIND_PRE;
      job.index = {slot[0], pair_order(slot[3:1])};
    end else if (slot < 8'd48) begin
      job.valid = 1'b1;
      if (slot[0]) begin
        offset = 6'(slot - 8'd17);
        step = offset[5:1];
        if (step < 5'd8) begin
          job.kind = KIND_SPAN8;
          job.index = {1'b0, pair_order(step[2:0])};
        end else if (step < 5'd12) begin
          job.kind = KIND_SPAN4;
          job.index = {2'b00, step[1:0]};
        end else begin
          job.kind = KIND_SPAN4;
          job.index = {2'b10, upper_span4_order(step[1:0])};
        end
      end else begin
        offset = 6'(slot - 8'd16);
        step = offset[5:1];
        quarter = step[3:2];
        job.synthesis = 1'b1;
        job.kind = KIND_PRE;
        case (step[1:0])
          2'd0: job.index = {2'b00, quarter};
          2'd1: job.index = {2'b11, ~quarter};
          2'd2: job.index = {2'b10, quarter};
          default: job.index = {2'b01, ~quarter};
        endcase
      end
    end else if (slot < 8'd112) begin
      if (slot[0]) begin
        offset = 6'(slot - 8'd49);
        if (offset[1:0] == 2'd0) begin
          job.valid = 1'b1;
          job.kind = KIND_POST;
          job.index = analysis_post_order(offset[5:2]);
        end
      end else begin
        offset = 6'(slot - 8'd48);
        step = offset[5:1];
        job.valid = 1'b1;
        job.synthesis = 1'b1;
        if (step < 5'd8) begin
          job.kind = KIND_SPAN8;
          job.index = {1'b0, pair_order(step[2:0])};
        end else if (step < 5'd12) begin
          job.kind = KIND_SPAN4;
          job.index = {2'b00, step[1:0]};
        end else if (step < 5'd16) begin
          job.kind = KIND_SPAN4;
          job.index = {2'b10, upper_span4_order(step[1:0])};
        end else begin
          job.kind = KIND_POST;
          job.index = synthesis_post_order(step[3:0]);
        end
      end
    end
    return job;
  endfunction

  // Twiddle table
  // Entries 0 to 15 are exp(-j pi (4n+1)/128), 16 to 23 exp(-j 2 pi i/16) and 24 to 39 exp(-j pi k/32), each as
  // {cos, sin} rounded to 16 fractional bits.
  function automatic logic [35:0] twiddle(input logic [5:0] index);
    logic signed [17:0] cosine;
    logic signed [17:0] sine;
    case (index)
      6'd0: begin cosine = 18'sd65516; sine = -18'sd1608; end
      6'd1: begin cosine = 18'sd65043; sine = -18'sd8022; end
      6'd2: begin cosine = 18'sd63944; sine = -18'sd14359; end
      6'd3: begin cosine = 18'sd62228; sine = -18'sd20557; end
      6'd4: begin cosine = 18'sd59914; sine = -18'sd26558; end
      6'd5: begin cosine = 18'sd57022; sine = -18'sd32303; end
      6'd6: begin cosine = 18'sd53581; sine = -18'sd37736; end
      6'd7: begin cosine = 18'sd49624; sine = -18'sd42806; end
      6'd8: begin cosine = 18'sd45190; sine = -18'sd47464; end
      6'd9: begin cosine = 18'sd40320; sine = -18'sd51665; end
      6'd10: begin cosine = 18'sd35062; sine = -18'sd55368; end
      6'd11: begin cosine = 18'sd29466; sine = -18'sd58538; end
      6'd12: begin cosine = 18'sd23586; sine = -18'sd61145; end
      6'd13: begin cosine = 18'sd17479; sine = -18'sd63162; end
      6'd14: begin cosine = 18'sd11204; sine = -18'sd64571; end
      6'd15: begin cosine = 18'sd4821; sine = -18'sd65358; end
      6'd16: begin cosine = 18'sd65536; sine = 18'sd0; end
      6'd17: begin cosine = 18'sd60547; sine = -18'sd25080; end
      6'd18: begin cosine = 18'sd46341; sine = -18'sd46341; end
      6'd19: begin cosine = 18'sd25080; sine = -18'sd60547; end
      6'd20: begin cosine = 18'sd0; sine = -18'sd65536; end
      6'd21: begin cosine = -18'sd25080; sine = -18'sd60547; end
      6'd22: begin cosine = -18'sd46341; sine = -18'sd46341; end
      6'd23: begin cosine = -18'sd60547; sine = -18'sd25080; end
      6'd24: begin cosine = 18'sd65536; sine = 18'sd0; end
      6'd25: begin cosine = 18'sd65220; sine = -18'sd6424; end
      6'd26: begin cosine = 18'sd64277; sine = -18'sd12785; end
      6'd27: begin cosine = 18'sd62714; sine = -18'sd19024; end
      6'd28: begin cosine = 18'sd60547; sine = -18'sd25080; end
      6'd29: begin cosine = 18'sd57798; sine = -18'sd30893; end
      6'd30: begin cosine = 18'sd54491; sine = -18'sd36410; end
      6'd31: begin cosine = 18'sd50660; sine = -18'sd41576; end
      6'd32: begin cosine = 18'sd46341; sine = -18'sd46341; end
      6'd33: begin cosine = 18'sd41576; sine = -18'sd50660; end
      6'd34: begin cosine = 18'sd36410; sine = -18'sd54491; end
      6'd35: begin cosine = 18'sd30893; sine = -18'sd57798; end
      6'd36: begin cosine = 18'sd25080; sine = -18'sd60547; end
      6'd37: begin cosine = 18'sd19024; sine = -18'sd62714; end
      6'd38: begin cosine = 18'sd12785; sine = -18'sd64277; end
      default: begin cosine = 18'sd6424; sine = -18'sd65220; end
    endcase
    twiddle = {cosine, sine};
  endfunction

  function automatic logic [5:0] twiddle_index(input logic [1:0] kind, input logic [3:0] index);
    case (kind)
      KIND_PRE: twiddle_index = {2'b00, index};
      KIND_SPAN8: twiddle_index = {3'b010, index[2:0]};
      KIND_SPAN4: twiddle_index = {3'b010, index[1:0], 1'b0};
      default: twiddle_index = 6'd24 + {2'b00, index};
    endcase
  endfunction

  // Entries of a butterfly and of a post-twiddle group
  function automatic logic [3:0] upper_entry(input logic [1:0] kind, input logic [3:0] index);
    upper_entry = kind == KIND_SPAN8 ? {1'b0, index[2:0]} : {index[3], 1'b0, index[1:0]};
  endfunction

  function automatic logic [3:0] lower_entry(input logic [1:0] kind, input logic [3:0] index);
    lower_entry = kind == KIND_SPAN8 ? {1'b1, index[2:0]} : {index[3], 1'b1, index[1:0]};
  endfunction

  function automatic logic butterfly(input logic [1:0] kind);
    butterfly = kind == KIND_SPAN8 || kind == KIND_SPAN4;
  endfunction

  // Entry that a lane result is written to
  function automatic logic [3:0] result_entry(input logic [1:0] kind, input logic [3:0] index);
    case (kind)
      KIND_PRE: result_entry = index;
      KIND_POST: result_entry = index;
      default: result_entry = lower_entry(kind, index);
    endcase
  endfunction

  // Round half up and halve: rnd(x, 1)
  function automatic logic [18:0] halve(input logic [18:0] value);
    halve = 19'(({value[18], value} + 20'd1) >> 1);
  endfunction

  function automatic logic [17:0] halve_short(input logic [18:0] value);
    halve_short = 18'(({value[18], value} + 20'd1) >> 1);
  endfunction

  logic        running;
  logic [1:0]  cycle_offset;
  logic [7:0]  round_base;

  logic [1:0]  next_offset;
  logic [7:0]  next_base;
  logic [1:0]  later_offset;
  logic [7:0]  later_base;

  job_t        issue_even;
  job_t        issue_odd;
  logic [2:0]  issue_even_lane;
  logic [2:0]  issue_odd_lane;
  job_t        next_even;
  job_t        later_even;

  job_t        even_read;
  job_t        odd_read;
  logic [2:0]  even_read_lane;
  logic [2:0]  odd_read_lane;
  job_t        even_load;
  job_t        odd_load;
  logic [2:0]  even_load_lane;
  logic [2:0]  odd_load_lane;

  logic        request_upper;
  logic        request_lower;
  logic [3:0]  request_upper_word;
  logic [3:0]  request_lower_word;
  logic [1:0]  upper_arrival;
  logic [1:0]  lower_arrival;
  logic [31:0] upper_word;
  logic [15:0] lower_word;

  logic [31:0] fold_buffer [16];
  logic [7:0]  fold_enable;
  logic [7:0]  fold_clock;

  logic [35:0] analysis_set [16];
  logic [35:0] synthesis_set [16];
  logic [15:0] analysis_sum_hit;
  logic [15:0] synthesis_sum_hit;
  logic [15:0] analysis_lane_hit;
  logic [15:0] synthesis_lane_hit;
  logic [15:0] analysis_enable;
  logic [15:0] synthesis_enable;
  logic        analysis_plan_load;
  logic        synthesis_plan_load;
  logic [11:0] analysis_take_sum;
  logic [11:0] synthesis_take_sum;
  logic [15:0] analysis_clock;
  logic [15:0] synthesis_clock;
  logic        upper_from_even;

  logic [35:0] analysis_port [4];
  logic [35:0] synthesis_port [4];
  logic [37:0] analysis_first;
  logic [37:0] analysis_second;
  logic [37:0] synthesis_first;
  logic [37:0] synthesis_second;
  logic [35:0] analysis_sum;
  logic [35:0] synthesis_sum;

  logic [31:0] fold_even;
  logic [31:0] fold_odd;
  logic [37:0] even_first;
  logic [37:0] even_second;
  logic [37:0] odd_first;
  logic [37:0] odd_second;
  logic        even_first_load;
  logic        even_second_load;
  logic        odd_first_load;
  logic        odd_second_load;

  logic [37:0] even_operand;
  logic [37:0] odd_operand;
  logic [35:0] even_twiddle;
  logic [35:0] odd_twiddle;
  tag_t        even_tag;
  tag_t        odd_tag;


  tag_t        even_pipe [6];
  tag_t        odd_pipe [6];

  logic [18:0] lane_real [LANES];
  logic [18:0] lane_imag [LANES];
  logic [37:0] even_result;
  logic [37:0] odd_result;
  logic [35:0] even_rounded;
  logic [35:0] odd_rounded;
  logic [35:0] analysis_upper_data;

  // Count cycles of the block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle_offset <= 2'd0;
      round_base <= 8'd0;
    end else if (block_start) begin
      running <= 1'b1;
      cycle_offset <= 2'd0;
      round_base <= 8'd0;
    end else begin
      cycle_offset <= cycle_offset + 2'd1;
      if (cycle_offset == 2'd3 && round_base < 8'd128) begin
        round_base <= round_base + 8'(LANES);
      end
    end
  end

  assign next_offset = cycle_offset + 2'd1;
  assign next_base = (cycle_offset == 2'd3) ? round_base + 8'(LANES) : round_base;
  assign later_offset = cycle_offset + 2'd2;
  assign later_base = (cycle_offset >= 2'd2) ? round_base + 8'(LANES) : round_base;

  // Decode the slots that issue in this cycle
  always_comb begin
    logic [7:0] first_slot;
    logic [7:0] second_slot;
    job_t       first_job;
    job_t       second_job;
    first_slot = round_base + {5'd0, first_lane(cycle_offset)};
    second_slot = first_slot + 8'd1;
    first_job = running ? job_of_slot(first_slot) : '0;
    second_job = (running && two_lanes(cycle_offset)) ? job_of_slot(second_slot) : '0;
    if (first_slot[0]) begin
      issue_odd = first_job;
      issue_even = second_job;
      issue_odd_lane = first_lane(cycle_offset);
      issue_even_lane = first_lane(cycle_offset) + 3'd1;
    end else begin
      issue_even = first_job;
      issue_odd = second_job;
      issue_even_lane = first_lane(cycle_offset);
      issue_odd_lane = first_lane(cycle_offset) + 3'd1;
    end
  end

  // Look ahead for the synthesis pre-twiddles
  // Each pair n, 15-n of pre-twiddles reads input words n and 15-n, issued four and three cycles before the
  // first of the pair starts.
  always_comb begin
    logic [7:0] slot;
    job_t       job;
    next_even = '0;
    later_even = '0;
    slot = next_base + {5'd0, first_lane(next_offset)};
    job = job_of_slot(slot[0] ? slot + 8'd1 : slot);
    if (running && (!slot[0] || two_lanes(next_offset))) begin
      next_even = job;
    end
    slot = later_base + {5'd0, first_lane(later_offset)};
    job = job_of_slot(slot[0] ? slot + 8'd1 : slot);
    if (running && (!slot[0] || two_lanes(later_offset))) begin
      later_even = job;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_upper <= 1'b0;
      request_lower <= 1'b0;
      request_upper_word <= 4'd0;
      request_lower_word <= 4'd0;
    end else begin
      request_upper <= later_even.valid && later_even.synthesis && later_even.kind == KIND_PRE && !later_even.index[2];
      request_upper_word <= later_even.index;
      request_lower <= next_even.valid && next_even.synthesis && next_even.kind == KIND_PRE && !next_even.index[2];
      request_lower_word <= ~next_even.index;
    end
  end

  assign input_read = request_upper || request_lower;
  assign input_word = request_upper ? request_upper_word : request_lower_word;

  // Hold the two input words of a pre-twiddle pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_arrival <= 2'd0;
      lower_arrival <= 2'd0;
      upper_word <= 32'd0;
      lower_word <= 16'd0;
    end else begin
      upper_arrival <= {upper_arrival[0], request_upper};
      lower_arrival <= {lower_arrival[0], request_lower};
      if (upper_arrival[1]) begin
        upper_word <= input_data;
      end
      if (lower_arrival[1]) begin
        lower_word <= input_data[15:0];
      end
    end
  end

  // Shadow checks run in the project's own benches, which define SHADOW_CHECKS
  // From a random start the first cycle's $past holds no history, so the sign-off benches leave them out.
  // Check that a pre-twiddle takes input_data directly only as a requested word arrives
  // The sequencer loads input_data only for a request, and checks it in the arrival cycle alone.
`ifdef SHADOW_CHECKS
  input_taken_on_arrival: assert property (
    @(posedge clk) disable iff (scan_en || rst_n !== 1'b1)
    !(even_load.valid === 1'b1 && even_load.synthesis === 1'b1 && even_load.kind === KIND_PRE
      && even_load.index[2] === 1'b0 && lower_arrival[1] !== 1'b1)
  );
`endif

  // Register the issue decode for the read cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_read <= '0;
      odd_read <= '0;
      even_read_lane <= 3'd0;
      odd_read_lane <= 3'd0;
      even_load <= '0;
      odd_load <= '0;
      even_load_lane <= 3'd0;
      odd_load_lane <= 3'd0;
    end else begin
      even_read <= issue_even;
      odd_read <= issue_odd;
      even_read_lane <= issue_even_lane;
      odd_read_lane <= issue_odd_lane;
      even_load <= even_read;
      odd_load <= odd_read;
      even_load_lane <= even_read_lane;
      odd_load_lane <= odd_read_lane;
    end
  end

  // Store folded input
  // The window announces a pair write one cycle ahead of its data, so the pair's clock gate opens on a register.
  // Every gate of the core is also open during reset, because a simulator that starts registers at zero or at
  // random gives a shut gate's registers no event that applies the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_enable <= 8'd0;
    end else begin
      for (int pair = 0; pair < 8; pair++) begin
        fold_enable[pair] <= fold_write && fold_pair == 3'(pair);
      end
    end
  end

  for (genvar pair = 0; pair < 8; pair++) begin : g_fold
    clock_gate u_gate (
      .clk      (clk),
      .enable   (fold_enable[pair] || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(fold_clock[pair])
    );

    logic [31:0] low_entry;
    logic [31:0] high_entry;

    always_ff @(posedge fold_clock[pair] or negedge rst_n) begin
      if (!rst_n) begin
        low_entry <= 32'd0;
        high_entry <= 32'd0;
      end else begin
        low_entry <= fold_low;
        high_entry <= fold_high;
      end
    end

    assign fold_buffer[pair] = low_entry;
    assign fold_buffer[15 - pair] = high_entry;
  end

  // Read working sets
  // Ports 0 and 2 read the butterfly entries or entries 0 and 2 of a radix-4 group, ports 1 and 3 only
  // entries 1 and 3 of a group.
  always_comb begin
    logic [3:0] analysis_index [4];
    logic [3:0] synthesis_index [4];
    logic [1:0] analysis_group;
    logic [1:0] synthesis_group;
    analysis_group = {odd_read.index[0], odd_read.index[1]};
    synthesis_group = {even_read.index[0], even_read.index[1]};
    analysis_index[0] = butterfly(odd_read.kind) ? upper_entry(odd_read.kind, odd_read.index) : {analysis_group, 2'd0};
    analysis_index[2] = butterfly(odd_read.kind) ? lower_entry(odd_read.kind, odd_read.index) : {analysis_group, 2'd2};
    analysis_index[1] = {analysis_group, 2'd1};
    analysis_index[3] = {analysis_group, 2'd3};
    synthesis_index[0] = butterfly(even_read.kind) ? upper_entry(even_read.kind, even_read.index)
                                                   : {synthesis_group, 2'd0};
    synthesis_index[2] = butterfly(even_read.kind) ? lower_entry(even_read.kind, even_read.index)
                                                   : {synthesis_group, 2'd2};
    synthesis_index[1] = {synthesis_group, 2'd1};
    synthesis_index[3] = {synthesis_group, 2'd3};
    for (int port = 0; port < 4; port++) begin
      analysis_port[port] = analysis_set[analysis_index[port]];
      synthesis_port[port] = synthesis_set[synthesis_index[port]];
    end
  end

  // Add for butterflies and the first radix-4 level
  // First is a - b for a butterfly and a0 +- a2 for a group. Second is a + b for a butterfly, a1 + a3 for the
  // even corners of a group and -j (a1 - a3) for the odd corners.
  always_comb begin
    logic        subtract;
    logic        quarter;
    logic        pair;
    logic [35:0] left;
    logic [35:0] right;
    pair = butterfly(odd_read.kind);
    subtract = pair || odd_read.index[2];
    quarter = !pair && odd_read.index[2];
    left = pair ? analysis_port[0] : analysis_port[1];
    right = pair ? analysis_port[2] : analysis_port[3];
    analysis_first[37:19] = subtract
      ? {analysis_port[0][35], analysis_port[0][35:18]} - {analysis_port[2][35], analysis_port[2][35:18]}
      : {analysis_port[0][35], analysis_port[0][35:18]} + {analysis_port[2][35], analysis_port[2][35:18]};
    analysis_first[18:0] = subtract
      ? {analysis_port[0][17], analysis_port[0][17:0]} - {analysis_port[2][17], analysis_port[2][17:0]}
      : {analysis_port[0][17], analysis_port[0][17:0]} + {analysis_port[2][17], analysis_port[2][17:0]};
    analysis_second[37:19] = quarter
      ? {left[17], left[17:0]} - {right[17], right[17:0]}
      : {left[35], left[35:18]} + {right[35], right[35:18]};
    analysis_second[18:0] = quarter
      ? {right[35], right[35:18]} - {left[35], left[35:18]}
      : {left[17], left[17:0]} + {right[17], right[17:0]};
  end

  always_comb begin
    logic        subtract;
    logic        quarter;
    logic        pair;
    logic [35:0] left;
    logic [35:0] right;
    pair = butterfly(even_read.kind);
    subtract = pair || even_read.index[2];
    quarter = !pair && even_read.index[2];
    left = pair ? synthesis_port[0] : synthesis_port[1];
    right = pair ? synthesis_port[2] : synthesis_port[3];
    synthesis_first[37:19] = subtract
      ? {synthesis_port[0][35], synthesis_port[0][35:18]} - {synthesis_port[2][35], synthesis_port[2][35:18]}
      : {synthesis_port[0][35], synthesis_port[0][35:18]} + {synthesis_port[2][35], synthesis_port[2][35:18]};
    synthesis_first[18:0] = subtract
      ? {synthesis_port[0][17], synthesis_port[0][17:0]} - {synthesis_port[2][17], synthesis_port[2][17:0]}
      : {synthesis_port[0][17], synthesis_port[0][17:0]} + {synthesis_port[2][17], synthesis_port[2][17:0]};
    synthesis_second[37:19] = quarter
      ? {left[17], left[17:0]} - {right[17], right[17:0]}
      : {left[35], left[35:18]} + {right[35], right[35:18]};
    synthesis_second[18:0] = quarter
      ? {right[35], right[35:18]} - {left[35], left[35:18]}
      : {left[17], left[17:0]} + {right[17], right[17:0]};
  end

  // Halve butterfly sums
  assign analysis_sum = {halve_short(analysis_second[37:19]), halve_short(analysis_second[18:0])};
  assign synthesis_sum = {halve_short(synthesis_second[37:19]), halve_short(synthesis_second[18:0])};

  // Register first level per issue bus
  // The even bus carries the synthesis side, except for the analysis pre-twiddles of entries 0 to 7. The odd bus
  // carries the analysis side.
  assign fold_even = fold_buffer[{1'b0, even_read.index[2:0]}];
  assign fold_odd = fold_buffer[{1'b1, odd_read.index[2:0]}];

  // Load the first level only for the jobs whose operand reads it
  // A synthesis pre-twiddle takes input words instead of the first term, and only post-twiddles read the second.
  assign even_first_load = even_read.valid && !(even_read.synthesis && even_read.kind == KIND_PRE);
  assign even_second_load = even_read.valid && even_read.kind == KIND_POST;
  assign odd_first_load = odd_read.valid;
  assign odd_second_load = odd_read.valid && odd_read.kind == KIND_POST;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_first <= 38'd0;
      even_second <= 38'd0;
      odd_first <= 38'd0;
      odd_second <= 38'd0;
    end else begin
      if (even_first_load) begin
        if (even_read.synthesis) begin
          even_first <= synthesis_first;
        end else begin
          even_first <= {{3{fold_even[31]}}, fold_even[31:16], {3{fold_even[15]}}, fold_even[15:0]};
        end
      end
      if (even_second_load) begin
        even_second <= synthesis_second;
      end
      if (odd_first_load) begin
        if (odd_read.kind == KIND_PRE) begin
          odd_first <= {{3{fold_odd[31]}}, fold_odd[31:16], {3{fold_odd[15]}}, fold_odd[15:0]};
        end else begin
          odd_first <= analysis_first;
        end
      end
      if (odd_second_load) begin
        odd_second <= analysis_second;
      end
    end
  end

  // Check the first level in the load cycle of each job that reads it
`ifdef SHADOW_CHECKS
  even_first_current: assert property (
    @(posedge clk) disable iff (scan_en || rst_n !== 1'b1)
    $past(scan_en, 1) || $past(scan_en, 2)
    || (even_load.valid && !(even_load.synthesis && even_load.kind == KIND_PRE)) !== 1'b1
    || even_first === $past(even_read.synthesis ? synthesis_first
                            : {{3{fold_even[31]}}, fold_even[31:16], {3{fold_even[15]}}, fold_even[15:0]})
  );
`endif

`ifdef SHADOW_CHECKS
  even_second_current: assert property (
    @(posedge clk) disable iff (scan_en || rst_n !== 1'b1)
    $past(scan_en, 1) || $past(scan_en, 2) || (even_load.valid && even_load.kind == KIND_POST) !== 1'b1
    || even_second === $past(synthesis_second)
  );
`endif

`ifdef SHADOW_CHECKS
  odd_first_current: assert property (
    @(posedge clk) disable iff (scan_en || rst_n !== 1'b1)
    $past(scan_en, 1) || $past(scan_en, 2) || odd_load.valid !== 1'b1
    || odd_first === $past(odd_read.kind == KIND_PRE
                           ? {{3{fold_odd[31]}}, fold_odd[31:16], {3{fold_odd[15]}}, fold_odd[15:0]}
                           : analysis_first)
  );
`endif

`ifdef SHADOW_CHECKS
  odd_second_current: assert property (
    @(posedge clk) disable iff (scan_en || rst_n !== 1'b1)
    $past(scan_en, 1) || $past(scan_en, 2) || (odd_load.valid && odd_load.kind == KIND_POST) !== 1'b1
    || odd_second === $past(analysis_second)
  );
`endif

  // Form lane operands
  // Post-twiddles finish the radix-4 group here: the corner is rnd(first/2 +- second/2, 1).
  always_comb begin
    logic [18:0] first_real;
    logic [18:0] first_imag;
    logic [18:0] second_real;
    logic [18:0] second_imag;
    logic [17:0] corner_real;
    logic [17:0] corner_imag;
    logic [15:0] input_real;
    logic [15:0] input_imag;

    first_real = halve(even_first[37:19]);
    first_imag = halve(even_first[18:0]);
    second_real = halve(even_second[37:19]);
    second_imag = halve(even_second[18:0]);
    corner_real = halve_short(even_load.index[3] ? first_real - second_real : first_real + second_real);
    corner_imag = halve_short(even_load.index[3] ? first_imag - second_imag : first_imag + second_imag);
    input_real = even_load.index[2] ? lower_word : upper_word[15:0];
    input_imag = even_load.index[2] ? upper_word[31:16] : input_data[31:16];
    if (even_load.synthesis && even_load.kind == KIND_PRE) begin
      even_operand = {{2{input_real[15]}}, input_real, 1'b0, {2{input_imag[15]}}, input_imag, 1'b0};
    end else if (even_load.kind == KIND_POST) begin
      even_operand = {corner_real[17], corner_real, corner_imag[17], corner_imag};
    end else begin
      even_operand = even_first;
    end

    first_real = halve(odd_first[37:19]);
    first_imag = halve(odd_first[18:0]);
    second_real = halve(odd_second[37:19]);
    second_imag = halve(odd_second[18:0]);
    corner_real = halve_short(odd_load.index[3] ? first_real - second_real : first_real + second_real);
    corner_imag = halve_short(odd_load.index[3] ? first_imag - second_imag : first_imag + second_imag);
    if (odd_load.kind == KIND_POST) begin
      odd_operand = {corner_real[17], corner_real, corner_imag[17], corner_imag};
    end else begin
      odd_operand = odd_first;
    end

    even_twiddle = twiddle(twiddle_index(even_load.kind, even_load.index));
    odd_twiddle = twiddle(twiddle_index(odd_load.kind, odd_load.index));
  end

  // Tag results
  always_comb begin
    even_tag.valid = even_load.valid;
    even_tag.synthesis = even_load.synthesis;
    even_tag.post = even_load.kind == KIND_POST;
    even_tag.lane = even_load_lane;
    even_tag.entry = result_entry(even_load.kind, even_load.index);
    even_tag.span = butterfly(even_load.kind);
    odd_tag.valid = odd_load.valid;
    odd_tag.synthesis = odd_load.synthesis;
    odd_tag.post = odd_load.kind == KIND_POST;
    odd_tag.lane = odd_load_lane;
    odd_tag.entry = result_entry(odd_load.kind, odd_load.index);
    odd_tag.span = butterfly(odd_load.kind);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 6; stage++) begin
        even_pipe[stage] <= '0;
        odd_pipe[stage] <= '0;
      end
    end else begin
      // Move the valid flags in every cycle and the rest of a tag only with its job
      even_pipe[0].valid <= even_tag.valid;
      odd_pipe[0].valid <= odd_tag.valid;
      if (even_tag.valid) begin
        even_pipe[0] <= even_tag;
      end
      if (odd_tag.valid) begin
        odd_pipe[0] <= odd_tag;
      end
      for (int stage = 1; stage < 6; stage++) begin
        even_pipe[stage].valid <= even_pipe[stage - 1].valid;
        odd_pipe[stage].valid <= odd_pipe[stage - 1].valid;
        if (even_pipe[stage - 1].valid) begin
          even_pipe[stage] <= even_pipe[stage - 1];
        end
        if (odd_pipe[stage - 1].valid) begin
          odd_pipe[stage] <= odd_pipe[stage - 1];
        end
      end
    end
  end

  // Check each tag against the every-cycle pipeline while its job is in the stage
`ifdef SHADOW_CHECKS
  even_tag_current: assert property (
    @(posedge clk) disable iff (scan_en || rst_n !== 1'b1)
    $past(scan_en, 1) || $past(scan_en, 2) || even_pipe[0].valid !== 1'b1 || even_pipe[0] === $past(even_tag)
  );
`endif

`ifdef SHADOW_CHECKS
  odd_tag_current: assert property (
    @(posedge clk) disable iff (scan_en || rst_n !== 1'b1)
    $past(scan_en, 1) || $past(scan_en, 2) || odd_pipe[0].valid !== 1'b1 || odd_pipe[0] === $past(odd_tag)
  );
`endif

  for (genvar stage = 1; stage < 6; stage++) begin : g_tag_check
`ifdef SHADOW_CHECKS
    even_tag_moved: assert property (
      @(posedge clk) disable iff (scan_en || rst_n !== 1'b1)
      $past(scan_en, 1) || $past(scan_en, 2) || even_pipe[stage].valid !== 1'b1
      || even_pipe[stage] === $past(even_pipe[stage - 1])
    );
`endif

`ifdef SHADOW_CHECKS
    odd_tag_moved: assert property (
      @(posedge clk) disable iff (scan_en || rst_n !== 1'b1)
      $past(scan_en, 1) || $past(scan_en, 2) || odd_pipe[stage].valid !== 1'b1
      || odd_pipe[stage] === $past(odd_pipe[stage - 1])
    );
`endif
  end

  // Multiply in lanes
  // A phased lane takes four cycles per complex product: re*C, im*S, re*S, im*C through a two-stage multiplier,
  // adding the rounding constant with the first product of each half. With eight lanes each bus takes one job
  // per cycle, so its four lanes hold one product each of the same job and share its operand registers. The data
  // operand has 19 bits, because the differences of the span-8 and span-4 butterflies reach 171,198 before their
  // twiddle.
  logic signed [18:0] lane_factor [LANES];
  logic signed [17:0] lane_coefficient [LANES];
  logic signed [35:0] lane_product [LANES];

  if (WIDE_LANES) begin : g_bus
    for (genvar bus = 0; bus < 2; bus++) begin : g_side
      logic               load;
      logic               load_clock;
      logic signed [18:0] operand_real;
      logic signed [18:0] operand_imag;
      logic signed [17:0] twiddle_cos;
      logic signed [17:0] twiddle_sin;
      logic [37:0]        operand_in;
      logic [35:0]        twiddle_in;
      logic               span;
      logic signed [35:0] rounding;
      logic signed [35:0] real_sum;
      logic signed [35:0] imag_sum;
      logic [37:0]        result_pipe [3];
      logic [5:2]         job_stage;
      logic [33:0]        unused_sum_bits;

      assign load = bus == 0 ? even_load.valid : odd_load.valid;
      for (genvar stage = 2; stage < 6; stage++) begin : g_stage
        assign job_stage[stage] = bus == 0 ? even_pipe[stage].valid : odd_pipe[stage].valid;
      end
      assign operand_in = bus == 0 ? even_operand : odd_operand;
      assign twiddle_in = bus == 0 ? even_twiddle : odd_twiddle;
      assign span = bus == 0 ? even_pipe[2].span : odd_pipe[2].span;

      clock_gate u_gate (
        .clk      (clk),
        .enable   (load || !rst_n),
        .scan_en  (scan_en),
        .gated_clk(load_clock)
      );

      always_ff @(posedge load_clock or negedge rst_n) begin
        if (!rst_n) begin
          operand_real <= 19'sd0;
          operand_imag <= 19'sd0;
          twiddle_cos <= 18'sd0;
          twiddle_sin <= 18'sd0;
        end else begin
          operand_real <= operand_in[37:19];
          operand_imag <= operand_in[18:0];
          twiddle_cos <= twiddle_in[35:18];
          twiddle_sin <= twiddle_in[17:0];
        end
      end


      // Sum the four products of a job two cycles after the multipliers
      assign rounding = span ? 36'sd65536 : 36'sd32768;
      assign real_sum = lane_product[bus] - lane_product[bus + 2] + rounding;
      assign imag_sum = lane_product[bus + 4] + lane_product[bus + 6] + rounding;

      // Delay the result to the sixth cycle after the load, as the phased lanes deliver it
      // Each stage loads only with a job of the bus, so it is valid in the cycle that its tag stage says.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          for (int stage = 0; stage < 3; stage++) begin
            result_pipe[stage] <= 38'd0;
          end
        end else begin
          if (job_stage[2]) begin
            result_pipe[0] <= {real_sum[34:16], imag_sum[34:16]};
          end
          if (job_stage[3]) begin
            result_pipe[1] <= result_pipe[0];
          end
          if (job_stage[4]) begin
            result_pipe[2] <= result_pipe[1];
          end
        end
      end

      // Check each stage in the cycle that reads it
      // The bus's own signals are named by their full path in $past, as in the lane checks below.
`ifdef SHADOW_CHECKS
      result_first_current: assert property (
        @(posedge clk) disable iff (scan_en || rst_n !== 1'b1)
        $past(scan_en, 1) || $past(scan_en, 2) || job_stage[3] !== 1'b1
        || result_pipe[0] === $past({g_bus.g_side[bus].real_sum[34:16], g_bus.g_side[bus].imag_sum[34:16]})
      );
`endif

`ifdef SHADOW_CHECKS
      result_second_current: assert property (
        @(posedge clk) disable iff (scan_en || rst_n !== 1'b1)
        $past(scan_en, 1) || $past(scan_en, 2) || job_stage[4] !== 1'b1
        || result_pipe[1] === $past(g_bus.g_side[bus].result_pipe[0])
      );
`endif

`ifdef SHADOW_CHECKS
      result_third_current: assert property (
        @(posedge clk) disable iff (scan_en || rst_n !== 1'b1)
        $past(scan_en, 1) || $past(scan_en, 2) || job_stage[5] !== 1'b1
        || result_pipe[2] === $past(g_bus.g_side[bus].result_pipe[1])
      );
`endif

      assign unused_sum_bits = {real_sum[35], real_sum[15:0], imag_sum[35], imag_sum[15:0]};

      // Give each lane of the bus one product: re*C, im*S, re*S, im*C in lane order
      for (genvar lane = bus; lane < LANES; lane += 2) begin : g_role
        assign lane_factor[lane] = (lane / 2) % 2 == 1 ? operand_imag : operand_real;
        assign lane_coefficient[lane] = (lane == bus + 2 || lane == bus + 4) ? twiddle_sin : twiddle_cos;
        assign lane_real[lane] = result_pipe[2][37:19];
        assign lane_imag[lane] = result_pipe[2][18:0];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [35:0] product_first;
    logic signed [35:0] product_second;
    logic [JOB_CYCLES + 1:0] job_stage;
    logic               first_load;
    logic               second_load;
    logic               second_read;

    if (!WIDE_LANES) begin : g_phase
      logic               load_clock;
      logic signed [18:0] operand_real;
      logic signed [18:0] operand_imag;
      logic signed [17:0] twiddle_cos;
      logic signed [17:0] twiddle_sin;
      logic               span;
      logic [1:0]         phase;
      logic [1:0]         phase_product;
      logic [1:0]         phase_sum;
      logic               span_product;
      logic               span_sum;
      logic signed [35:0] accumulator;
      logic signed [35:0] rounding;
      logic signed [35:0] imag_sum;
      logic [18:0]        real_hold;
      logic [37:0]        operand_in;
      logic [35:0]        twiddle_in;
      logic               span_in;
      logic               from_odd;
      logic               even_hit;
      logic               odd_hit;
      logic               load;
      logic               load_from_odd;

      // Select the loading lane one cycle ahead
      // With an even lane count a lane only ever takes slots of its own parity, so half of the selects are
      // constant.
      assign even_hit = even_read.valid && even_read_lane == 3'(lane) && (!EVEN_LANES || lane % 2 == 0);
      assign odd_hit = odd_read.valid && odd_read_lane == 3'(lane) && (!EVEN_LANES || lane % 2 == 1);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          load <= 1'b0;
          load_from_odd <= 1'b0;
        end else begin
          load <= even_hit || odd_hit;
          load_from_odd <= odd_hit;
        end
      end

      clock_gate u_gate (
        .clk      (clk),
        .enable   (load || !rst_n),
        .scan_en  (scan_en),
        .gated_clk(load_clock)
      );

      // With an even lane count the bus of a lane is fixed by its parity
      assign from_odd = EVEN_LANES ? lane % 2 == 1 : load_from_odd;
      assign operand_in = from_odd ? odd_operand : even_operand;
      assign twiddle_in = from_odd ? odd_twiddle : even_twiddle;
      assign span_in = from_odd ? butterfly(odd_load.kind) : butterfly(even_load.kind);

      always_ff @(posedge load_clock or negedge rst_n) begin
        if (!rst_n) begin
          operand_real <= 19'sd0;
          operand_imag <= 19'sd0;
          twiddle_cos <= 18'sd0;
          twiddle_sin <= 18'sd0;
          span <= 1'b0;
        end else begin
          operand_real <= operand_in[37:19];
          operand_imag <= operand_in[18:0];
          twiddle_cos <= twiddle_in[35:18];
          twiddle_sin <= twiddle_in[17:0];
          span <= span_in;
        end
      end

      assign lane_factor[lane] = phase[0] ? operand_imag : operand_real;
      assign lane_coefficient[lane] = (phase[0] ^ phase[1]) ? twiddle_sin : twiddle_cos;
      assign rounding = span_sum ? 36'sd65536 : 36'sd32768;
      assign imag_sum = accumulator + lane_product[lane];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          phase <= 2'd0;
          phase_product <= 2'd0;
          phase_sum <= 2'd0;
          span_product <= 1'b0;
          span_sum <= 1'b0;
          accumulator <= 36'sd0;
          real_hold <= 19'd0;
        end else begin
          phase <= load ? 2'd0 : phase + 2'd1;
          phase_product <= phase;
          phase_sum <= phase_product;
          span_product <= span;
          span_sum <= span_product;
          case (phase_sum)
            2'd0: accumulator <= lane_product[lane] + rounding;
            2'd1: accumulator <= accumulator - lane_product[lane];
            2'd2: begin
              accumulator <= lane_product[lane] + rounding;
              real_hold <= accumulator[34:16];
            end
            default: accumulator <= imag_sum;
          endcase
        end
      end

      assign lane_real[lane] = real_hold;
      assign lane_imag[lane] = imag_sum[34:16];
    end

    // Find the tag stages that hold a job of this lane
    // Stage s holds the job whose operands entered the lane s + 1 edges earlier. A phased lane works four cycles on
    // a job and a lane of a wide bus one, so the products load only in those cycles and are read one cycle later.
    for (genvar stage = 0; stage < JOB_CYCLES + 2; stage++) begin : g_stage
      logic even_job;
      logic odd_job;
      assign even_job = even_pipe[stage].valid && (WIDE_LANES || even_pipe[stage].lane == 3'(lane));
      assign odd_job = odd_pipe[stage].valid && (WIDE_LANES || odd_pipe[stage].lane == 3'(lane));
      assign job_stage[stage] = (even_job && (!EVEN_LANES || lane % 2 == 0))
                             || (odd_job && (!EVEN_LANES || lane % 2 == 1));
    end

    assign first_load = |job_stage[JOB_CYCLES - 1:0];
    assign second_load = |job_stage[JOB_CYCLES:1];
    assign second_read = |job_stage[JOB_CYCLES + 1:2];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_first <= 36'sd0;
        product_second <= 36'sd0;
      end else begin
        if (first_load) begin
          product_first <= 36'(lane_factor[lane] * lane_coefficient[lane]);
        end
        if (second_load) begin
          product_second <= product_first;
        end
      end
    end

    assign lane_product[lane] = product_second;

    // Check the products in every cycle that reads them
    // The lane's own register is named by its full path in $past, because Verilator 5.046 samples the signal of
    // the first lane for every lane when the argument is a name local to a generate block.
`ifdef SHADOW_CHECKS
    product_first_current: assert property (
      @(posedge clk) disable iff (scan_en || rst_n !== 1'b1)
      $past(scan_en, 1) || $past(scan_en, 2) || second_load !== 1'b1
      || product_first === $past(36'(lane_factor[lane] * lane_coefficient[lane]))
    );
`endif

`ifdef SHADOW_CHECKS
    product_second_current: assert property (
      @(posedge clk) disable iff (scan_en || rst_n !== 1'b1)
      $past(scan_en, 1) || $past(scan_en, 2) || second_read !== 1'b1
      || product_second === $past(g_lane[lane].product_first)
    );
`endif
  end

  // Collect lane results
  // A job that starts in cycle t has its real and imaginary parts on lane_real and lane_imag in cycle t+5. Every
  // lane of a wide bus shows the result of its bus.
  always_comb begin
    even_result = 38'd0;
    odd_result = 38'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if ((WIDE_LANES || even_pipe[5].lane == 3'(lane)) && (!EVEN_LANES || lane % 2 == 0)) begin
        even_result = {lane_real[lane], lane_imag[lane]};
      end
      if ((WIDE_LANES || odd_pipe[5].lane == 3'(lane)) && (!EVEN_LANES || lane % 2 == 1)) begin
        odd_result = {lane_real[lane], lane_imag[lane]};
      end
    end
    even_rounded = even_pipe[5].span ? {even_result[37:20], even_result[18:1]}
                                     : {even_result[36:19], even_result[17:0]};
    odd_rounded = odd_pipe[5].span ? {odd_result[37:20], odd_result[18:1]}
                                   : {odd_result[36:19], odd_result[17:0]};
  end

  // Plan working set writes one cycle ahead
  // Butterfly sums are written in the read cycle, lane results in cycle t+5 of their job.
  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      analysis_sum_hit[entry] = issue_odd.valid && butterfly(issue_odd.kind) && upper_entry(issue_odd.kind, issue_odd.index) == 4'(entry);
      synthesis_sum_hit[entry] = issue_even.valid && butterfly(issue_even.kind) && upper_entry(issue_even.kind, issue_even.index) == 4'(entry);
      analysis_lane_hit[entry] = (odd_pipe[4].valid && !odd_pipe[4].post && odd_pipe[4].entry == 4'(entry))
                              || (even_pipe[4].valid && !even_pipe[4].synthesis && even_pipe[4].entry == 4'(entry));
      synthesis_lane_hit[entry] = even_pipe[4].valid && even_pipe[4].synthesis && !even_pipe[4].post
                               && even_pipe[4].entry == 4'(entry);
    end
  end

  // Load the write plans only around writes
  // The plans drive the working set gates in every cycle, so each loads while it or its next value has a bit
  // set. It then holds only zeros that it would load again.
  assign analysis_plan_load = (|analysis_enable) || (|(analysis_sum_hit | analysis_lane_hit));
  assign synthesis_plan_load = (|synthesis_enable) || (|(synthesis_sum_hit | synthesis_lane_hit));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      analysis_enable <= 16'd0;
      synthesis_enable <= 16'd0;
      analysis_take_sum <= 12'd0;
      synthesis_take_sum <= 12'd0;
      upper_from_even <= 1'b0;
    end else begin
      if (analysis_plan_load) begin
        analysis_enable <= analysis_sum_hit | analysis_lane_hit;
        analysis_take_sum <= analysis_sum_hit[11:0];
      end
      if (synthesis_plan_load) begin
        synthesis_enable <= synthesis_sum_hit | synthesis_lane_hit;
        synthesis_take_sum <= synthesis_sum_hit[11:0];
      end
      upper_from_even <= even_pipe[4].valid && !even_pipe[4].synthesis;
    end
  end

  // Check the plans in every cycle of a running core
  // The core plans no write before its first block after a reset, and the reset clears running, so a reset
  // pulse between two edges stays out of the comparison.
`ifdef SHADOW_CHECKS
  analysis_plan_current: assert property (
    @(posedge clk) disable iff (scan_en || rst_n !== 1'b1)
    $past(scan_en, 1) || $past(scan_en, 2) || running !== 1'b1
    || {analysis_enable, analysis_take_sum} === $past({analysis_sum_hit | analysis_lane_hit, analysis_sum_hit[11:0]})
  );
`endif

`ifdef SHADOW_CHECKS
  synthesis_plan_current: assert property (
    @(posedge clk) disable iff (scan_en || rst_n !== 1'b1)
    $past(scan_en, 1) || $past(scan_en, 2) || running !== 1'b1
    || {synthesis_enable, synthesis_take_sum}
       === $past({synthesis_sum_hit | synthesis_lane_hit, synthesis_sum_hit[11:0]})
  );
`endif

  assign analysis_upper_data = upper_from_even ? even_rounded : odd_rounded;

  // Write working sets
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic [35:0] analysis_data;
    logic [35:0] synthesis_data;

    clock_gate u_analysis_gate (
      .clk      (clk),
      .enable   (analysis_enable[entry] || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(analysis_clock[entry])
    );

    clock_gate u_synthesis_gate (
      .clk      (clk),
      .enable   (synthesis_enable[entry] || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(synthesis_clock[entry])
    );

    // Select write data
    // Entries 12 to 15 are never the upper entry of a butterfly, so they take lane results only. The data is
    // held at zero outside the entry's write cycles: the shared buses move in most cycles, while an entry is
    // written in about one cycle in twenty, and a toggle at a register's data pin costs twice a clock edge.
    if (entry < 8) begin : g_upper
      assign analysis_data = !analysis_enable[entry] ? 36'd0
                           : analysis_take_sum[entry] ? analysis_sum : analysis_upper_data;
      assign synthesis_data = !synthesis_enable[entry] ? 36'd0
                            : synthesis_take_sum[entry] ? synthesis_sum : even_rounded;
    end else if (entry < 12) begin : g_lower
      assign analysis_data = !analysis_enable[entry] ? 36'd0
                           : analysis_take_sum[entry] ? analysis_sum : odd_rounded;
      assign synthesis_data = !synthesis_enable[entry] ? 36'd0
                            : synthesis_take_sum[entry] ? synthesis_sum : even_rounded;
    end else begin : g_result
      assign analysis_data = analysis_enable[entry] ? odd_rounded : 36'd0;
      assign synthesis_data = synthesis_enable[entry] ? even_rounded : 36'd0;
    end

    logic [35:0] analysis_value;
    logic [35:0] synthesis_value;

    always_ff @(posedge analysis_clock[entry] or negedge rst_n) begin
      if (!rst_n) begin
        analysis_value <= 36'd0;
      end else begin
        analysis_value <= analysis_data;
      end
    end

    always_ff @(posedge synthesis_clock[entry] or negedge rst_n) begin
      if (!rst_n) begin
        synthesis_value <= 36'd0;
      end else begin
        synthesis_value <= synthesis_data;
      end
    end

    assign analysis_set[entry] = analysis_value;
    assign synthesis_set[entry] = synthesis_value;
  end

  // Register post-twiddle results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      analysis_valid <= 1'b0;
      analysis_band <= 4'd0;
      analysis_real <= 18'd0;
      analysis_imag <= 18'd0;
      synthesis_valid <= 1'b0;
      synthesis_band <= 4'd0;
      synthesis_real <= 18'd0;
      synthesis_imag <= 18'd0;
    end else begin
      // Load the results only with their valid flags, because the sequencer and the window read them then
      analysis_valid <= odd_pipe[5].valid && odd_pipe[5].post;
      synthesis_valid <= even_pipe[5].valid && even_pipe[5].post;
      if (odd_pipe[5].valid && odd_pipe[5].post) begin
        analysis_band <= odd_pipe[5].entry;
        analysis_real <= odd_rounded[35:18];
        analysis_imag <= odd_rounded[17:0];
      end
      if (even_pipe[5].valid && even_pipe[5].post) begin
        synthesis_band <= even_pipe[5].entry;
        synthesis_real <= even_rounded[35:18];
        synthesis_imag <= even_rounded[17:0];
      end
    end
  end

  // Check the results while they are valid
`ifdef SHADOW_CHECKS
  analysis_result_current: assert property (
    @(posedge clk) disable iff (scan_en || rst_n !== 1'b1)
    $past(scan_en, 1) || $past(scan_en, 2) || analysis_valid !== 1'b1
    || {analysis_band, analysis_real, analysis_imag} === $past({odd_pipe[5].entry, odd_rounded})
  );
`endif

`ifdef SHADOW_CHECKS
  synthesis_result_current: assert property (
    @(posedge clk) disable iff (scan_en || rst_n !== 1'b1)
    $past(scan_en, 1) || $past(scan_en, 2) || synthesis_valid !== 1'b1
    || {synthesis_band, synthesis_real, synthesis_imag} === $past({even_pipe[5].entry, even_rounded})
  );
`endif

endmodule
