// Downstream register and egress testbench

module tb;

  parameter int MULTIPLIERS = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        subband_in_valid = 1'b0;
  logic        subband_in_control = 1'b0;
  logic        subband_in_frame = 1'b0;
  logic [15:0] subband_in_data = 16'd0;
  logic [11:0] egress_data = 12'd0;
  logic        underrun_flag = 1'b0;
  logic        overrun_flag = 1'b0;
  logic        control_overflow_flag = 1'b0;

  logic        rx_strobe;
  logic        rx_frame;
  logic [15:0] rx_data;
  logic        status_strobe;
  logic [12:0] status_word;
  logic        flags_clear;
  logic        beam_out_valid;
  logic        beam_out_control;
  logic [11:0] beam_out_data;

  int errors = 0;
  int model_cycle = 0;
  int status_sent = 0;
  int status_seen = 0;
  int marked_sent = 0;

  always #5 clk = !clk;

  subband_rx u_subband_rx (
    .clk               (clk),
    .rst_n             (rst_n),
    .subband_in_valid  (subband_in_valid),
    .subband_in_control(subband_in_control),
    .subband_in_frame  (subband_in_frame),
    .subband_in_data   (subband_in_data),
    .rx_strobe         (rx_strobe),
    .rx_frame          (rx_frame),
    .rx_data           (rx_data),
    .status_strobe     (status_strobe),
    .status_word       (status_word)
  );

  egress #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_egress (
    .clk                  (clk),
    .rst_n                (rst_n),
    .egress_data          (egress_data),
    .status_strobe        (status_strobe),
    .status_word          (status_word),
    .underrun_flag        (underrun_flag),
    .overrun_flag         (overrun_flag),
    .control_overflow_flag(control_overflow_flag),
    .flags_clear          (flags_clear),
    .beam_out_valid       (beam_out_valid),
    .beam_out_control     (beam_out_control),
    .beam_out_data        (beam_out_data)
  );

  // Reference model state, as held in the current cycle
  int        phase;
  bit [18:0] expect_rx;
  bit [13:0] expect_out;
  bit        pending;
  int        held;
  int        status_cycle;
  int        send_cycle;

  task automatic reset_model();
    phase = 0;
    expect_rx = 19'd0;
    expect_out = 14'd0;
    pending = 1'b0;
    held = 0;
    status_cycle = -1;
    send_cycle = -1;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $error("%s", message);
    end
  endtask

  // Compare in the middle of each cycle, then advance the model to the next cycle
  always @(negedge clk) begin
    bit slot;
    bit send;
    bit status_here;

    if (!rst_n) begin
      reset_model();
      model_cycle = 0;
      if (flags_clear !== 1'b0) begin
        fail($sformatf("flags_clear %b in reset", flags_clear));
      end
    end

    if ({rx_strobe, status_strobe, rx_frame, rx_data} !== {expect_rx[18] && !expect_rx[17],
                                                             expect_rx[18] && expect_rx[17], expect_rx[16:0]}) begin
      fail($sformatf("cycle %0d: receive outputs %b %b %b %h", model_cycle, rx_strobe, status_strobe, rx_frame, rx_data));
    end
    if (status_strobe && status_word !== 13'(expect_rx[12:0])) begin
      fail($sformatf("cycle %0d: status word %h", model_cycle, status_word));
    end
    if ({beam_out_valid, beam_out_control, beam_out_data} !== expect_out) begin
      fail($sformatf("cycle %0d: egress %b %b %h, expected %h", model_cycle, beam_out_valid, beam_out_control,
                     beam_out_data, expect_out));
    end

    // Status word timing, independent of the model's bookkeeping
    if (expect_out[13] && expect_out[12]) begin
      status_sent++;
    end
    if (beam_out_valid && beam_out_control) begin
      status_seen++;
      if (model_cycle != send_cycle + 1) begin
        fail($sformatf("cycle %0d: status word on egress, expected in cycle %0d", model_cycle, send_cycle + 1));
      end
    end

    if (rst_n) begin
      slot = phase + MULTIPLIERS >= 16;
      status_here = expect_rx[18] && expect_rx[17];
      send = !slot && pending;

      // The flags clear in the cycle that sends a marked word, never on bit 12 of a sample
      if (flags_clear !== (send && held[12])) begin
        fail($sformatf("cycle %0d: flags_clear %b, expected %b", model_cycle, flags_clear, send && held[12]));
      end
      if (send && held[12]) begin
        marked_sent++;
      end

      // Output register takes a sample or the held status word
      if (slot) begin
        expect_out = {1'b1, 1'b0, egress_data};
      end else if (send) begin
        expect_out = {1'b1, 1'b1, 12'(held) | {control_overflow_flag, overrun_flag, underrun_flag, 9'd0}};
      end else begin
        expect_out = 14'd0;
      end

      // First control slot after the cycle in which the input register holds the status word
      if (status_here) begin
        pending = 1'b1;
        held = int'(expect_rx[12:0]);
        status_cycle = model_cycle;
        send_cycle = -1;
        for (int c = model_cycle + 1; send_cycle < 0; c++) begin
          if ((phase + (c - model_cycle) * MULTIPLIERS) % 16 + MULTIPLIERS < 16) begin
            send_cycle = c;
          end
        end
      end else if (send) begin
        pending = 1'b0;
      end

      expect_rx = {subband_in_valid, subband_in_control, subband_in_frame, subband_in_data};
      phase = (phase + MULTIPLIERS) % 16;
      model_cycle++;
    end
  end

  task automatic drive_cycle(input bit valid, input bit control, input int data);
    subband_in_valid = valid;
    subband_in_control = control;
    subband_in_frame = valid && !control && 1'($urandom);
    subband_in_data = 16'(data);
    egress_data = 12'($urandom);
    @(posedge clk);
    #1;
  endtask

  task automatic start_run(input string name);
    $display("egress M=%0d: %s", MULTIPLIERS, name);
    subband_in_valid = 1'b0;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  initial begin
    reset_model();
    repeat (2) @(posedge clk);
    #1;

    // Status word on every phase of the slot pattern
    for (int offset = 0; offset < 16; offset++) begin
      start_run($sformatf("status word at offset %0d", offset));
      for (int c = 0; c < 200; c++) begin
        if (c % 37 == offset % 37 && c >= offset) begin
          drive_cycle(1'b1, 1'b1, $urandom_range('h1ff));
        end else begin
          drive_cycle(1'b1, 1'b0, $urandom);
        end
        if (c % 50 == 49) begin
          underrun_flag = !underrun_flag;
          overrun_flag = 1'($urandom);
          control_overflow_flag = 1'($urandom);
        end
      end
    end

    // Marked and unmarked status words among samples with bit 12 set
    start_run("marked status words");
    for (int c = 0; c < 600; c++) begin
      if (c % 61 == 7) begin
        drive_cycle(1'b1, 1'b1, int'({1'(c % 3 != 0), 12'($urandom)}));
      end else if (c % 5 == 2) begin
        drive_cycle(1'b0, 1'b1, 'h1000);
      end else begin
        drive_cycle(1'b1, 1'b0, 'h1000 | $urandom);
      end
    end

    // Status words with flags set by the switch and by the partition
    start_run("random status words, flags and idle inputs, reset in mid-traffic");
    for (int c = 0; c < 3000; c++) begin
      int draw;

      draw = $urandom_range(99);
      underrun_flag = $urandom_range(9) == 0;
      overrun_flag = $urandom_range(9) == 0;
      control_overflow_flag = $urandom_range(9) == 0;
      if (c == 1777) begin
        rst_n = 1'b0;
        drive_cycle(1'b1, 1'b1, 'hfff);
        rst_n = 1'b1;
        c = c + 4;
      end else if (draw < 8 && c % 4 == 0) begin
        drive_cycle(1'b1, 1'b1, $urandom);
      end else if (draw < 60) begin
        drive_cycle(1'b1, 1'b0, $urandom);
      end else begin
        drive_cycle(1'b0, 1'(draw % 2), $urandom);
      end
    end
    repeat (4) drive_cycle(1'b0, 1'b0, 0);

    $display("egress M=%0d: %0d status words sent, %0d seen on egress", MULTIPLIERS, status_sent, status_seen);
    if (status_sent == 0 || status_seen != status_sent) begin
      fail("status words lost or extra control words on egress");
    end
    $display("egress M=%0d: %0d marked status words sent", MULTIPLIERS, marked_sent);
    if (marked_sent == 0) begin
      fail("no marked status word sent");
    end
    if (errors != 0) begin
      $fatal(1, "egress M=%0d: FAIL with %0d errors", MULTIPLIERS, errors);
    end
    $display("egress M=%0d: PASS", MULTIPLIERS);
    $finish;
  end

endmodule
