// Reset select testbench

module tb;

  import reset_network_pkg::*;

  localparam realtime PERIOD = 7.2727;
  localparam int LINES = 3;
  localparam int SKEWS = 2;
  localparam realtime SKEW [SKEWS] = '{0.03, 0.5};
  localparam int PULSES = 2;
  localparam realtime PULSE [PULSES] = '{1.0, 2.0};
  localparam int TEST_MODE = 2;
  localparam int SCAN_EN = 1;
  localparam int RST_N = 0;
  localparam int REPORT_LIMIT = 12;

  typedef enum {UNCHECKED, SINGLE, GROUP} window_e;
  typedef logic [2:0] line_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic partition_rst_n;
  logic partition_test_mode;
  logic partition_scan_en;
  logic [TOP_WATCHED-1:0] top_watched;
  logic [PARTITION_WATCHED-1:0] partition_watched;
  logic [TOP_RESETS-1:0] top_state;
  logic [PARTITION_RESETS-1:0] partition_state;

  window_e window = UNCHECKED;
  bit      measuring = 1'b0;
  bit      failed = 1'b0;
  string   scenario = "";
  int      failures = 0;
  int      root_hazards = 0;
  int      other_hazards = 0;
  int      failed_scenarios = 0;
  int      short_pulses = 0;
  int      top_changes [TOP_WATCHED];
  int      partition_changes [PARTITION_WATCHED];
  realtime top_shortest [TOP_WATCHED];
  realtime partition_shortest [PARTITION_WATCHED];
  string   top_shortest_in [TOP_WATCHED];
  string   partition_shortest_in [PARTITION_WATCHED];

  always #(PERIOD / 2) clk = !clk;

  // Reset logic of both levels, from the synthesized netlists
  reset_network_top u_top (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .watched  (top_watched)
  );

  // Drive the partition's pins as the top does
  if (PARTITION_RST_N < 0) begin : g_rst_n_port
    assign partition_rst_n = rst_n;
  end else begin : g_rst_n_net
    assign partition_rst_n = top_watched[PARTITION_RST_N];
  end
  if (PARTITION_TEST_MODE < 0) begin : g_test_mode_port
    assign partition_test_mode = test_mode;
  end else begin : g_test_mode_net
    assign partition_test_mode = top_watched[PARTITION_TEST_MODE];
  end
  if (PARTITION_SCAN_EN < 0) begin : g_scan_en_port
    assign partition_scan_en = scan_en;
  end else begin : g_scan_en_net
    assign partition_scan_en = top_watched[PARTITION_SCAN_EN];
  end

  reset_network_partition u_partition (
    .clk      (clk),
    .rst_n    (partition_rst_n),
    .test_mode(partition_test_mode),
    .scan_en  (partition_scan_en),
    .watched  (partition_watched)
  );

  // Stand in for the registers behind each reset
  // A toggling register keeps a bad state until a reset clears it, as a state machine would.
  for (genvar r = 0; r < TOP_RESETS; r++) begin : g_top_register
    reset_cell_dff u_register (
      .CLK    (clk),
      .D      (!top_state[r]),
      .RESET_B(top_watched[TOP_RESET_INDEX[r]]),
      .SHIFT  (scan_en),
      .Q      (top_state[r])
    );
  end
  for (genvar r = 0; r < PARTITION_RESETS; r++) begin : g_partition_register
    reset_cell_dff u_register (
      .CLK    (clk),
      .D      (!partition_state[r]),
      .RESET_B(partition_watched[PARTITION_RESET_INDEX[r]]),
      .SHIFT  (partition_scan_en),
      .Q      (partition_state[r])
    );
  end

  // Count the changes of every watched net and measure its low pulses
  for (genvar i = 0; i < TOP_WATCHED; i++) begin : g_top_monitor
    logic    last = 1'bx;
    realtime fell_at = 0.0;
    always @(top_watched[i]) begin
      if (!$isunknown(top_watched[i]) && top_watched[i] !== last) begin
        if (!$isunknown(last)) begin
          top_changes[i]++;
          if (top_watched[i] && measuring && TOP_KINDS[i] != "data") begin
            if ($realtime - fell_at < top_shortest[i]) begin
              top_shortest[i] = $realtime - fell_at;
              top_shortest_in[i] = scenario;
            end
            if ($realtime - fell_at < reset_cells_pkg::min_pulse) short_pulses++;
          end
        end
        if (!top_watched[i]) fell_at = $realtime;
        last = top_watched[i];
      end
    end
  end
  for (genvar i = 0; i < PARTITION_WATCHED; i++) begin : g_partition_monitor
    logic    last = 1'bx;
    realtime fell_at = 0.0;
    always @(partition_watched[i]) begin
      if (!$isunknown(partition_watched[i]) && partition_watched[i] !== last) begin
        if (!$isunknown(last)) begin
          partition_changes[i]++;
          if (partition_watched[i] && measuring && PARTITION_KINDS[i] != "data") begin
            if ($realtime - fell_at < partition_shortest[i]) begin
              partition_shortest[i] = $realtime - fell_at;
              partition_shortest_in[i] = scenario;
            end
            if ($realtime - fell_at < reset_cells_pkg::min_pulse) short_pulses++;
          end
        end
        if (!partition_watched[i]) fell_at = $realtime;
        last = partition_watched[i];
      end
    end
  end

  function automatic void fail(string message);
    failures++;
    failed = 1'b1;
    if (failures <= REPORT_LIMIT) $display("FAIL %s: %s", scenario, message);
  endfunction

  // Count a net that changed more than once after one event
  // Only a reset root or a register clear fails the run. The partition's pins reach a clear only through the
  // partition's select, whose output is watched, and the clock gate enables reach none.
  function automatic void note_hazard(string level, string kind, string name, int changes);
    if (kind == "reset" || kind == "clear") begin
      root_hazards++;
      fail($sformatf("hazard on %s %s of the %s, %0d changes after one event", kind, name, level, changes));
    end else begin
      other_hazards++;
      if (other_hazards <= REPORT_LIMIT)
        $display("note %s: %0d changes of %s %s of the %s after one event", scenario, changes, kind, name, level);
    end
  endfunction

  // End a window: after a single input change or a clock edge every net may change once
  function automatic void close_window();
    for (int i = 0; i < TOP_WATCHED; i++) begin
      if (window == SINGLE && top_changes[i] > 1) note_hazard("top", TOP_KINDS[i], TOP_NAMES[i], top_changes[i]);
      top_changes[i] = 0;
    end
    for (int i = 0; i < PARTITION_WATCHED; i++) begin
      if (window == SINGLE && partition_changes[i] > 1)
        note_hazard("partition", PARTITION_KINDS[i], PARTITION_NAMES[i], partition_changes[i]);
      partition_changes[i] = 0;
    end
  endfunction

  function automatic int factorial(int n);
    return n <= 1 ? 1 : n * factorial(n - 1);
  endfunction

  // Count the ways to apply a line: all changes at once, or each order at each skew
  function automatic int options(line_t from, line_t to);
    int changes = $countones(from ^ to);
    return changes < 2 ? 1 : 1 + factorial(changes) * SKEWS;
  endfunction

  // Order the changes of a line by option
  function automatic void order_changes(line_t from, line_t to, int option, ref int order [$], ref realtime skew);
    int pool [$];
    int rank;
    for (int s = 2; s >= 0; s--) if (from[s] != to[s]) pool.push_back(s);
    order = {};
    skew = 0.0;
    if (option == 0 || pool.size() < 2) begin
      order = pool;
      return;
    end
    rank = (option - 1) / SKEWS;
    skew = SKEW[(option - 1) % SKEWS];
    while (pool.size() > 0) begin
      int step = factorial(pool.size() - 1);
      order.push_back(pool[rank / step]);
      pool.delete(rank / step);
      rank = rank % step;
    end
  endfunction

  // Apply the rules of the specification and the testbench
  // test_mode changes only while rst_n is low or scan_en high, both at the moment it changes and for the
  // rest of the line, and the line on which scan_en falls, or a later one, must hold rst_n low before it rises.
  function automatic bit allowed(line_t start, line_t values [LINES], int choices [LINES]);
    line_t   now = start;
    bit      shifted = 1'b0;
    int      order [$];
    realtime skew;
    for (int l = 0; l < LINES; l++) begin
      order_changes(now, values[l], choices[l], order, skew);
      if (values[l][TEST_MODE] != now[TEST_MODE] && values[l][RST_N] && !values[l][SCAN_EN]) return 1'b0;
      if (skew > 0.0) begin
        foreach (order[j]) begin
          now[order[j]] = values[l][order[j]];
          if (order[j] == TEST_MODE && now[RST_N] && !now[SCAN_EN]) return 1'b0;
        end
      end
      if (values[l][SCAN_EN]) shifted = 1'b1;
      else if (!values[l][RST_N]) shifted = 1'b0;
      else if (shifted) return 1'b0;
      now = values[l];
    end
    return 1'b1;
  endfunction

  function automatic string signal_name(int signal);
    return signal == TEST_MODE ? "test_mode" : signal == SCAN_EN ? "scan_en" : "rst_n";
  endfunction

  function automatic string describe(bit start, line_t values [LINES], int choices [LINES]);
    string   text = start ? "capture" : "functional";
    line_t   now = {start, 2'b01};
    int      order [$];
    realtime skew;
    for (int l = 0; l < LINES; l++) begin
      order_changes(now, values[l], choices[l], order, skew);
      text = {text, $sformatf(" | tm %b se %b rst_n %b", values[l][TEST_MODE], values[l][SCAN_EN], values[l][RST_N])};
      if (order.size() > 1 && skew == 0.0) text = {text, " at once"};
      else if (order.size() > 1) begin
        text = {text, " in order"};
        foreach (order[j]) text = {text, " ", signal_name(order[j])};
        text = {text, $sformatf(" %.2f ns apart", skew)};
      end
      now = values[l];
    end
    return text;
  endfunction

  task automatic set_input(int signal, logic value);
    case (signal)
      TEST_MODE: test_mode = value;
      SCAN_EN:   scan_en = value;
      default:   rst_n = value;
    endcase
  endtask

  // Apply one line at the falling edge, then pass the rising edge
  task automatic drive_line(line_t target, int choice, bit checked);
    int      order [$];
    realtime skew;
    @(negedge clk);
    close_window();
    order_changes({test_mode, scan_en, rst_n}, target, choice, order, skew);
    window = !checked ? UNCHECKED : order.size() > 1 ? GROUP : SINGLE;
    foreach (order[j]) begin
      if (j > 0 && skew > 0.0) #(skew);
      set_input(order[j], target[order[j]]);
    end
    @(posedge clk);
    close_window();
    window = checked ? SINGLE : UNCHECKED;
  endtask

  // Reset and release in the start mode
  task automatic start_run(bit start);
    drive_line({start, 2'b00}, 0, 1'b0);
    repeat (4) drive_line({start, 2'b01}, 0, 1'b0);
    failed = 1'b0;
    measuring = 1'b1;
  endtask

  // Complete the run as the rules require, release and check the registers behind every reset
  task automatic finish_run();
    logic expected;
    if (scan_en) drive_line({test_mode, 2'b00}, 0, 1'b1);
    if (!rst_n) drive_line({test_mode, 2'b01}, 0, 1'b1);
    repeat (4) drive_line({test_mode, 2'b01}, 0, 1'b1);
    @(negedge clk);
    close_window();
    window = UNCHECKED;
    measuring = 1'b0;

    expected = top_state[0];
    for (int r = 0; r < TOP_RESETS; r++) begin
      if ($isunknown(top_state[r])) fail($sformatf("registers behind %s of the top left in an unknown state",
                                                   TOP_NAMES[TOP_RESET_INDEX[r]]));
      else if (top_state[r] !== expected) fail("registers of the top left reset on different edges");
      if (top_watched[TOP_RESET_INDEX[r]] !== 1'b1) fail($sformatf("%s of the top not released",
                                                                   TOP_NAMES[TOP_RESET_INDEX[r]]));
    end
    for (int r = 0; r < PARTITION_RESETS; r++) begin
      if ($isunknown(partition_state[r])) fail($sformatf("registers behind %s of the partition left in an unknown state",
                                                         PARTITION_NAMES[PARTITION_RESET_INDEX[r]]));
      else if (!$isunknown(expected) && partition_state[r] !== expected)
        fail("the partition and the top left reset on different edges");
      if (partition_watched[PARTITION_RESET_INDEX[r]] !== 1'b1)
        fail($sformatf("%s of the partition not released", PARTITION_NAMES[PARTITION_RESET_INDEX[r]]));
    end
    if (failed) failed_scenarios++;
  endtask

  initial begin
    bit      forbidden;
    int      run;
    int      skipped;
    realtime extra_pulse;
    string   kind;

    run = 0;
    skipped = 0;
    extra_pulse = 0.0;
    forbidden = $test$plusargs("forbidden");
    reset_cells_pkg::gate_built_select = $test$plusargs("gate_built_select");
    void'($value$plusargs("capture_pulse_ns=%f", extra_pulse));
    foreach (top_shortest[i]) top_shortest[i] = 1.0e6;
    foreach (partition_shortest[i]) partition_shortest[i] = 1.0e6;
    kind = forbidden ? "forbidden" : "allowed";
    $display("reset selects: %s orders of %0d lines, selects %s, registers need %.2f ns of low pulse", kind, LINES,
             reset_cells_pkg::gate_built_select ? "built of gates" : "as synthesized",
             reset_cells_pkg::min_pulse);

    // Run every sequence of lines the rules allow, or forbid, in every order and skew of its changes
    for (int start = 0; start < 2; start++) begin
      for (int code = 0; code < 8 ** LINES; code++) begin
        automatic line_t values [LINES];
        automatic int    counts [LINES];
        automatic int    total = 1;
        automatic line_t previous = {start[0], 2'b01};
        for (int l = 0; l < LINES; l++) begin
          values[l] = line_t'(code >> (3 * l));
          counts[l] = options(previous, values[l]);
          total *= counts[l];
          previous = values[l];
        end
        for (int variant = 0; variant < total; variant++) begin
          automatic int choices [LINES];
          automatic int rest = variant;
          for (int l = 0; l < LINES; l++) begin
            choices[l] = rest % counts[l];
            rest /= counts[l];
          end
          if (allowed({start[0], 2'b01}, values, choices) == forbidden) begin
            skipped++;
            continue;
          end
          scenario = describe(start[0], values, choices);
          start_run(start[0]);
          for (int l = 0; l < LINES; l++) drive_line(values[l], choices[l], 1'b1);
          finish_run();
          run++;
        end
      end
      $display("reset selects: %s start done, %0d runs so far, %0d failed", start ? "capture" : "functional", run,
               failed_scenarios);
    end

    // Pulse rst_n between two clock edges in capture
    for (int p = 0; p <= PULSES; p++) begin
      automatic realtime width = p < PULSES ? PULSE[p] : extra_pulse;
      if (width <= 0.0) continue;
      scenario = $sformatf("capture pulse of %.2f ns", width);
      start_run(1'b1);
      @(negedge clk);
      close_window();
      window = GROUP;
      rst_n = 1'b0;
      #(width);
      rst_n = 1'b1;
      @(posedge clk);
      close_window();
      window = SINGLE;
      finish_run();
      run++;
    end
    $display("reset selects: capture pulses done, %0d runs, %0d failed", run, failed_scenarios);

    // Report the shortest low pulse at each reset root and pin
    for (int i = 0; i < TOP_WATCHED; i++)
      if (TOP_KINDS[i] != "data" && top_shortest[i] < 1.0e6)
        $display("shortest low pulse on %s %s of the top: %.3f ns (%s)", TOP_KINDS[i], TOP_NAMES[i],
                 top_shortest[i], top_shortest_in[i]);
    for (int i = 0; i < PARTITION_WATCHED; i++)
      if (PARTITION_KINDS[i] != "data" && partition_shortest[i] < 1.0e6)
        $display("shortest low pulse on %s %s of the partition: %.3f ns (%s)", PARTITION_KINDS[i],
                 PARTITION_NAMES[i], partition_shortest[i], partition_shortest_in[i]);
    $display("reset selects: %0d runs, %0d skipped as %s, %0d low pulses under %.2f ns at reset roots and pins",
             run, skipped, forbidden ? "allowed" : "forbidden", short_pulses, reset_cells_pkg::min_pulse);
    if (run == 0) fail("no run");
    $display("reset selects: %0d hazards at reset roots and register clears, %0d at pins and data nets",
             root_hazards, other_hazards);
    if (failures != 0)
      $fatal(1, "reset selects: FAIL, %0d failures in %0d runs", failures, failed_scenarios);
    $display("reset selects: PASS");
    $finish;
  end

endmodule
