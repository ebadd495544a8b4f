// Sub-band bank writer

module bank_writer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        sample_slot,
  input  logic [4:0]  position,
  input  logic [2:0]  block,
  input  logic        page,
  input  logic        subband_valid,
  input  logic        subband_control,
  input  logic [15:0] subband_data,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic [31:0] write_mask,
  output logic        control_valid,
  output logic [11:0] control_word
);

  // The partition sends sub-band block m in the slots of block m + 3.
  localparam logic [3:0] SEND_LAG = 4'd3;

  logic        receive_valid;
  logic        receive_control;
  logic [15:0] receive_data;
  logic        receive_sample;

  logic [3:0]  slot_block;
  logic [4:0]  slot_position;

  logic [15:0] staging_data;
  logic [1:0]  staging_half;

  // Register the upstream stream at the spine edge
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      receive_valid <= 1'b0;
      receive_control <= 1'b0;
      receive_data <= 16'd0;
    end else begin
      receive_valid <= subband_valid;
      receive_control <= subband_control;
      receive_data <= subband_data;
    end
  end

  assign receive_sample = receive_valid && !receive_control;

  // Note the block and position of each sample slot
  // The value stays until the next sample slot ends, which is two cycles later at the earliest, so it still
  // describes the sample that reaches the receive register two cycles after its slot.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_block <= 4'd0;
      slot_position <= 5'd0;
    end else if (sample_slot) begin
      slot_block <= {page, block} - SEND_LAG;
      slot_position <= position;
    end
  end

  // Stage the write
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
      write_address <= 8'd0;
      staging_data <= 16'd0;
      staging_half <= 2'd0;
    end else begin
      write_enable <= receive_sample;
      write_address <= {slot_block, slot_position[4:1]};
      staging_data <= receive_data;
      staging_half <= {slot_position[0], !slot_position[0]};
    end
  end

  // Place the sample in its half of the word
  assign write_data = {staging_data, staging_data};
  assign write_mask = {{16{staging_half[1]}}, {16{staging_half[0]}}};

  // Pass control words to the packet parser
  assign control_valid = receive_valid && receive_control;
  assign control_word = receive_data[11:0];

endmodule
