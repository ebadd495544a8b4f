// Timing models of the reset logic cells

package reset_cells_pkg;

  // Shortest low pulse at a reset root that every register behind it takes as a reset
  realtime min_pulse = 0.82;

  // Build each multiplexer of separate gates instead of the kit's cell
  bit gate_built_select = 1'b0;

endpackage

module reset_cell_inv (
  input  logic A,
  output logic Y
);
  parameter realtime DELAY = 0.04;
  initial Y <= #(DELAY) !A;
  always @(A) Y <= #(DELAY) !A;
endmodule

module reset_cell_buf (
  input  logic A,
  output logic X
);
  parameter realtime DELAY = 0.08;
  initial X <= #(DELAY) A;
  always @(A) X <= #(DELAY) A;
endmodule

module reset_cell_or2 (
  input  logic A,
  input  logic B,
  output logic X
);
  parameter realtime DELAY = 0.15;
  initial X <= #(DELAY) A || B;
  always @(A, B) X <= #(DELAY) A || B;
endmodule

module reset_cell_and2 (
  input  logic A,
  input  logic B,
  output logic X
);
  parameter realtime DELAY = 0.12;
  initial X <= #(DELAY) A && B;
  always @(A, B) X <= #(DELAY) A && B;
endmodule

module reset_cell_nand2 (
  input  logic A,
  input  logic B,
  output logic Y
);
  parameter realtime DELAY = 0.05;
  initial Y <= #(DELAY) !(A && B);
  always @(A, B) Y <= #(DELAY) !(A && B);
endmodule

// NAND with inverted input A_N, which passes an internal inverter and so reaches Y later than B
module reset_cell_nand2b (
  input  logic A_N,
  input  logic B,
  output logic Y
);
  parameter realtime INVERTER = 0.08;
  parameter realtime STAGE = 0.05;

  logic a;

  initial a <= #(INVERTER) !A_N;
  always @(A_N) a <= #(INVERTER) !A_N;

  initial Y <= #(STAGE) !(a && B);
  always @(a, B) Y <= #(STAGE) !(a && B);
endmodule

module reset_cell_nor2 (
  input  logic A,
  input  logic B,
  output logic Y
);
  parameter realtime DELAY = 0.06;
  initial Y <= #(DELAY) !(A || B);
  always @(A, B) Y <= #(DELAY) !(A || B);
endmodule

module reset_cell_a21oi (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  output logic Y
);
  parameter realtime DELAY = 0.08;
  initial Y <= #(DELAY) !((A1 && A2) || B1);
  always @(A1, A2, B1) Y <= #(DELAY) !((A1 && A2) || B1);
endmodule

module reset_cell_a221oi (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  input  logic C1,
  output logic Y
);
  parameter realtime DELAY = 0.12;
  initial Y <= #(DELAY) !((A1 && A2) || (B1 && B2) || C1);
  always @(A1, A2, B1, B2, C1) Y <= #(DELAY) !((A1 && A2) || (B1 && B2) || C1);
endmodule

// Two-input multiplexer as the kit builds it: an inverter for S, an AOI22 stage and an output inverter.
// Each pull-up branch of the AOI22 stage holds an arm input in series, so with both arms high nothing can
// pull its node up, and the node keeps its charge while S and its inverse pass each other.
module reset_cell_mux2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);
  parameter realtime INVERTER = 0.05;
  parameter realtime STAGE = 0.08;
  parameter realtime OUTPUT = 0.06;

  logic select_n;
  logic node;
  logic pull_down;
  logic pull_up;

  initial select_n <= #(INVERTER) !S;
  always @(S) select_n <= #(INVERTER) !S;

  assign pull_down = (A0 && select_n) || (A1 && S);
  assign pull_up = (!A0 && !S) || (!A1 && !select_n);

  // Drive the stage node
  // Separate gates drive it from the AND terms alone, so it rises while neither term holds.
  always @(pull_down, pull_up) begin
    if (reset_cells_pkg::gate_built_select) node <= #(STAGE) !pull_down;
    else if (pull_down === 1'b1 && pull_up === 1'b0) node <= #(STAGE) 1'b0;
    else if (pull_up === 1'b1 && pull_down === 1'b0) node <= #(STAGE) 1'b1;
    else if (pull_up !== 1'b0 || pull_down !== 1'b0) node <= #(STAGE) 1'bx;
  end

  initial X <= #(OUTPUT) !node;
  always @(node) X <= #(OUTPUT) !node;
endmodule

// Flip-flop with asynchronous clear
// A low pulse shorter than the minimum, or a release inside the recovery or removal window of a clock edge,
// leaves the register unknown. While SHIFT is high each edge loads unknown pattern data.
module reset_cell_dff (
  input  logic CLK,
  input  logic D,
  input  logic RESET_B,
  input  logic SHIFT,
  output logic Q
);
  parameter realtime CLOCK_TO_Q = 0.30;
  parameter realtime RESET_TO_Q = 0.25;
  parameter realtime RECOVERY = 0.40;
  parameter realtime REMOVAL = 0.10;

  realtime low_since = 0.0;
  realtime released_at = -1.0e6;
  realtime clocked_at = -1.0e6;
  logic    last_reset = 1'b1;

  // Follow the clear
  always @(RESET_B) begin
    if (RESET_B === 1'b1) begin
      released_at = $realtime;
      if (released_at - low_since < reset_cells_pkg::min_pulse || released_at - clocked_at < REMOVAL) begin
        Q <= #(RESET_TO_Q) 1'bx;
      end
    end else begin
      if (last_reset === 1'b1) low_since = $realtime;
      Q <= #(RESET_TO_Q) RESET_B === 1'b0 ? 1'b0 : 1'bx;
    end
    last_reset = RESET_B;
  end

  // Take the data at the clock edge
  always @(posedge CLK) begin
    clocked_at = $realtime;
    if (RESET_B !== 1'b0) begin
      if (RESET_B !== 1'b1 || $realtime - released_at < RECOVERY || SHIFT !== 1'b0) Q <= #(CLOCK_TO_Q) 1'bx;
      else Q <= #(CLOCK_TO_Q) D;
    end
  end
endmodule
