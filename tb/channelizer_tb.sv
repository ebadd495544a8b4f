// Channelizer top-level testbench

`timescale 1ns / 1ps

module channelizer_tb;

  localparam int MULTIPLIERS = 8;
  localparam int PHASES = 16;
  localparam int CADENCE = (PHASES % MULTIPLIERS == 0) ? PHASES / MULTIPLIERS : 0;
  localparam int DEPTH = 32768;
  localparam int BEAMS = 4;
  localparam int BLOCK_SLOTS = 32;
  localparam int FRAME_BLOCKS = 8;
  localparam int READ_LAG_BLOCKS = 5;
  localparam int EGRESS_LAG_SLOTS = 384;
  localparam int RELEASE_LAG = 3;
  localparam int INGRESS_LAG = 3;
  localparam int EGRESS_LAG = 2;
  localparam int STATUS_HOP = 5;
  localparam int LATENCY_LEVEL = 512;
  localparam int REPORT_LIMIT = 12;
  localparam int PROGRESS_CYCLES = 1000;

  typedef enum int {IDLE, SAMPLE, STATUS} word_kind;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] ingress_valid = '0;
  logic [3:0] ingress_control = '0;
  logic [47:0] ingress_data = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [3:0] egress_valid;
  wire [3:0] egress_control;
  wire [47:0] egress_data;
  wire [7:0] scan_out;

  channelizer dut (
    .clk(clk),
    .rst_n(rst_n),
    .ingress_valid(ingress_valid),
    .ingress_control(ingress_control),
    .ingress_data(ingress_data),
    .egress_valid(egress_valid),
    .egress_control(egress_control),
    .egress_data(egress_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  string test_name;
  string case_dir;
  real period_ns;
  logic [59:0] stimulus [DEPTH];
  logic [59:0] expected [DEPTH];
  bit pulse_at [DEPTH];
  int cycles;
  int info_cycles;
  int pulse_lines [$];
  int throughput_from;
  int throughput_to;
  bit loaded;
  bit timed_out;

  // results
  int mismatches;
  int beam_mismatches [BEAMS];
  int rule_failures;
  int latency_checks;
  int status_words;
  int samples_in_window [BEAMS];
  int setup_failures;
  int pulses;

  // segment state since the last reset release
  bit running;
  bit rst_seen;
  longint origin;
  longint unchecked_until = -1;
  bit control_seen;
  longint next_frame;
  longint next_status;
  bit have_first [BEAMS];
  int first_value [BEAMS];
  longint first_ingress [BEAMS];
  longint first_slot [BEAMS];
  longint last_sample [BEAMS];
  bit steady [BEAMS];

  // slot timebase
  function automatic bit is_sample_slot(longint cycle);
    return (cycle * MULTIPLIERS) % PHASES + MULTIPLIERS >= PHASES;
  endfunction

  function automatic longint slot_of(longint cycle);
    return (cycle + 1) * MULTIPLIERS / PHASES - 1;
  endfunction

  function automatic longint cycle_of(longint slot);
    return (PHASES * (slot + 1) + MULTIPLIERS - 1) / MULTIPLIERS - 1;
  endfunction

  function automatic longint next_control(longint cycle);
    longint candidate = cycle + 1;
    while (is_sample_slot(candidate)) candidate++;
    return candidate;
  endfunction

  function automatic longint first_sample_slot_from(longint cycle);
    longint candidate = cycle;
    while (!is_sample_slot(candidate)) candidate++;
    return candidate;
  endfunction

  // Egress cycle of the status word of read-side frame `frame`
  function automatic longint status_egress(longint frame);
    longint start = cycle_of(BLOCK_SLOTS * (FRAME_BLOCKS * frame + READ_LAG_BLOCKS));
    longint launch = next_control(start);
    return next_control(launch + STATUS_HOP) + EGRESS_LAG;
  endfunction

  function automatic int signed_data(logic [11:0] data);
    return int'($signed(data));
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  // load case files
  task automatic fail_setup(string message);
    $display("BENCH FAIL: %s", message);
    setup_failures++;
  endtask

  // Read the pulse lines from the pulses key
  task automatic read_pulses(string list);
    int value = -1;
    byte character;
    for (int i = 0; i <= list.len(); i++) begin
      character = i < list.len() ? list.getc(i) : " ";
      if (character >= "0" && character <= "9") begin
        value = (value < 0 ? 0 : 10 * value) + (character - "0");
      end else if (character == " " || character == "\n" || character == "\r") begin
        if (value >= 0) pulse_lines.push_back(value);
        value = -1;
      end else begin
        fail_setup({"unreadable pulses in info.txt: ", list});
        return;
      end
    end
  endtask

  task automatic load_case();
    int handle;
    string line;
    int value;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail_setup("no +test=NAME given");
      return;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.2727;
    case_dir = {"tests/cases/", test_name};
    $display("case %s, clock period %0.4f ns", case_dir, period_ns);

    handle = $fopen({case_dir, "/info.txt"}, "r");
    if (handle == 0) begin
      fail_setup({"cannot read ", case_dir, "/info.txt"});
      return;
    end
    info_cycles = -1;
    throughput_from = -1;
    throughput_to = -1;
    while ($fgets(line, handle) > 0) begin
      if ($sscanf(line, "cycles=%d", value) == 1) info_cycles = value;
      if ($sscanf(line, "throughput_from=%d", value) == 1) throughput_from = value;
      if ($sscanf(line, "throughput_to=%d", value) == 1) throughput_to = value;
      if (line.substr(0, 6) == "pulses=") read_pulses(line.substr(7, line.len() - 1));
    end
    $fclose(handle);

    foreach (pulse_at[i]) pulse_at[i] = 1'b0;
    foreach (stimulus[i]) stimulus[i] = '1;
    foreach (expected[i]) expected[i] = '1;
    handle = $fopen({case_dir, "/stimulus.hex"}, "r");
    if (handle == 0) begin
      fail_setup({"cannot read ", case_dir, "/stimulus.hex"});
      return;
    end
    $fclose(handle);
    handle = $fopen({case_dir, "/expected.hex"}, "r");
    if (handle == 0) begin
      fail_setup({"cannot read ", case_dir, "/expected.hex"});
      return;
    end
    $fclose(handle);
    $readmemh({case_dir, "/stimulus.hex"}, stimulus);
    $readmemh({case_dir, "/expected.hex"}, expected);

    // Count lines by the sentinel in the unused top bit
    cycles = 0;
    while (cycles < DEPTH && stimulus[cycles][59] == 1'b0) cycles++;
    value = 0;
    while (value < DEPTH && expected[value][59:56] == 4'b0000) value++;
    if (cycles == 0 || cycles >= DEPTH) fail_setup($sformatf("stimulus has %0d lines", cycles));
    if (value != cycles) fail_setup($sformatf("expected has %0d lines, stimulus %0d", value, cycles));
    if (info_cycles != cycles) fail_setup($sformatf("info.txt gives cycles=%0d, files have %0d", info_cycles, cycles));
    if (throughput_from >= 0 && (throughput_to <= throughput_from + 100 || throughput_to > cycles))
      fail_setup($sformatf("throughput window %0d to %0d is unusable", throughput_from, throughput_to));
    check_modes();
    check_pulses();
    $display("loaded %0d cycles", cycles);
  endtask

  // Hold the stimulus to the mode rules that the segment timing relies on
  // test_mode may change only in reset or shift, and every shift must end in a reset, because the design's
  // state after a shift is whatever the scan chains held.
  task automatic check_modes();
    bit shifted = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      if (i > 0 && stimulus[i][58] != stimulus[i - 1][58] && stimulus[i][56] && !stimulus[i][57])
        fail_setup($sformatf("line %0d: test_mode changes outside reset and shift", i));
      if (stimulus[i][57]) shifted = 1'b1;
      else if (!stimulus[i][56]) shifted = 1'b0;
      else if (shifted) begin
        fail_setup($sformatf("line %0d: rst_n rises after a shift without a reset", i));
        shifted = 1'b0;
      end
    end
  endtask

  // Hold the pulse lines to capture after a first reset
  task automatic check_pulses();
    bit reset_seen = 1'b0;
    int previous = -1;
    foreach (pulse_lines[k]) begin
      int line = pulse_lines[k];
      if (line <= previous || line >= cycles) begin
        fail_setup($sformatf("pulse line %0d is out of order or past the end", line));
        continue;
      end
      for (int i = previous + 1; i < line; i++)
        if (!stimulus[i][56]) reset_seen = 1'b1;
      if (!reset_seen)
        fail_setup($sformatf("pulse on line %0d before the first reset", line));
      if (stimulus[line][58:56] != 3'b101)
        fail_setup($sformatf("pulse on line %0d outside capture or with rst_n low", line));
      pulse_at[line] = 1'b1;
      previous = line;
    end
  endtask

  // report helpers
  task automatic rule_failure(longint cycle, int beam, string message);
    rule_failures++;
    if (rule_failures <= REPORT_LIMIT)
      $display("RULE cycle %0d (cycle %0d after release) beam %0d: %s", cycle, running ? cycle - origin : -1,
               beam, message);
  endtask

  // start a segment at a reset release
  // In test mode the resets follow rst_n directly, so the first normal edge ends the release cycle.
  task automatic start_segment(longint cycle, bit test);
    running = 1'b1;
    origin = cycle + (test ? 0 : RELEASE_LAG);
    control_seen = 1'b0;
    next_frame = 0;
    next_status = status_egress(0);
    for (int b = 0; b < BEAMS; b++) begin
      have_first[b] = 1'b0;
      steady[b] = 1'b1;
      last_sample[b] = 0;
    end
  endtask

  // drive one stimulus line and follow the ingress side
  task automatic apply(longint cycle);
    logic [59:0] line = stimulus[cycle];
    longint c;
    rst_n = line[56];
    scan_en = line[57];
    test_mode = line[58];
    for (int b = 0; b < BEAMS; b++) begin
      ingress_valid[b] = line[14 * b + 13];
      ingress_control[b] = line[14 * b + 12];
      ingress_data[12 * b +: 12] = line[14 * b +: 12];
    end

    // Leave the egress unchecked in shift and in the cycle after it, which shows what the chains held
    if (line[57]) begin
      unchecked_until = cycle + 1;
      running = 1'b0;
      rst_seen = 1'b1;
      return;
    end
    if (!line[56]) begin
      running = 1'b0;
      rst_seen = 1'b1;
      return;
    end

    // A pulse between the edges of this line makes it cycle 0 of a new run
    if (pulse_at[cycle]) begin
      running = 1'b0;
      rst_seen = 1'b1;
    end
    if (!running) begin
      if (!rst_seen) return;
      start_segment(cycle, line[58]);
    end

    c = cycle - origin;
    if (c < 0) return;
    for (int b = 0; b < BEAMS; b++) begin
      if (line[14 * b + 13] && line[14 * b + 12]) begin
        control_seen = 1'b1;
        steady[b] = 1'b0;
      end else if (line[14 * b + 13]) begin
        if (!have_first[b]) begin
          have_first[b] = 1'b1;
          first_value[b] = signed_data(line[14 * b +: 12]);
          first_ingress[b] = c;
          first_slot[b] = slot_of(first_sample_slot_from(c + INGRESS_LAG));
        end else if (CADENCE == 0 || c - last_sample[b] != CADENCE) begin
          steady[b] = 1'b0;
        end
        last_sample[b] = c;
      end else if (have_first[b] && (CADENCE == 0 || c - last_sample[b] > CADENCE)) begin
        steady[b] = 1'b0;
      end
    end
  endtask

  // Pulse rst_n low between the falling and the rising edge, so that no edge samples it
  // The egress must be all zero from the pulse on, which the next edge would hide, so it is checked before then.
  task automatic pulse_reset(longint cycle);
    #(period_ns / 16.0);
    rst_n = 1'b0;
    #(period_ns / 4.0);
    rst_n = 1'b1;
    pulses++;
    #(period_ns / 16.0);
    for (int b = 0; b < BEAMS; b++)
      if ({egress_valid[b], egress_control[b], egress_data[12 * b +: 12]} !== 14'd0)
        rule_failure(cycle, b, $sformatf("word %h after the reset pulse",
                                         {egress_valid[b], egress_control[b], egress_data[12 * b +: 12]}));
  endtask

  // compare egress with the expected words
  task automatic compare(longint cycle);
    logic [13:0] want;
    logic [13:0] got;
    for (int b = 0; b < BEAMS; b++) begin
      want = expected[cycle][14 * b +: 14];
      got = {egress_valid[b], egress_control[b], egress_data[12 * b +: 12]};
      if (got !== want) begin
        mismatches++;
        beam_mismatches[b]++;
        if (mismatches <= REPORT_LIMIT)
          $display("MISMATCH cycle %0d (cycle %0d after release) beam %0d: got %h expected %h",
                   cycle, running ? cycle - origin : -1, b, got, want);
      end
    end
  endtask

  // check the port timing rules of the specification
  task automatic check_rules(longint cycle);
    word_kind kind = IDLE;
    longint e;
    longint s;
    longint slot = -1;
    int y;
    int limit;
    if (running && cycle >= origin) begin
      e = cycle - origin;
      s = e - EGRESS_LAG;
      if (s >= 0 && is_sample_slot(s)) begin
        kind = SAMPLE;
        slot = slot_of(s);
      end else if (s >= 0 && e == next_status) begin
        kind = STATUS;
      end
    end

    for (int b = 0; b < BEAMS; b++) begin
      case (kind)
        IDLE: if ({egress_valid[b], egress_control[b], egress_data[12 * b +: 12]} !== 14'd0)
          rule_failure(cycle, b, $sformatf("word %h where the egress must be idle",
                                           {egress_valid[b], egress_control[b], egress_data[12 * b +: 12]}));
        SAMPLE: if (egress_valid[b] !== 1'b1 || egress_control[b] !== 1'b0)
          rule_failure(cycle, b, $sformatf("no sample in the egress slot of slot %0d", slot));
        STATUS: if (egress_valid[b] !== 1'b1 || egress_control[b] !== 1'b1)
          rule_failure(cycle, b, $sformatf("no status word of frame %0d", next_frame));
        default: ;
      endcase
    end

    if (kind == SAMPLE) begin
      for (int b = 0; b < BEAMS; b++) begin
        y = signed_data(egress_data[12 * b +: 12]);
        if (slot < EGRESS_LAG_SLOTS && egress_data[12 * b +: 12] !== 12'd0)
          rule_failure(cycle, b, $sformatf("egress slot %0d is %0d, must be zero before slot %0d",
                                           slot, y, EGRESS_LAG_SLOTS));
        if (have_first[b] && !control_seen && magnitude(first_value[b]) >= LATENCY_LEVEL) begin
          limit = magnitude(first_value[b]) / 8;
          if (slot == first_slot[b] + EGRESS_LAG_SLOTS - 1 && magnitude(y) > limit)
            rule_failure(cycle, b, $sformatf("egress %0d one slot before the first ingress sample %0d is due",
                                             y, first_value[b]));
          if (slot == first_slot[b] + EGRESS_LAG_SLOTS) begin
            latency_checks++;
            if (magnitude(y - first_value[b]) > limit)
              rule_failure(cycle, b, $sformatf("first ingress sample %0d (cycle %0d) is not at egress after %0d cycles, got %0d",
                                               first_value[b], first_ingress[b], e - first_ingress[b], y));
            else
              $display("latency beam %0d: ingress cycle %0d, egress cycle %0d, %0d cycles",
                       b, first_ingress[b], e, e - first_ingress[b]);
          end
        end
      end
    end

    if (kind == STATUS) begin
      status_words++;
      for (int b = 0; b < BEAMS; b++) begin
        if (!control_seen && egress_data[12 * b + 11] !== 1'b0)
          rule_failure(cycle, b, "control overflow flagged with no control word since reset");
        if (!control_seen && egress_data[12 * b +: 9] !== 9'd0)
          rule_failure(cycle, b, $sformatf("status %h: configuration or packet flags with no control word since reset",
                                           egress_data[12 * b +: 12]));
        if (steady[b] && egress_data[12 * b + 9 +: 2] !== 2'd0)
          rule_failure(cycle, b, $sformatf("status %h: underrun or overrun flagged for a source at the slot rate",
                                           egress_data[12 * b +: 12]));
      end
      if (next_frame == 0)
        $display("first status at cycle %0d after release: %h %h %h %h", e,
                 egress_data[47:36], egress_data[35:24], egress_data[23:12], egress_data[11:0]);
      next_frame++;
      next_status = status_egress(next_frame);
    end
  endtask

  // count egress samples in the throughput window
  task automatic count_throughput(longint cycle);
    if (throughput_from < 0 || cycle < throughput_from || cycle >= throughput_to) return;
    for (int b = 0; b < BEAMS; b++)
      if (egress_valid[b] === 1'b1 && egress_control[b] === 1'b0) samples_in_window[b]++;
  endtask

  // run every cycle of the case
  task automatic run_case();
    for (longint cycle = 0; cycle < cycles; cycle++) begin
      if (rst_seen && cycle > unchecked_until) begin
        compare(cycle);
        check_rules(cycle);
      end
      count_throughput(cycle);
      apply(cycle);
      if (pulse_at[cycle]) pulse_reset(cycle);
      if (cycle % PROGRESS_CYCLES == PROGRESS_CYCLES - 1)
        $display("cycle %0d: %0d mismatches, %0d rule failures", cycle + 1, mismatches, rule_failures);
      @(negedge clk);
    end
  endtask

  // print results and figures
  task automatic summarize();
    int least;
    int rate;
    $display("cycles %0d, mismatches %0d (beams %0d %0d %0d %0d), rule failures %0d",
             cycles, mismatches, beam_mismatches[0], beam_mismatches[1], beam_mismatches[2],
             beam_mismatches[3], rule_failures);
    $display("status words %0d, first-sample latency checks %0d", status_words, latency_checks);
    if (pulse_lines.size() > 0) $display("reset pulses %0d of %0d", pulses, pulse_lines.size());
    $display("FIGURE cycles %0d", cycles);
    if (throughput_from < 0) return;
    least = samples_in_window[0];
    for (int b = 1; b < BEAMS; b++)
      if (samples_in_window[b] < least) least = samples_in_window[b];
    rate = least * 1000 / (throughput_to - throughput_from);
    $display("FIGURE beam_samples_per_kcycle %0d", rate);
    $display("FIGURE steady_from_ns %0d", int'(throughput_from * period_ns));
    $display("FIGURE steady_to_ns %0d", int'(throughput_to * period_ns));
    if (rate < 1000 * MULTIPLIERS / PHASES) begin
      $display("throughput %0d samples per 1,000 cycles is below the slot rate", rate);
      rule_failures++;
    end
  endtask

  // clock
  initial begin
    wait (loaded);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // watchdog
  initial begin
    wait (loaded);
    #(period_ns * (cycles + 100));
    timed_out = 1'b1;
    $display("BENCH FAIL: watchdog after %0d cycles", cycles + 100);
    $finish;
  end

  // main sequence
  initial begin
    load_case();
    if (setup_failures == 0) begin
      loaded = 1'b1;
      run_case();
      summarize();
    end
    if (!timed_out && setup_failures == 0 && mismatches == 0 && rule_failures == 0 && status_words > 0
        && pulses == pulse_lines.size())
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
