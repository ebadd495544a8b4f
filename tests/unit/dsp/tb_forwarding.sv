// Partition control-word and status-word forwarding testbench

module tb;

  parameter int MULTIPLIERS = 8;

  typedef struct {
    int          cycle;
    logic [15:0] data;
  } expected_word;

  logic        clk;
  logic        rst_n;
  logic [3:0]  scan_out;
  logic        beam_in_valid;
  logic        beam_in_control;
  logic [11:0] beam_in_data;
  logic        beam_out_valid;
  logic        beam_out_control;
  logic [11:0] beam_out_data;
  logic        subband_in_valid;
  logic        subband_in_control;
  logic [15:0] subband_in_data;
  logic        subband_out_valid;
  logic        subband_out_control;
  logic        subband_out_frame;
  logic [15:0] subband_out_data;
  logic [13:0] thru_beam_in_west;
  logic [18:0] thru_subband_in_west;
  logic [13:0] thru_beam_out_east;
  logic [18:0] thru_subband_out_east;

  int           cycle;
  int           errors;
  int           control_seen;
  int           status_seen;
  bit           check_upstream;
  expected_word upstream_queue [$];
  expected_word status_queue [$];
  int           last_control_cycle;
  logic [11:0]  control_requests [$];
  int           sample_mode;
  bit           burst;

  beam_port #(.MULTIPLIERS(MULTIPLIERS)) u_dut (
    .clk, .rst_n, .scan_en(1'b0), .test_mode(1'b0), .scan_in(4'd0), .scan_out,
    .beam_in_valid, .beam_in_control, .beam_in_data,
    .beam_out_valid, .beam_out_control, .beam_out_data,
    .subband_in_valid, .subband_in_control, .subband_in_frame(1'b0), .subband_in_data,
    .subband_out_valid, .subband_out_control, .subband_out_frame, .subband_out_data,
    .thru_beam_in_east(14'd0), .thru_beam_in_west,
    .thru_subband_in_east(19'd0), .thru_subband_in_west,
    .thru_beam_out_west(14'd0), .thru_beam_out_east,
    .thru_subband_out_west(19'd0), .thru_subband_out_east
  );

  initial begin
    clk = 1'b0;
    forever #3.6 clk = !clk;
  end

  // Number cycles from the partition's release; cycle 0 has phase 0
  always @(posedge clk) begin
    if (!u_dut.local_rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  function automatic bit sample_cycle(input int c);
    return (c * MULTIPLIERS) % 16 + MULTIPLIERS >= 16;
  endfunction

  // First control slot in cycle c or later
  function automatic int control_from(input int c);
    int candidate;
    candidate = c;
    while (sample_cycle(candidate)) begin
      candidate++;
    end
    return candidate;
  endfunction

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // Drive the beam ingress: queued control words, else samples
  // A control word presented in cycle c is in the input register in cycle c + 1 and can leave in a control slot
  // from cycle c + 2 on. The steady source follows the slot pattern three cycles ahead, one sample per slot, and
  // sends control words only in the cycle after a sample. A fixed period of 16 / MULTIPLIERS cycles would
  // exceed the slot rate at 5 and 7 multipliers and raise the overrun flag.
  always @(negedge clk) begin
    int slot;
    beam_in_valid <= 1'b0;
    beam_in_control <= 1'b0;
    beam_in_data <= 12'd0;
    if (u_dut.local_rst_n) begin
      if (control_requests.size() > 0 && (burst || (sample_cycle(cycle + 2) && !sample_cycle(cycle + 3)))) begin
        beam_in_valid <= 1'b1;
        beam_in_control <= 1'b1;
        beam_in_data <= control_requests[0];
        if (check_upstream) begin
          slot = control_from(cycle + 2 > last_control_cycle + 1 ? cycle + 2 : last_control_cycle + 1);
          last_control_cycle = slot;
          upstream_queue.push_back('{slot + 1, {4'd0, control_requests[0]}});
        end
        void'(control_requests.pop_front());
      end else if (sample_mode == 2 || (sample_mode == 1 && sample_cycle(cycle + 3))) begin
        beam_in_valid <= 1'b1;
        beam_in_data <= 12'($urandom);
      end
    end
  end

  // Present a status word on the sub-band pins in this cycle, expected on the egress with the given flags
  // The input register holds it in the next cycle, and the egress sends it in a control slot one cycle later.
  task automatic send_status(input logic [11:0] word, input logic [2:0] flags);
    int slot;
    subband_in_valid = 1'b1;
    subband_in_control = 1'b1;
    subband_in_data = {4'd0, word};
    slot = control_from(cycle + 2);
    status_queue.push_back('{slot + 1, {4'd0, word | {flags, 9'd0}}});
    @(negedge clk);
    subband_in_valid = 1'b0;
    subband_in_control = 1'b0;
    subband_in_data = 16'd0;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Wait until every queued control word has been presented
  task automatic drain_requests();
    while (control_requests.size() > 0) begin
      @(negedge clk);
    end
  endtask

  // Compare the control words of both output streams with the expected ones
  always @(negedge clk) begin
    if (u_dut.local_rst_n) begin
      if (check_upstream && subband_out_valid && subband_out_control) begin
        control_seen++;
        if (upstream_queue.size() == 0) begin
          fail($sformatf("unexpected upstream control word %h", subband_out_data));
        end else begin
          if (upstream_queue[0].cycle != cycle || upstream_queue[0].data !== subband_out_data
              || subband_out_frame !== 1'b0) begin
            fail($sformatf("upstream control word %h frame %b, expected %h in cycle %0d", subband_out_data,
                           subband_out_frame, upstream_queue[0].data, upstream_queue[0].cycle));
          end
          void'(upstream_queue.pop_front());
        end
      end else if (upstream_queue.size() > 0 && upstream_queue[0].cycle <= cycle) begin
        fail($sformatf("upstream control word %h missing", upstream_queue[0].data));
        void'(upstream_queue.pop_front());
      end

      if (beam_out_valid && beam_out_control) begin
        status_seen++;
        if (status_queue.size() == 0) begin
          fail($sformatf("unexpected egress status word %h", beam_out_data));
        end else begin
          if (status_queue[0].cycle != cycle || status_queue[0].data[11:0] !== beam_out_data) begin
            fail($sformatf("egress status word %h, expected %h in cycle %0d", beam_out_data,
                           status_queue[0].data[11:0], status_queue[0].cycle));
          end
          void'(status_queue.pop_front());
        end
      end else if (status_queue.size() > 0 && status_queue[0].cycle <= cycle) begin
        fail($sformatf("egress status word %h missing", status_queue[0].data[11:0]));
        void'(status_queue.pop_front());
      end

      if (!beam_out_valid && beam_out_data !== 12'd0) begin
        fail("idle egress word with data");
      end
      if (!subband_out_valid && (subband_out_control || subband_out_frame || subband_out_data !== 16'd0)) begin
        fail("idle upstream word with data");
      end
    end
  end

  function automatic logic [2:0] flags();
    return {u_dut.u_ingress.control_overflow_flag, u_dut.u_ingress.overrun_flag, u_dut.u_ingress.underrun_flag};
  endfunction

  task automatic expect_flags(input string step, input logic [2:0] want);
    if (flags() !== want) begin
      fail($sformatf("%s: partition flags %b, expected %b", step, flags(), want));
    end
  endtask

  initial begin
    errors = 0;
    control_seen = 0;
    status_seen = 0;
    last_control_cycle = -1;
    check_upstream = 1'b1;
    sample_mode = 0;
    burst = 1'b0;
    rst_n = 1'b0;
    subband_in_valid = 1'b0;
    subband_in_control = 1'b0;
    subband_in_data = 16'd0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (u_dut.local_rst_n === 1'b1);
    @(negedge clk);

    // Forward control words upstream among samples at the slot rate, in bursts and spaced
    $display("tb: control words upstream");
    sample_mode = 1;
    for (int n = 0; n < 24; n++) begin
      control_requests.push_back(12'($urandom));
      if (n % 4 == 3) begin
        drain_requests();
        wait_cycles(3 + n);
      end
    end
    control_requests.push_back(12'h800);
    control_requests.push_back(12'hfff);
    drain_requests();
    wait_cycles(40);

    // Status words with no partition flag pass unchanged, including bits 11 to 9
    $display("tb: status words, no flags");
    expect_flags("steady source", 3'b000);
    send_status(12'h1a5, 3'b000);
    wait_cycles(7);
    send_status(12'he3c, 3'b000);
    wait_cycles(3);
    send_status(12'h2c3, 3'b000);
    wait_cycles(40);

    // Underrun: the source pauses
    $display("tb: partition flags ORed into status words");
    sample_mode = 0;
    wait_cycles(12);
    sample_mode = 1;
    wait_cycles(2);
    expect_flags("pause", 3'b001);
    send_status(12'h055, 3'b001);
    wait_cycles(40);

    // Overrun: samples in every cycle
    sample_mode = 2;
    wait_cycles(12);
    sample_mode = 1;
    wait_cycles(2);
    expect_flags("samples in every cycle", 3'b011);
    send_status(12'h000, 3'b011);
    wait_cycles(40);

    // Control overflow: control words in consecutive cycles, more than the control slots take at 4 multipliers
    check_upstream = 1'b0;
    burst = 1'b1;
    for (int n = 0; n < 24; n++) begin
      control_requests.push_back(12'(n));
    end
    drain_requests();
    burst = 1'b0;
    wait_cycles(40);
    expect_flags("control words in every cycle", 3'b111);
    send_status(12'h0ff, 3'b111);
    wait_cycles(40);
    send_status(12'h000, 3'b111);
    wait_cycles(40);

    if (upstream_queue.size() != 0 || status_queue.size() != 0) begin
      fail($sformatf("%0d control words and %0d status words still expected", upstream_queue.size(),
                     status_queue.size()));
    end
    $display("tb: %0d control words and %0d status words checked", control_seen, status_seen);
    if (control_seen != 26 || status_seen != 7) begin
      fail("too few words checked");
    end
    if (errors == 0) begin
      $display("tb: PASS");
    end else begin
      $error("tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
