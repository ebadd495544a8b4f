// Slot generator

module slot_generator #(
  parameter int MULTIPLIERS = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  output logic       sample_slot,
  output logic       control_slot,
  output logic [4:0] position,
  output logic [2:0] block,
  output logic       page
);

  localparam logic [3:0] STEP = 4'(MULTIPLIERS);
  localparam logic [3:0] THRESHOLD = 4'(16 - MULTIPLIERS);

  logic [3:0] phase;
  logic [8:0] slot_count;

  // Decode slot type
  // The phase wraps in this cycle exactly when it is at least 16 - MULTIPLIERS.
  assign sample_slot = phase >= THRESHOLD;
  assign control_slot = !sample_slot;

  // Advance phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 4'd0;
    end else begin
      phase <= phase + STEP;
    end
  end

  // Count sample slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= 9'd0;
    end else if (sample_slot) begin
      slot_count <= slot_count + 9'd1;
    end
  end

  // Split slot number into position, block and page
  assign position = slot_count[4:0];
  assign block = slot_count[7:5];
  assign page = slot_count[8];

endmodule
