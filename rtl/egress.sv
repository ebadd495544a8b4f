// Beam egress

module egress #(
  parameter int MULTIPLIERS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] egress_data,
  input  logic        status_strobe,
  input  logic [12:0] status_word,
  input  logic        underrun_flag,
  input  logic        overrun_flag,
  input  logic        control_overflow_flag,
  output logic        flags_clear,
  output logic        beam_out_valid,
  output logic        beam_out_control,
  output logic [11:0] beam_out_data
);

  logic        sample_slot;
  logic        control_slot;
  logic [4:0]  unused_position;
  logic [2:0]  unused_block;
  logic        unused_page;

  logic        status_pending;
  logic [12:0] status_held;
  logic        status_send;

  // Track slot timebase
  slot_generator #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_slot_generator (
    .clk         (clk),
    .rst_n       (rst_n),
    .sample_slot (sample_slot),
    .control_slot(control_slot),
    .position    (unused_position),
    .block       (unused_block),
    .page        (unused_page)
  );

  // Hold status word until a control slot
  assign status_send = control_slot && status_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_pending <= 1'b0;
      status_held <= 13'd0;
    end else if (status_strobe) begin
      status_pending <= 1'b1;
      status_held <= status_word;
    end else if (status_send) begin
      status_pending <= 1'b0;
    end
  end

  // Clear the own flags once a marked status word has gone out with them
  assign flags_clear = status_send && status_held[12];

  // Load output register, adding own flags to the status word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_out_valid <= 1'b0;
      beam_out_control <= 1'b0;
      beam_out_data <= 12'd0;
    end else if (sample_slot) begin
      beam_out_valid <= 1'b1;
      beam_out_control <= 1'b0;
      beam_out_data <= egress_data;
    end else if (status_send) begin
      beam_out_valid <= 1'b1;
      beam_out_control <= 1'b1;
      beam_out_data[8:0] <= status_held[8:0];
      beam_out_data[9] <= status_held[9] || underrun_flag;
      beam_out_data[10] <= status_held[10] || overrun_flag;
      beam_out_data[11] <= status_held[11] || control_overflow_flag;
    end else begin
      beam_out_valid <= 1'b0;
      beam_out_control <= 1'b0;
      beam_out_data <= 12'd0;
    end
  end

endmodule
