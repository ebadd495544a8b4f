// Guard map testbench

`timescale 1ns / 1ps

module tb;

  localparam real PERIOD = 7.2727;
  // Block m is read in block m + 5; each configuration runs for four blocks after that.
  localparam int FIRST_READ_BLOCK = 5;
  localparam int BLOCKS_PER_CONFIGURATION = 4;
  localparam int RANDOM_CONFIGURATIONS = 24;

  logic        clk = 1'b0;
  logic        reset_n = 1'b1;
  logic        sample_slot;
  logic        control_slot;
  logic [4:0]  position;
  logic [2:0]  block;
  logic        page;

  logic [31:0][7:0]  schedule;
  logic [31:0][14:0] routing;
  logic [31:0][15:0] resolved_routing;
  logic [3:0][31:0][1:0] schedule_column;
  logic [3:0][1:0] read_bank;
  logic [3:0][3:0] read_pair;
  logic [3:0]  sample_valid;
  logic [3:0]  sample_frame;
  logic [3:0][1:0] sample_bank;
  logic [3:0]  sample_half;
  logic [3:0]  sample_zero;
  logic [3:0]  sample_negate;

  slot_generator u_slot_generator (
    .clk         (clk),
    .rst_n       (reset_n),
    .sample_slot (sample_slot),
    .control_slot(control_slot),
    .position    (position),
    .block       (block),
    .page        (page)
  );

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      for (int k = 0; k < 32; k++) begin
        schedule_column[o][k] = schedule[k][2 * o +: 2];
      end
    end
  end

  for (genvar o = 0; o < 4; o++) begin : gen_sequencer
    read_sequencer u_read_sequencer (
      .clk            (clk),
      .reset_n        (reset_n),
      .sample_slot    (sample_slot),
      .slot_position  (position),
      .slot_block     (block),
      .slot_page      (page),
      .schedule_column(schedule_column[o]),
      .routing_groups (resolved_routing[8 * o +: 8]),
      .read_bank      (read_bank[o]),
      .read_pair      (read_pair[o]),
      .sample_valid   (sample_valid[o]),
      .sample_frame   (sample_frame[o]),
      .sample_bank    (sample_bank[o]),
      .sample_half    (sample_half[o]),
      .sample_zero    (sample_zero[o]),
      .sample_negate  (sample_negate[o])
    );
  end

  always #(PERIOD / 2.0) clk = !clk;

  // Hold each group as the tables do: first destination, last destination, shift
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      int first;
      int shift;
      first = int'(routing[k][14:10]);
      shift = int'(routing[k][4:0]) - first;
      resolved_routing[k] = {5'(first), routing[k][9:5], 6'(shift)};
    end
  end

  typedef struct {
    int valid;
    int frame;
    int bank;
    int covered;
    int source;
    int zero;
    int negate;
  } expectation;

  int cycle = -10;
  int errors = 0;
  int checks = 0;
  int zero_count = 0;
  int negate_count = 0;
  int last_change = -10;
  bit mutate;
  string configuration;
  expectation pending_slot [int];
  logic [1:0] address_bank [int][4];
  logic [3:0] address_pair [int][4];

  // Resolved map of the specification: the lowest covering group decides, and a source outside 0 to 31
  // leaves the position uncovered
  function automatic void resolve(int o, int k, output int group, output int source);
    int first;
    int last;
    int first_source;
    group = -1;
    source = 0;
    if (k < 0 || k > 31) begin
      return;
    end
    for (int g = 0; g < 8; g++) begin
      first = int'(routing[8 * o + g][14:10]);
      last = int'(routing[8 * o + g][9:5]);
      first_source = int'(routing[8 * o + g][4:0]);
      if (first <= k && k <= last) begin
        if (first_source + k - first >= 0 && first_source + k - first <= 31) begin
          group = g;
          source = first_source + k - first;
        end
        return;
      end
    end
  endfunction

  function automatic expectation predict(int o, int k, int slot_block_number);
    expectation e;
    int group;
    int source;
    int left_group;
    int right_group;
    int unused_source;
    bit left_differs;
    bit right_differs;
    int shift;
    int bank;
    resolve(o, k, group, source);
    resolve(o, k - 1, left_group, unused_source);
    resolve(o, k + 1, right_group, unused_source);
    bank = int'(schedule[k][2 * o +: 2]);
    if (k == 0) begin
      left_differs = source != 0;
    end else begin
      left_differs = (left_group != group) || (int'(schedule[k - 1][2 * o +: 2]) != bank);
    end
    if (k == 31) begin
      right_differs = source != 31;
    end else begin
      right_differs = (right_group != group) || (int'(schedule[k + 1][2 * o +: 2]) != bank);
    end
    if (mutate) begin
      right_differs = right_group != group;
    end
    e.valid = 1;
    e.frame = int'((k == 0) && (slot_block_number % 8 == FIRST_READ_BLOCK));
    e.bank = bank;
    e.covered = int'(group >= 0);
    e.source = source;
    e.zero = int'((slot_block_number < FIRST_READ_BLOCK) || (group < 0) || left_differs || right_differs);
    shift = group >= 0 ? int'(routing[8 * o + group][14:10]) - int'(routing[8 * o + group][4:0]) : 0;
    e.negate = int'((shift % 2 != 0) && ((slot_block_number - FIRST_READ_BLOCK) % 2 != 0));
    return e;
  endfunction

  task automatic check(string what, int value, int expected);
    checks++;
    if (value != expected) begin
      errors++;
      if (errors < 20) begin
        $error("%s, cycle %0d: %s is %0d, expected %0d", configuration, cycle, what, value, expected);
      end
    end
  endtask

  // Record the address outputs of every cycle, predict every sample slot and compare it two cycles later
  // The address of a slot is checked in the cycle before it.
  always @(negedge clk) begin
    expectation e;
    int slot_block_number;
    if (reset_n) begin
      for (int o = 0; o < 4; o++) begin
        address_bank[cycle][o] = read_bank[o];
        address_pair[cycle][o] = read_pair[o];
      end
    end
    if (reset_n && sample_slot) begin
      slot_block_number = ((cycle - 1) / 2) / 32;
      if (4'(slot_block_number) != {page, block}) begin
        $error("cycle %0d: slot generator shows block %0d, expected %0d", cycle, {page, block}, slot_block_number);
        errors++;
      end
      for (int o = 0; o < 4; o++) begin
        e = predict(o, int'(position), slot_block_number);
        // Skip slots whose pipeline saw the tables change
        if (cycle - last_change > 3) begin
          pending_slot[cycle * 4 + o] = e;
          check($sformatf("address bank of output %0d position %0d", o, position), int'(address_bank[cycle - 1][o]),
              e.bank);
          // Position 0 is read at pair 0 whatever the tables
          if (position == 5'd0) begin
            check($sformatf("address pair of output %0d position 0", o), int'(address_pair[cycle - 1][o]), 0);
          end else if (e.covered != 0) begin
            check($sformatf("address pair of output %0d position %0d", o, position), int'(address_pair[cycle - 1][o]),
                e.source / 2);
          end
        end
      end
    end
    for (int o = 0; o < 4; o++) begin
      if (pending_slot.exists((cycle - 2) * 4 + o)) begin
        e = pending_slot[(cycle - 2) * 4 + o];
        pending_slot.delete((cycle - 2) * 4 + o);
        check($sformatf("valid of output %0d", o), int'(sample_valid[o]), e.valid);
        check($sformatf("frame of output %0d", o), int'(sample_frame[o]), e.frame);
        check($sformatf("bank of output %0d", o), int'(sample_bank[o]), e.bank);
        check($sformatf("zero of output %0d", o), int'(sample_zero[o]), e.zero);
        if (e.zero == 0) begin
          check($sformatf("half of output %0d", o), int'(sample_half[o]), e.source % 2);
          check($sformatf("negate of output %0d", o), int'(sample_negate[o]), e.negate);
          negate_count += e.negate;
        end else begin
          zero_count++;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (reset_n) begin
      cycle <= cycle + 1;
    end
  end

  // Table settings
  function automatic logic [14:0] group_of(int first, int last, int source);
    return {5'(first), 5'(last), 5'(source)};
  endfunction

  task automatic straight_through();
    for (int k = 0; k < 32; k++) begin
      schedule[k] = 8'b11_10_01_00;
      routing[k] = (k % 8 == 0) ? group_of(0, 31, 0) : group_of(31, 0, 0);
    end
  endtask

  function automatic logic [7:0] random_permutation();
    int banks[4] = '{0, 1, 2, 3};
    logic [7:0] entry;
    banks.shuffle();
    for (int o = 0; o < 4; o++) begin
      entry[2 * o +: 2] = 2'(banks[o]);
    end
    return entry;
  endfunction

  // Change the tables at a negative edge and run BLOCKS blocks
  task automatic apply(string name);
    configuration = name;
    last_change = cycle;
    repeat (64 * BLOCKS_PER_CONFIGURATION) @(negedge clk);
  endtask

  initial begin
    mutate = $test$plusargs("bad_expectation");
    straight_through();
    #1 reset_n = 1'b0;
    @(negedge clk);
    @(negedge clk);
    reset_n = 1'b1;
    cycle = 0;

    // Reset state, from before the first written block
    apply("straight through");

    // Band edges: position 0 from source 10 is a guard, source 0 and 31 at the edges are not
    straight_through();
    routing[0] = group_of(0, 11, 10);
    routing[1] = group_of(12, 31, 12);
    routing[8] = group_of(0, 31, 0);
    routing[16] = group_of(0, 19, 1);
    routing[17] = group_of(20, 31, 20);
    routing[24] = group_of(1, 31, 0);
    apply("band edges");

    // Shifted groups, odd shifts negated in odd blocks
    straight_through();
    for (int o = 0; o < 4; o++) begin
      routing[8 * o] = group_of(5, 20, 3);
      routing[8 * o + 1] = group_of(21, 31, 0);
      routing[8 * o + 2] = group_of(0, 4, 27 - o);
    end
    apply("shifted edges");

    // Overlapping groups: the lower group wins, and the map decides the guards
    straight_through();
    routing[0] = group_of(0, 15, 0);
    routing[1] = group_of(8, 31, 0);
    routing[8] = group_of(4, 12, 4);
    routing[9] = group_of(0, 31, 0);
    routing[16] = group_of(20, 31, 25);
    routing[17] = group_of(0, 31, 0);
    routing[24] = group_of(10, 9, 0);
    routing[25] = group_of(0, 31, 0);
    routing[26] = group_of(3, 3, 3);
    apply("overlapping groups");

    // A group whose source runs past 31 still decides its positions, which read zero there
    straight_through();
    routing[0] = group_of(0, 31, 8);
    routing[1] = group_of(0, 31, 0);
    routing[8] = group_of(10, 31, 20);
    routing[9] = group_of(20, 31, 20);
    routing[16] = group_of(4, 20, 0);
    routing[17] = group_of(21, 31, 6);
    routing[18] = group_of(0, 31, 0);
    routing[24] = group_of(2, 29, 31);
    routing[25] = group_of(0, 31, 0);
    apply("sources past 31");

    // Bank changes between neighbours are guards
    straight_through();
    schedule[10] = 8'b00_11_10_01;
    schedule[11] = 8'b00_11_10_01;
    schedule[20] = 8'b11_10_00_01;
    schedule[31] = 8'b01_00_11_10;
    apply("bank changes");

    // Random tables
    for (int r = 0; r < RANDOM_CONFIGURATIONS; r++) begin
      for (int k = 0; k < 32; k++) begin
        schedule[k] = ($urandom_range(0, 3) == 0) ? random_permutation() : schedule[(k + 31) % 32];
        if ($urandom_range(0, 2) == 0) begin
          routing[k] = group_of(31, 0, 0);
        end else begin
          routing[k] = group_of($urandom_range(0, 31), $urandom_range(0, 31), $urandom_range(0, 31));
        end
      end
      apply($sformatf("random %0d", r));
    end

    if (zero_count == 0 || negate_count == 0) begin
      $error("guard run saw %0d zeroed and %0d negated samples", zero_count, negate_count);
      errors++;
    end
    if (errors == 0) begin
      $display("tb_guard: PASS (%0d checks, %0d zeroed, %0d negated)", checks, zero_count, negate_count);
    end else begin
      $error("tb_guard: FAIL (%0d of %0d checks)", errors, checks);
    end
    $finish;
  end

endmodule
