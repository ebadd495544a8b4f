// Slot generator testbench

module tb;

  localparam int RUN_CYCLES = 16000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = -1;
  int   errors = 0;

  always #5 clk = !clk;

  for (genvar g = 0; g < 5; g++) begin : g_rate
    localparam int MULTIPLIERS = 4 + g;

    logic       sample_slot;
    logic       control_slot;
    logic [4:0] position;
    logic [2:0] block;
    logic       page;
    int         phase;
    int         slots;
    int         window_slots;
    int         slot_history [1000];

    slot_generator #(
      .MULTIPLIERS(MULTIPLIERS)
    ) u_dut (
      .clk         (clk),
      .rst_n       (rst_n),
      .sample_slot (sample_slot),
      .control_slot(control_slot),
      .position    (position),
      .block       (block),
      .page        (page)
    );

    // Compare with the phase accumulator in the middle of each cycle
    always @(negedge clk) begin
      if (cycle >= 0 && cycle < RUN_CYCLES) begin
        if (sample_slot !== (phase + MULTIPLIERS >= 16)) begin
          errors++;
          $error("M=%0d cycle %0d: sample_slot %b, phase %0d", MULTIPLIERS, cycle, sample_slot, phase);
        end
        if (control_slot !== !sample_slot) begin
          errors++;
          $error("M=%0d cycle %0d: control_slot not the complement", MULTIPLIERS, cycle);
        end
        if (sample_slot && {page, block, position} !== 9'(slots)) begin
          errors++;
          $error("M=%0d slot %0d: page %0d block %0d position %0d", MULTIPLIERS, slots, page, block, position);
        end
        if (MULTIPLIERS == 8 && sample_slot !== 1'(cycle % 2)) begin
          errors++;
          $error("M=8 cycle %0d: sample slots must be the odd cycles", cycle);
        end
        if (MULTIPLIERS == 4 && sample_slot !== (cycle % 4 == 3)) begin
          errors++;
          $error("M=4 cycle %0d: sample slots must be cycles 3, 7, 11 and so on", cycle);
        end

        // Count slots in every window of 1,000 cycles
        window_slots = window_slots + int'(sample_slot) - slot_history[cycle % 1000];
        slot_history[cycle % 1000] = int'(sample_slot);
        if (cycle >= 999 && (window_slots * 16 < MULTIPLIERS * 1000 - 16 || window_slots * 16 > MULTIPLIERS * 1000 + 16)) begin
          errors++;
          $error("M=%0d cycle %0d: %0d slots in the last 1,000 cycles", MULTIPLIERS, cycle, window_slots);
        end

        slots = slots + int'(sample_slot);
        phase = (phase + MULTIPLIERS) % 16;
      end
    end

    // Check the long-run rate over a whole number of periods
    initial begin
      phase = 0;
      slots = 0;
      window_slots = 0;
      for (int i = 0; i < 1000; i++) begin
        slot_history[i] = 0;
      end
      wait (cycle == RUN_CYCLES);
      $display("M=%0d: %0d sample slots in %0d cycles, %0d.%0d per 1,000 cycles", MULTIPLIERS, slots, RUN_CYCLES,
               slots / 16, (slots % 16) * 10 / 16);
      if (slots != MULTIPLIERS * RUN_CYCLES / 16) begin
        errors++;
        $error("M=%0d: expected %0d sample slots", MULTIPLIERS, MULTIPLIERS * RUN_CYCLES / 16);
      end
    end
  end

  // Release reset so that cycle 0 starts
  initial begin
    $display("slot generator: reset");
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    cycle = 0;
    $display("slot generator: running %0d cycles at 4 to 8 multipliers", RUN_CYCLES);
    repeat (RUN_CYCLES) begin
      @(posedge clk);
      #1;
      cycle++;
    end
    #20;
    if (errors != 0) begin
      $fatal(1, "slot generator: FAIL with %0d errors", errors);
    end
    $display("slot generator: PASS");
    $finish;
  end

endmodule
