// Ingress and upstream register testbench

module tb;

  parameter int MULTIPLIERS = 8;

  localparam bit UNEVEN = (MULTIPLIERS != 4) && (MULTIPLIERS != 8);
  localparam int BUFFER_DEPTH = UNEVEN ? 3 : 2;
  localparam int QUEUE_DEPTH = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        beam_in_valid = 1'b0;
  logic        beam_in_control = 1'b0;
  logic [11:0] beam_in_data = 12'd0;
  logic [15:0] tx_data = 16'd0;
  logic        tx_frame = 1'b0;

  logic        sample_strobe;
  logic [11:0] sample_data;
  logic        control_ready;
  logic [11:0] control_word;
  logic        control_pop;
  logic        flags_clear = 1'b0;
  logic        underrun_flag;
  logic        overrun_flag;
  logic        control_overflow_flag;
  logic        subband_out_valid;
  logic        subband_out_control;
  logic        subband_out_frame;
  logic [15:0] subband_out_data;

  int errors = 0;
  int checked_cycles = 0;
  int model_cycle = 0;
  bit bad_source = 1'b0;
  int first_overflow;
  int flagged_exact_runs = 0;
  int cleared [3];
  int kept [3];

  always #5 clk = !clk;

  ingress #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_ingress (
    .clk                  (clk),
    .rst_n                (rst_n),
    .beam_in_valid        (beam_in_valid),
    .beam_in_control      (beam_in_control),
    .beam_in_data         (beam_in_data),
    .sample_strobe        (sample_strobe),
    .sample_data          (sample_data),
    .control_ready        (control_ready),
    .control_word         (control_word),
    .control_pop          (control_pop),
    .flags_clear          (flags_clear),
    .underrun_flag        (underrun_flag),
    .overrun_flag         (overrun_flag),
    .control_overflow_flag(control_overflow_flag)
  );

  subband_tx #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_subband_tx (
    .clk                (clk),
    .rst_n              (rst_n),
    .tx_data            (tx_data),
    .tx_frame           (tx_frame),
    .control_ready      (control_ready),
    .control_word       (control_word),
    .control_pop        (control_pop),
    .subband_out_valid  (subband_out_valid),
    .subband_out_control(subband_out_control),
    .subband_out_frame  (subband_out_frame),
    .subband_out_data   (subband_out_data)
  );

  // Reference model state, as held in the current cycle
  int phase;
  bit pin_valid;
  bit pin_control;
  int pin_data;
  int buffer[$];
  int queue[$];
  bit started;
  bit skip_done;
  bit expect_strobe;
  int expect_data;
  bit expect_underrun;
  bit expect_overrun;
  bit expect_overflow;
  bit [18:0] expect_upstream;

  task automatic reset_model();
    phase = 0;
    pin_valid = 1'b0;
    pin_control = 1'b0;
    pin_data = 0;
    buffer.delete();
    queue.delete();
    started = 1'b0;
    skip_done = 1'b0;
    expect_strobe = 1'b0;
    expect_data = 0;
    expect_underrun = 1'b0;
    expect_overrun = 1'b0;
    expect_overflow = 1'b0;
    expect_upstream = 19'd0;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $error("%s", message);
    end
  endtask

  task automatic check(input string name, input int actual, input int expected);
    if (actual != expected) begin
      fail($sformatf("cycle %0d of the run: %s is %0h, expected %0h", model_cycle, name, actual, expected));
    end
  endtask

  // Compare in the middle of each cycle, then advance the model to the next cycle
  always @(negedge clk) begin
    bit slot;
    bit take;
    bit skip;
    bit pop;
    int taken;

    if (!rst_n) begin
      reset_model();
      model_cycle = 0;
    end

    check("sample_strobe", int'(sample_strobe), int'(expect_strobe));
    check("sample_data", int'(sample_data), expect_data);
    check("underrun_flag", int'(underrun_flag), int'(expect_underrun));
    check("overrun_flag", int'(overrun_flag), int'(expect_overrun));
    check("control_overflow_flag", int'(control_overflow_flag), int'(expect_overflow));
    check("control_ready", int'(control_ready), int'(queue.size() != 0));
    if (queue.size() != 0) begin
      check("control_word", int'(control_word), queue[0]);
    end
    check("upstream", int'({subband_out_valid, subband_out_control, subband_out_frame, subband_out_data}),
          int'(expect_upstream));
    checked_cycles++;

    if (rst_n) begin
      slot = phase + MULTIPLIERS >= 16;

      // A clear removes the flags held now, and an event in the same cycle stands
      if (flags_clear) begin
        cleared[0] += int'(expect_underrun);
        cleared[1] += int'(expect_overrun);
        cleared[2] += int'(expect_overflow);
        expect_underrun = 1'b0;
        expect_overrun = 1'b0;
        expect_overflow = 1'b0;
      end

      // Sample slot takes from the buffer
      skip = UNEVEN && slot && buffer.size() != 0 && !skip_done;
      take = slot && buffer.size() != 0 && !skip;
      if (skip) begin
        skip_done = 1'b1;
      end
      if (slot && buffer.size() == 0 && started) begin
        expect_underrun = 1'b1;
        kept[0] += int'(flags_clear);
      end

      // Sample at the pin register enters the buffer
      if (pin_valid && !pin_control) begin
        if (buffer.size() == BUFFER_DEPTH) begin
          expect_overrun = 1'b1;
          kept[1] += int'(flags_clear);
        end else begin
          buffer.push_back(pin_data);
        end
      end
      taken = 0;
      if (take) begin
        taken = buffer.pop_front();
        started = 1'b1;
      end
      expect_strobe = slot;
      expect_data = taken;

      // Upstream register takes a sample or the oldest control word
      pop = !slot && queue.size() != 0;
      if (slot) begin
        expect_upstream = {1'b1, 1'b0, tx_frame, tx_data};
      end else if (pop) begin
        expect_upstream = {1'b1, 1'b1, 1'b0, 4'd0, 12'(queue[0])};
      end else begin
        expect_upstream = 19'd0;
      end

      // Control word at the pin register enters the queue
      if (pin_valid && pin_control) begin
        if (queue.size() == QUEUE_DEPTH) begin
          expect_overflow = 1'b1;
          kept[2] += int'(flags_clear);
        end else begin
          queue.push_back(pin_data);
        end
      end
      if (pop) begin
        void'(queue.pop_front());
      end

      pin_valid = beam_in_valid;
      pin_control = beam_in_control;
      pin_data = int'(beam_in_data);
      phase = (phase + MULTIPLIERS) % 16;
      model_cycle++;
    end
  end

  // Drive one cycle of inputs after the edge that starts it
  task automatic drive(input bit valid, input bit control, input int data);
    beam_in_valid = valid;
    beam_in_control = control;
    beam_in_data = 12'(data);
    tx_data = 16'($urandom);
    tx_frame = 1'($urandom);
    @(posedge clk);
    #1;
  endtask

  task automatic start_run(input string name);
    $display("ingress M=%0d: %s", MULTIPLIERS, name);
    beam_in_valid = 1'b0;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  // Exact-rate source on one phase, with an optional control word in free cycles
  task automatic exact_rate_run(input int source_phase, input int start_cycle, input bit with_control, input int cycles);
    int q;
    int sequence_value;
    int last_control;
    int expected_next;
    int first_sample;
    bit seen_first;

    // Find the first sample's cycle for the progress line
    q = source_phase;
    first_sample = start_cycle;
    while (q + MULTIPLIERS < 16) begin
      q = q + MULTIPLIERS;
      first_sample++;
    end
    start_run($sformatf("exact-rate source, phase %0d, first sample in cycle %0d%s", source_phase, first_sample,
                        with_control ? ", control words in free cycles" : ""));
    q = source_phase;
    sequence_value = 1;
    last_control = -2;
    expected_next = 1;
    seen_first = 1'b0;
    for (int c = 0; c < cycles; c++) begin
      bit present;
      int step;

      step = bad_source ? MULTIPLIERS + 1 : MULTIPLIERS;
      present = 1'b0;
      if (c >= start_cycle) begin
        present = q + step >= 16;
        q = (q + step) % 16;
      end
      if (present) begin
        drive(1'b1, 1'b0, sequence_value);
        sequence_value = sequence_value % 4095 + 1;
      end else if (with_control && c >= start_cycle && c - last_control >= 2) begin
        drive(1'b1, 1'b1, c);
        last_control = c;
      end else begin
        drive(1'b0, 1'b0, 0);
      end

      // Check that samples leave in order with no gap
      if (sample_strobe && (seen_first || sample_data != 0)) begin
        if (sample_data != 12'(expected_next)) begin
          fail($sformatf("phase %0d: slot sample %0d, expected %0d", source_phase, sample_data, expected_next));
        end
        seen_first = 1'b1;
        expected_next = int'(sample_data) % 4095 + 1;
      end
    end
    if (underrun_flag || overrun_flag || control_overflow_flag) begin
      flagged_exact_runs++;
      fail($sformatf("phase %0d: flags set at the exact rate (underrun %b, overrun %b, control overflow %b)",
                     source_phase, underrun_flag, overrun_flag, control_overflow_flag));
    end
  endtask

  initial begin
    if ($test$plusargs("bad_source")) begin
      bad_source = 1'b1;
      $display("ingress M=%0d: source runs above the slot rate", MULTIPLIERS);
    end
    reset_model();
    repeat (2) @(posedge clk);
    #1;

    // Exact rate on every phase
    for (int k = 0; k < 16; k++) begin
      exact_rate_run(k, (k * 7) % 11, 1'b0, 1200);
    end
    for (int k = 0; k < 16; k++) begin
      exact_rate_run(k, k % 3, 1'b1, 600);
    end

    // Idle start is not an underrun
    start_run("idle start, then the source stops");
    repeat (300) drive(1'b0, 1'b0, 0);
    if (underrun_flag) begin
      fail("underrun counted before the first sample");
    end
    for (int n = 0; n < 40; n++) begin
      drive(1'b1, 1'b0, n + 1);
      repeat (16 / MULTIPLIERS + 1) drive(1'b0, 1'b0, 0);
    end
    repeat (40) drive(1'b0, 1'b0, 0);
    if (!underrun_flag) begin
      fail("no underrun after the source stopped");
    end

    // Source above the slot rate
    start_run("source in every cycle");
    for (int n = 0; n < 100; n++) begin
      drive(1'b1, 1'b0, n + 1);
    end
    repeat (10) drive(1'b0, 1'b0, 0);
    if (!overrun_flag) begin
      fail("no overrun with a source in every cycle");
    end

    // Control words on consecutive clocks before samples start
    first_overflow = 0;
    for (int burst = 2; burst <= 24; burst++) begin
      start_run($sformatf("%0d control words on consecutive clocks", burst));
      for (int n = 0; n < burst; n++) begin
        drive(1'b1, 1'b1, 'h800 + n);
      end
      repeat (40) drive(1'b0, 1'b0, 0);
      if (control_overflow_flag && first_overflow == 0) begin
        first_overflow = burst;
        $display("ingress M=%0d: first control overflow at a burst of %0d words", MULTIPLIERS, burst);
      end
      if (burst <= QUEUE_DEPTH && control_overflow_flag) begin
        fail($sformatf("control overflow with %0d words", burst));
      end
    end
    if (!control_overflow_flag) begin
      fail("no control overflow after 24 control words on consecutive clocks");
    end

    // Random traffic with resets in mid-traffic
    for (int run = 0; run < 6; run++) begin
      start_run($sformatf("random traffic %0d", run));
      for (int c = 0; c < 800; c++) begin
        int draw;

        draw = $urandom_range(99);
        if (c == 400 + run * 17) begin
          rst_n = 1'b0;
          drive(1'b1, 1'(draw % 2), draw);
          rst_n = 1'b1;
        end else if (draw < 20 * (run % 3 + 1)) begin
          drive(1'b1, 1'b0, $urandom);
        end else if (draw > 92) begin
          drive(1'b1, 1'b1, $urandom);
        end else begin
          drive(1'b0, 1'(draw % 2), $urandom);
        end
      end
    end

    // Bursts of samples, control words and gaps while the flags are cleared at random
    for (int run = 0; run < 3; run++) begin
      start_run($sformatf("flags cleared in traffic %0d", run));
      for (int c = 0; c < 900; c++) begin
        int part;

        part = (c / 30 + run) % 3;
        flags_clear = $urandom_range(3) == 0;
        if (part == 0) begin
          drive(1'b1, 1'b0, $urandom);
        end else if (part == 1) begin
          drive(1'b1, 1'b1, $urandom);
        end else begin
          drive(1'b0, 1'b0, 0);
        end
      end
      flags_clear = 1'b0;
    end
    $display("ingress M=%0d: clears of a set underrun, overrun, overflow flag %0d %0d %0d, events in a clearing cycle %0d %0d %0d",
             MULTIPLIERS, cleared[0], cleared[1], cleared[2], kept[0], kept[1], kept[2]);
    for (int f = 0; f < 3; f++) begin
      if (cleared[f] == 0 || kept[f] == 0) begin
        fail($sformatf("flag %0d: no clear of a set flag or no event in a clearing cycle", f));
      end
    end

    if (errors != 0) begin
      $fatal(1, "ingress M=%0d: FAIL with %0d errors in %0d cycles, %0d exact-rate runs raised a flag", MULTIPLIERS,
             errors, checked_cycles, flagged_exact_runs);
    end
    $display("ingress M=%0d: PASS, %0d cycles compared", MULTIPLIERS, checked_cycles);
    $finish;
  end

endmodule
