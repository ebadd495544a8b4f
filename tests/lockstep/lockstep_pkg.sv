// Lockstep stimulus and checks

package lockstep_pkg;

  localparam int PHASES = 16;
  localparam int BLOCK_SLOTS = 32;
  localparam int FRAME_BLOCKS = 8;
  localparam int READ_LAG_BLOCKS = 5;
  localparam int DOWNSTREAM_PIN_LAG = 4;
  localparam int POSITIONS = 2 * BLOCK_SLOTS;
  localparam int MAX_BEAMS = 4;
  localparam int REPORT_LIMIT = 12;

  localparam logic [11:0] COMMIT_HEADER = 12'hB00;
  localparam logic [11:0] CLEAR_HEADER = 12'hC00;

  // Follow the slot timebase
  function automatic bit is_sample_slot(int multipliers, longint cycle);
    return (cycle * multipliers) % PHASES + multipliers >= PHASES;
  endfunction

  function automatic longint slot_of(int multipliers, longint cycle);
    return (cycle + 1) * multipliers / PHASES - 1;
  endfunction

  function automatic longint cycle_of(int multipliers, longint slot);
    return (PHASES * (slot + 1) + multipliers - 1) / multipliers - 1;
  endfunction

  function automatic longint next_control(int multipliers, longint cycle);
    longint candidate = cycle + 1;
    while (is_sample_slot(multipliers, candidate)) candidate++;
    return candidate;
  endfunction

  // Find frame starts and launches
  function automatic longint frame_start(int multipliers, longint frame);
    return cycle_of(multipliers, BLOCK_SLOTS * (FRAME_BLOCKS * frame + READ_LAG_BLOCKS));
  endfunction

  function automatic longint status_launch(int multipliers, longint frame);
    return next_control(multipliers, frame_start(multipliers, frame));
  endfunction

  // Place a cycle in its block
  // The position is twice the slot's place in its 32-slot block, plus one in the sample slot itself, so at 8
  // multipliers it is the cycle of the 64-cycle block.
  function automatic int block_position(int multipliers, longint cycle);
    longint slot = slot_of(multipliers, cycle);
    if (is_sample_slot(multipliers, cycle)) return int'((slot % BLOCK_SLOTS) * 2 + 1);
    return int'(((slot + 1) % BLOCK_SLOTS) * 2);
  endfunction

  function automatic logic [11:0] check_word(logic [11:0] words [$]);
    logic [10:0] parity = '0;
    foreach (words[i]) parity ^= words[i][10:0];
    return {1'b0, ~parity};
  endfunction

  // Draw seeded numbers
  // The generator is the bench's own, so that a seed gives the same stimulus in every simulator.
  class lockstep_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      repeat (8) void'(next());
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % longint'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  typedef enum int {
    SCHEDULE, ROUTING, COMMIT, CLEAR, BAD_CHECK, BAD_UNUSED, BAD_OPCODE, NOT_PERMUTATION, CUT_OFF,
    LONE_PAYLOAD, TABLE_AND_COMMIT, KINDS
  } packet_kind;

  typedef enum int {FILL_STEADY, FILL_RANDOM, FILL_GAP, FILL_BURST, FILL_QUIET} fill_mode;
  typedef enum int {DATA_FULL, DATA_SMALL, DATA_EXTREME, DATA_ZERO} data_mode;

  // Plan the stimulus line by line
  class lockstep_plan;
    int multipliers;
    int release_lag;
    int beams;
    bit partition;
    int lines;
    int capacity;
    lockstep_random random;

    bit rst_n [];
    bit scan_en [];
    bit test_mode [];
    bit pulse [];
    int run_of [];
    logic [MAX_BEAMS-1:0][13:0] beam_word [];
    bit [MAX_BEAMS-1:0] control_at [];
    logic [MAX_BEAMS-1:0][1:0] forced [];
    logic [18:0] subband [];

    longint run_start [$];
    longint run_origin [$];
    longint run_end [$];
    bit run_test [$];
    bit run_calm [$];

    int position_hits [POSITIONS];
    int functional_resets;
    int test_resets;
    int pulses;
    int shifts;
    int captures;
    int mid_packet_resets;
    int packets [KINDS];
    int framed_packets;
    int marked_words;
    int forced_events;

    int sweep;
    int swept;
    bit test;
    int line;

    // Allocate the lines
    // A plan runs on past `lines` until every block position has seen a reset, up to three times as far.
    function new(int multipliers, int release_lag, int beams, bit partition, int lines, longint unsigned seed);
      this.multipliers = multipliers;
      this.release_lag = release_lag;
      this.beams = beams;
      this.partition = partition;
      this.lines = lines;
      capacity = 3 * lines;
      random = new(seed);
      rst_n = new[capacity];
      scan_en = new[capacity];
      test_mode = new[capacity];
      pulse = new[capacity];
      run_of = new[capacity];
      beam_word = new[capacity];
      control_at = new[capacity];
      forced = new[capacity];
      subband = new[capacity];
      for (int i = 0; i < capacity; i++) begin
        rst_n[i] = 1'b0;
        scan_en[i] = 1'b0;
        test_mode[i] = 1'b0;
        pulse[i] = 1'b0;
        run_of[i] = -1;
        beam_word[i] = '0;
        control_at[i] = '0;
        forced[i] = '0;
        subband[i] = '0;
      end
      sweep = random.below(POSITIONS);
    endfunction

    function int scaled(int cycles_at_eight);
      return cycles_at_eight * 8 / multipliers;
    endfunction

    // Resets, runs, pulses and shifts

    // Stretch a run to the next position
    // The sweep steps by 37, which is prime to 64, so 64 resets reach every position of the block.
    function longint end_at_target(longint origin, longint earliest);
      longint stop = earliest < origin ? origin : earliest;
      while (block_position(multipliers, stop - origin) != sweep % POSITIONS) stop++;
      return stop;
    endfunction

    function void note_position(longint origin, longint stop);
      int position;
      if (stop < origin) return;
      position = block_position(multipliers, stop - origin);
      position_hits[position]++;
      if (position == sweep % POSITIONS) begin
        sweep += 37;
        swept++;
      end
    endfunction

    function int run_length();
      int choice = random.below(100);
      if (choice < 55) return random.between(1, 260);
      if (choice < 85) return scaled(random.between(300, 1000));
      if (choice < 97) return scaled(random.between(1600, 3000));
      return scaled(random.between(6000, 12000));
    endfunction

    function void put_line(bit reset_n, bit shift, bit mode);
      if (line >= capacity) return;
      rst_n[line] = reset_n;
      scan_en[line] = shift;
      test_mode[line] = mode;
      line++;
    endfunction

    // Hold a reset
    // test_mode changes only on the second low line, once an edge has sampled rst_n low.
    function void hold_reset(int count, bit next_test);
      if (next_test != test && count < 2) count = 2;
      for (int i = 0; i < count; i++) put_line(1'b0, 1'b0, i == 0 ? test : next_test);
      test = next_test;
    endfunction

    // Shift, capture and reset
    // rst_n is low whenever scan_en falls, and a reset ends every shift, as the interface specification asks.
    function void shift_sequence(bit next_test);
      int rounds = random.between(1, 4);
      shifts++;
      for (int round = 0; round < rounds; round++) begin
        int length = random.between(1, 40);
        for (int i = 0; i < length; i++) begin
          if (i > 0 && random.chance(i == 1 ? 80 : 5)) test = i == 1 ? 1'b1 : !test;
          put_line(random.chance(70), 1'b1, test);
        end
        if (round < rounds - 1) begin
          captures++;
          repeat (random.between(1, 2)) put_line(1'b0, 1'b0, test);
        end
      end
      hold_reset(random.between(1, 3), next_test);
    endfunction

    // Release and run
    function void release_run();
      longint start = line;
      longint origin = start + (test ? 0 : release_lag);
      longint stop;
      if (test) begin
        int count = random.below(4);
        for (int k = 0; k < count; k++) begin
          longint cut;
          if (random.chance(30)) cut = origin + random.between(1, 2);
          else cut = end_at_target(origin, origin + run_length());
          if (cut >= capacity - 1) break;
          pulse[cut] = 1'b1;
          pulses++;
          note_position(origin, cut);
          add_run(start, origin, cut);
          start = cut;
          origin = cut;
        end
      end
      stop = end_at_target(origin, start + run_length());
      if (stop > capacity) stop = capacity;
      add_run(start, origin, stop);
      for (longint i = line; i < stop; i++) put_line(1'b1, 1'b0, test);
    endfunction

    function void add_run(longint start, longint origin, longint stop);
      run_start.push_back(start);
      run_origin.push_back(origin);
      run_end.push_back(stop);
      run_test.push_back(test);
      run_calm.push_back(random.chance(30));
      for (longint i = origin; i < stop && i < capacity; i++) run_of[i] = run_origin.size() - 1;
    endfunction

    function void build_segments();
      line = 0;
      test = 1'b0;
      hold_reset(random.between(2, 5), 1'b0);
      forever begin
        bit next_test;
        release_run();
        if (line >= capacity || (line >= lines && swept >= POSITIONS)) break;
        note_position(run_origin[run_origin.size() - 1], line);
        next_test = random.chance(25);
        if (random.chance(20)) begin
          shift_sequence(next_test);
        end else begin
          if (test) test_resets++;
          else functional_resets++;
          hold_reset(random.between(1, 4), next_test);
        end
      end
      lines = line;
    endfunction

    // Control words and packets

    function bit control_free(int beam, longint at, longint low, longint high, bit packed_words);
      if (at < low || at >= high || at >= lines) return 1'b0;
      if (control_at[at][beam]) return 1'b0;
      if (packed_words) return 1'b1;
      if (at > 0 && control_at[at - 1][beam]) return 1'b0;
      if (at + 1 < lines && control_at[at + 1][beam]) return 1'b0;
      return 1'b1;
    endfunction

    function void put_control(int beam, longint at, logic [11:0] word);
      control_at[at][beam] = 1'b1;
      beam_word[at][beam] = {2'b11, word};
    endfunction

    // Lay words back from the last
    function bit place_words(int beam, logic [11:0] words [$], longint last, longint low, longint high);
      longint at [$];
      longint cursor = last;
      if (words.size() == 0) return 1'b0;
      for (int i = words.size() - 1; i >= 0; i--) begin
        if (!control_free(beam, cursor, low, high, 1'b0)) return 1'b0;
        at.push_front(cursor);
        cursor -= random.chance(75) ? 2 : random.between(3, 5);
      end
      foreach (words[i]) put_control(beam, at[i], words[i]);
      return 1'b1;
    endfunction

    function logic [7:0] permutation();
      int order [4] = '{0, 1, 2, 3};
      for (int i = 3; i > 0; i--) begin
        int j = random.below(i + 1);
        int swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      return {2'(order[3]), 2'(order[2]), 2'(order[1]), 2'(order[0])};
    endfunction

    function void with_check(ref logic [11:0] words [$], input logic [10:0] corrupt);
      logic [11:0] check = check_word(words);
      words.push_back({1'b0, check[10:0] ^ corrupt});
    endfunction

    function logic [11:0] routing_entry_word(output logic [11:0] source_word);
      int first = random.below(32);
      int last = random.chance(80) ? random.between(first, 31) : random.below(32);
      int source = random.chance(70) ? random.between(0, 31 - (last - first > 0 ? last - first : 0))
                                      : random.below(32);
      source_word = 12'(source);
      return 12'(first << 5 | last);
    endfunction

    // Build a packet
    function void packet_words(packet_kind kind, ref logic [11:0] words [$]);
      logic [11:0] source_word;
      words.delete();
      case (kind)
        SCHEDULE, NOT_PERMUTATION: begin
          words.push_back(12'h900 | 12'(random.below(32)));
          words.push_back({4'd0, kind == SCHEDULE ? permutation() : 8'(random.below(256))});
          with_check(words, '0);
        end
        ROUTING: begin
          words.push_back(12'hA00 | 12'(random.below(32)));
          words.push_back(routing_entry_word(source_word));
          words.push_back(source_word);
          with_check(words, '0);
        end
        COMMIT: begin
          words.push_back(COMMIT_HEADER);
          with_check(words, '0);
        end
        CLEAR: begin
          words.push_back(CLEAR_HEADER);
          with_check(words, '0);
        end
        BAD_CHECK: begin
          packet_words(random.chance(50) ? CLEAR : packet_kind'(random.below(4)), words);
          void'(words.pop_back());
          with_check(words, 11'(1 << random.below(11)));
        end
        BAD_UNUSED: begin
          if (random.chance(50)) begin
            words.push_back((random.chance(50) ? CLEAR_HEADER : COMMIT_HEADER) | 12'(1 << random.below(8)));
          end else begin
            words.push_back(12'h900 | 12'(random.below(32)) | 12'(1 << random.between(5, 7)));
            words.push_back({4'd0, permutation()});
          end
          with_check(words, '0);
        end
        BAD_OPCODE: begin
          int opcodes [4] = '{0, 5, 6, 7};
          words.push_back(12'h800 | 12'(opcodes[random.below(4)] << 8) | 12'(random.below(256)));
          repeat (random.below(3)) words.push_back(12'(random.below(2048)));
          with_check(words, '0);
        end
        CUT_OFF: begin
          packet_words(random.chance(50) ? CLEAR : packet_kind'(random.below(2)), words);
          void'(words.pop_back());
        end
        LONE_PAYLOAD: words.push_back(random.chance(30) ? 12'h3FF : 12'(random.below(2048)));
        default: packet_words(CLEAR, words);
      endcase
    endfunction

    function packet_kind random_kind(bit calm);
      int choice = random.below(calm ? 58 : 100);
      if (choice < 18) return SCHEDULE;
      if (choice < 36) return ROUTING;
      if (choice < 46) return COMMIT;
      if (choice < 58) return CLEAR;
      if (choice < 66) return BAD_CHECK;
      if (choice < 73) return BAD_UNUSED;
      if (choice < 80) return BAD_OPCODE;
      if (choice < 85) return NOT_PERMUTATION;
      if (choice < 93) return CUT_OFF;
      return LONE_PAYLOAD;
    endfunction

    function bit place_packet(packet_kind kind, int beam, longint last, longint low, longint high);
      logic [11:0] words [$];
      if (kind == TABLE_AND_COMMIT) begin
        packet_words(COMMIT, words);
        if (!place_words(beam, words, last, low, high)) return 1'b0;
        packets[COMMIT]++;
        return place_packet(random.chance(50) ? SCHEDULE : ROUTING, beam, last - random.between(8, 40), low, high);
      end
      packet_words(kind, words);
      if (!place_words(beam, words, last, low, high)) return 1'b0;
      packets[kind]++;
      return 1'b1;
    endfunction

    function packet_kind framed_kind(bit calm);
      int choice = random.below(100);
      if (calm) return choice < 50 ? CLEAR : (choice < 75 ? COMMIT : TABLE_AND_COMMIT);
      if (choice < 40) return CLEAR;
      if (choice < 55) return COMMIT;
      if (choice < 70) return TABLE_AND_COMMIT;
      if (choice < 80) return random.chance(50) ? BAD_CHECK : BAD_UNUSED;
      if (choice < 88) return CUT_OFF;
      return random_kind(1'b0);
    endfunction

    // Force a flag event
    // A burst overruns, a gap underruns and packed control words overflow the queue, near the line given.
    function void force_event(int beam, longint near, longint low, longint high);
      int kind = random.below(3);
      longint from = near + random.between(-8, 2);
      longint to = near + random.between(1, 4);
      if (kind == 1) from = near - scaled(random.between(20, 60));
      for (longint at = from; at <= to; at++) begin
        if (at < low || at >= high) continue;
        if (kind == 2) begin
          if (!control_at[at][beam]) put_control(beam, at, 12'(random.below(2048)));
        end else begin
          forced[at][beam] = kind == 0 ? 2'd1 : 2'd2;
        end
      end
      forced_events++;
    endfunction

    // Plan the top's packets
    // Packets go around frame starts and status launches, at random, and across the reset that ends the run. A
    // calm run sends valid packets only, so that its status words show what the clears removed.
    function void plan_packets(int index);
      longint origin = run_origin[index];
      longint stop = run_end[index];
      bit calm = run_calm[index];
      for (int frame = 0; origin + frame_start(multipliers, frame) < stop; frame++) begin
        longint start = origin + frame_start(multipliers, frame);
        int beam = random.below(beams);
        longint last = start + random.between(-18, 12);
        if (!random.chance(70)) continue;
        if (place_packet(framed_kind(calm), beam, last, origin, stop)) framed_packets++;
        if (random.chance(25)) begin
          int other = (beam + random.between(1, beams - 1)) % beams;
          void'(place_packet(random.chance(60) ? CLEAR : framed_kind(calm), other, last + random.between(-2, 2),
                             origin, stop));
        end
        if (random.chance(50)) force_event(random.below(beams), start + 5, origin, stop);
      end
      for (int beam = 0; beam < beams; beam++) begin
        for (longint at = origin + random.between(0, 300); at < stop; at += random.between(20, calm ? 1500 : 600))
          void'(place_packet(random_kind(calm), beam, at, origin, stop));
      end
      if (stop < lines && random.chance(35)) begin
        logic [11:0] words [$];
        int beam = random.below(beams);
        packet_words(random.chance(60) ? CLEAR : packet_kind'(random.below(4)), words);
        void'(words.pop_back());
        if (place_words(beam, words, stop - random.between(1, 6), origin, stop)) mid_packet_resets++;
      end
    endfunction

    // Plan the partition's control words
    function void plan_control_words(int index);
      longint origin = run_origin[index];
      longint stop = run_end[index];
      for (longint at = origin + random.between(0, 100); at < stop; at += random.between(3, 250)) begin
        if (!run_calm[index] && random.chance(8)) begin
          repeat (random.between(3, 9)) begin
            if (control_free(0, at, origin, stop, 1'b1)) put_control(0, at, 12'(random.below(4096)));
            at++;
          end
        end else if (control_free(0, at, origin, stop, 1'b0)) begin
          put_control(0, at, 12'(random.below(4096)));
        end
      end
    endfunction

    // Plan the downstream bus
    // The switch's timing is kept exactly, because the partition checks the frame flag against its own slots.
    function void plan_downstream(int index);
      longint origin = run_origin[index];
      longint stop = run_end[index];
      data_mode mode = DATA_FULL;
      for (longint at = origin; at < stop; at++) begin
        longint c = at - origin - DOWNSTREAM_PIN_LAG;
        logic signed [15:0] value;
        longint slot;
        if (c < 0 || !is_sample_slot(multipliers, c)) begin
          subband[at] = '0;
          continue;
        end
        slot = slot_of(multipliers, c);
        if (slot % BLOCK_SLOTS == 0) mode = data_mode'(random.below(4));
        case (mode)
          DATA_FULL: value = 16'(random.between(-32767, 32767));
          DATA_SMALL: value = 16'(random.between(-300, 300));
          DATA_EXTREME: value = random.chance(50) ? 16'sd32767 : -16'sd32767;
          default: value = '0;
        endcase
        subband[at] = {2'b10, slot % (BLOCK_SLOTS * FRAME_BLOCKS) == BLOCK_SLOTS * READ_LAG_BLOCKS, value};
      end
      for (int frame = 0; origin + status_launch(multipliers, frame) + DOWNSTREAM_PIN_LAG < stop; frame++) begin
        longint launch = origin + status_launch(multipliers, frame);
        bit mark = random.chance(40);
        subband[launch + DOWNSTREAM_PIN_LAG] = {3'b110, 3'd0, mark, 3'd0, 3'(random.below(8)),
                                                6'(random.below(64))};
        if (mark) begin
          longint send = origin + next_control(multipliers, launch + DOWNSTREAM_PIN_LAG + 1 - origin);
          marked_words++;
          if (random.chance(70)) force_event(0, send, origin, stop);
        end
      end
    endfunction

    // Plan the beam samples
    function void plan_samples(int index);
      longint origin = run_origin[index];
      longint stop = run_end[index];
      for (int beam = 0; beam < beams; beam++) begin
        longint at = origin;
        while (at < stop) begin
          fill_mode fill = fill_mode'(random.below(5));
          data_mode data = data_mode'(random.below(4));
          int length = fill == FILL_BURST ? random.between(3, 40) : random.between(16, 600);
          int offset = random.below(PHASES);
          int percent = random.between(55, 100);
          if (run_calm[index]) fill = FILL_STEADY;
          if (at == origin && random.chance(30)) fill = FILL_QUIET;
          if (data == DATA_ZERO && random.chance(70)) data = DATA_FULL;
          for (int i = 0; i < length && at < stop; i++, at++) begin
            bit take;
            logic [11:0] value;
            case (forced[at][beam] != 0 ? (forced[at][beam] == 2'd1 ? FILL_BURST : FILL_GAP) : fill)
              FILL_STEADY: take = is_sample_slot(multipliers, at - origin + offset);
              FILL_RANDOM: take = random.below(PHASES * 100) < multipliers * percent;
              FILL_BURST: take = 1'b1;
              default: take = 1'b0;
            endcase
            if (!take || control_at[at][beam]) continue;
            case (data)
              DATA_FULL: value = 12'(random.below(4096));
              DATA_SMALL: value = 12'(random.between(-64, 64));
              DATA_EXTREME: value = random.chance(50) ? 12'h7FF : 12'h800;
              default: value = '0;
            endcase
            beam_word[at][beam] = {2'b10, value};
          end
        end
      end
    endfunction

    // Fill resets with noise
    // Words presented during reset are ignored, so any word may stand there.
    function void plan_noise();
      for (int i = 0; i < lines; i++) begin
        if (run_of[i] >= 0) continue;
        for (int beam = 0; beam < beams; beam++)
          beam_word[i][beam] = random.chance(50) ? 14'(random.below(1 << 14)) : '0;
        subband[i] = random.chance(50) ? 19'(random.below(1 << 19)) : '0;
      end
    endfunction

    function void build();
      build_segments();
      foreach (run_origin[index]) begin
        if (partition) begin
          plan_downstream(index);
          plan_control_words(index);
        end else begin
          plan_packets(index);
        end
        plan_samples(index);
      end
      plan_noise();
    endfunction

    function int calm_runs();
      int count = 0;
      foreach (run_calm[i]) if (run_calm[i]) count++;
      return count;
    endfunction

    function int positions_hit();
      int count = 0;
      foreach (position_hits[p]) if (position_hits[p] > 0) count++;
      return count;
    endfunction

    function string summary();
      string text = $sformatf({"%0d lines, runs %0d, functional resets %0d, test-mode resets %0d, ",
                               "reset pulses %0d, shifts %0d with %0d capture rounds, reset positions %0d of %0d"},
                              lines, run_origin.size(), functional_resets, test_resets, pulses, shifts, captures,
                              positions_hit(), POSITIONS);
      text = {text, $sformatf(", calm runs %0d, forced flag events %0d", calm_runs(), forced_events)};
      if (partition) return {text, $sformatf(", marked status words %0d", marked_words)};
      return {text, $sformatf({", packets: schedule %0d routing %0d commit %0d clear %0d bad check %0d ",
                               "unused bits %0d bad opcode %0d non-permutation %0d cut off %0d lone payload %0d, ",
                               "near frame starts %0d, cut by reset %0d"},
                              packets[SCHEDULE], packets[ROUTING], packets[COMMIT], packets[CLEAR],
                              packets[BAD_CHECK], packets[BAD_UNUSED], packets[BAD_OPCODE], packets[NOT_PERMUTATION],
                              packets[CUT_OFF], packets[LONE_PAYLOAD], framed_packets, mid_packet_resets)};
    endfunction
  endclass

  // Compare the ports
  // In scan shift and the line after it, a registered output is only counted when it differs, unless
  // `strict_shift` is set. Any other difference, and any unknown bit outside shift, is a mismatch.
  class port_checker;
    string names [$];
    int widths [$];
    bit open_in_shift [$];
    int port_mismatches [$];
    int mismatches;
    int shift_differences;
    bit strict_shift;
    longint compared;

    function int add(string name, int width, bit open_in_shift);
      names.push_back(name);
      widths.push_back(width);
      this.open_in_shift.push_back(open_in_shift);
      port_mismatches.push_back(0);
      return names.size() - 1;
    endfunction

    function void check(int port, longint line, string where, logic [63:0] current, logic [63:0] release_value,
                        bit in_shift);
      logic [63:0] mask = (64'd1 << widths[port]) - 64'd1;
      logic [63:0] a = current & mask;
      logic [63:0] b = release_value & mask;
      bit differs = a !== b;
      bit unknown = $isunknown(a) || $isunknown(b);
      compared++;
      if (in_shift && open_in_shift[port] && !strict_shift) begin
        if (differs) begin
          shift_differences++;
          if (shift_differences <= REPORT_LIMIT)
            $display("SHIFT DIFFERENCE line %0d (%s) %s: current %s release %s", line, where, names[port],
                     digits(a, port), digits(b, port));
        end
        return;
      end
      if (!differs && !(unknown && !in_shift)) return;
      mismatches++;
      port_mismatches[port]++;
      if (mismatches <= REPORT_LIMIT)
        $display("MISMATCH line %0d (%s) %s: current %s release %s", line, where, names[port], digits(a, port),
                 digits(b, port));
    endfunction

    // Print a port's digits
    function string digits(logic [63:0] value, int port);
      string text = $sformatf("%h", value);
      int count = (widths[port] + 3) / 4;
      return text.substr(text.len() - count, text.len() - 1);
    endfunction

    function string summary();
      string text = "";
      foreach (names[i])
        if (port_mismatches[i] > 0)
          text = {text, text == "" ? "" : ", ", $sformatf("%s %0d", names[i], port_mismatches[i])};
      return text == "" ? "none" : text;
    endfunction
  endclass

endpackage
