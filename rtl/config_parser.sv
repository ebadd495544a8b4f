// Configuration packet parser

module config_parser (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        word_valid,
  input  logic [11:0] word,
  output logic        schedule_write,
  output logic        routing_write,
  output logic        commit,
  output logic        clear,
  output logic [4:0]  entry_index,
  output logic [9:0]  entry_first,
  output logic [4:0]  entry_second,
  output logic        bad_packet,
  output logic        truncated
);

  localparam logic [1:0] SCHEDULE = 2'd1;
  localparam logic [1:0] ROUTING = 2'd2;
  localparam logic [1:0] COMMIT = 2'd3;
  localparam logic [1:0] CLEAR = 2'd0;

  logic        packet_open;
  logic [1:0]  packet_kind;
  logic [1:0]  word_count;
  logic [10:0] check_sum;
  logic        unused_set;

  logic        header;
  logic [2:0]  opcode;
  logic        opcode_known;
  logic        header_unused;
  logic        payload_unused;
  logic [1:0]  check_index;
  logic        check_word;
  logic        check_good;
  logic [1:0]  bank_0;
  logic [1:0]  bank_1;
  logic [1:0]  bank_2;
  logic [1:0]  bank_3;
  logic        permutation;
  logic        packet_good;

  // Decode the word
  assign header = word[11];
  assign opcode = word[10:8];
  assign opcode_known = (opcode == 3'd1) || (opcode == 3'd2) || (opcode == 3'd3) || (opcode == 3'd4);

  // Find unused bits that are set
  always_comb begin
    if (opcode == 3'd3 || opcode == 3'd4) begin
      header_unused = word[7:0] != 8'd0;
    end else begin
      header_unused = word[7:5] != 3'd0;
    end
  end

  always_comb begin
    payload_unused = 1'b0;
    if (packet_kind == SCHEDULE && word_count == 2'd1) begin
      payload_unused = word[10:8] != 3'd0;
    end
    if (packet_kind == ROUTING && word_count == 2'd1) begin
      payload_unused = word[10];
    end
    if (packet_kind == ROUTING && word_count == 2'd2) begin
      payload_unused = word[10:5] != 6'd0;
    end
  end

  // Locate the check word
  always_comb begin
    case (packet_kind)
      SCHEDULE: check_index = 2'd2;
      ROUTING: check_index = 2'd3;
      default: check_index = 2'd1;
    endcase
  end

  assign check_word = word_count == check_index;
  assign check_good = word[10:0] == ~check_sum;

  // Check that the schedule entry is a permutation
  assign bank_0 = entry_first[1:0];
  assign bank_1 = entry_first[3:2];
  assign bank_2 = entry_first[5:4];
  assign bank_3 = entry_first[7:6];
  assign permutation = (bank_0 != bank_1) && (bank_0 != bank_2) && (bank_0 != bank_3)
      && (bank_1 != bank_2) && (bank_1 != bank_3) && (bank_2 != bank_3);

  assign packet_good = check_good && !unused_set && (packet_kind != SCHEDULE || permutation);

  // Assemble packets
  // The payload registers also serve as the result, because a completed packet is applied in the next cycle
  // and no later word can overwrite them before that cycle ends.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      packet_open <= 1'b0;
      packet_kind <= 2'd0;
      word_count <= 2'd0;
      check_sum <= 11'd0;
      unused_set <= 1'b0;
      entry_index <= 5'd0;
      entry_first <= 10'd0;
      entry_second <= 5'd0;
      schedule_write <= 1'b0;
      routing_write <= 1'b0;
      commit <= 1'b0;
      clear <= 1'b0;
      bad_packet <= 1'b0;
      truncated <= 1'b0;
    end else begin
      schedule_write <= 1'b0;
      routing_write <= 1'b0;
      commit <= 1'b0;
      clear <= 1'b0;
      bad_packet <= 1'b0;
      truncated <= 1'b0;
      if (word_valid && header) begin
        truncated <= packet_open;
        packet_open <= opcode_known;
        bad_packet <= !opcode_known;
        packet_kind <= opcode[1:0];
        word_count <= 2'd1;
        check_sum <= word[10:0];
        unused_set <= header_unused;
        entry_index <= word[4:0];
      end else if (word_valid && !packet_open) begin
        truncated <= 1'b1;
      end else if (word_valid && check_word) begin
        packet_open <= 1'b0;
        schedule_write <= packet_good && (packet_kind == SCHEDULE);
        routing_write <= packet_good && (packet_kind == ROUTING);
        commit <= packet_good && (packet_kind == COMMIT);
        clear <= packet_good && (packet_kind == CLEAR);
        bad_packet <= !packet_good;
      end else if (word_valid) begin
        word_count <= word_count + 2'd1;
        check_sum <= check_sum ^ word[10:0];
        unused_set <= unused_set || payload_unused;
        if (word_count == 2'd1) begin
          entry_first <= word[9:0];
        end
        if (word_count == 2'd2) begin
          entry_second <= word[4:0];
        end
      end
    end
  end

endmodule
