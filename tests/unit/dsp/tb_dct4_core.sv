// Transform core testbench

module tb;

  parameter int MULTIPLIERS = 8;
  parameter int COUNT = 1000;

  logic        clk;
  logic        rst_n;
  logic        sample_slot;
  logic        control_slot;
  logic [4:0]  position;
  logic [2:0]  block;
  logic        page;
  logic        block_start;
  logic        fold_write;
  logic [2:0]  fold_pair;
  logic [31:0] fold_low;
  logic [31:0] fold_high;
  logic        input_read;
  logic [3:0]  input_word;
  logic [31:0] input_data;
  logic [31:0] input_stage;
  logic        analysis_valid;
  logic [3:0]  analysis_band;
  logic [17:0] analysis_real;
  logic [17:0] analysis_imag;
  logic        synthesis_valid;
  logic [3:0]  synthesis_band;
  logic [17:0] synthesis_real;
  logic [17:0] synthesis_imag;

  int inputs [COUNT][32];
  int outputs [COUNT][32];
  int analysis_list [$];
  int synthesis_list [$];
  int analysis_seen [32];
  int synthesis_seen [32];
  int analysis_count;
  int synthesis_count;
  int block_number;
  int cycle_in_block;
  int errors;
  int checked_analysis;
  int checked_synthesis;

  slot_generator #(.MULTIPLIERS(MULTIPLIERS)) u_slot_generator (
    .clk, .rst_n, .sample_slot, .control_slot, .position, .block, .page
  );

  dct4_core #(.MULTIPLIERS(MULTIPLIERS)) u_dut (
    .clk, .rst_n, .scan_en(1'b0), .block_start,
    .fold_write, .fold_pair, .fold_low, .fold_high,
    .input_read, .input_word, .input_data,
    .analysis_valid, .analysis_band, .analysis_real, .analysis_imag,
    .synthesis_valid, .synthesis_band, .synthesis_real, .synthesis_imag
  );

  assign block_start = sample_slot && position == 5'd0;

  initial begin
    clk = 1'b0;
    forever #3.6 clk = !clk;
  end

  function automatic int signed18(input int value);
    return value >= 131072 ? value - 262144 : value;
  endfunction

  function automatic int field16(input int value);
    return value & 32'hffff;
  endfunction

  // Index of the vector that block b works on, or -1 for the zero block
  function automatic int analysis_item(input int b);
    return (b >= 1 && b - 1 < analysis_list.size()) ? analysis_list[b - 1] : -1;
  endfunction

  function automatic int synthesis_item(input int b);
    return (b >= 1 && b - 1 < synthesis_list.size()) ? synthesis_list[b - 1] : -1;
  endfunction

  // Load vectors
  initial begin
    int    file;
    int    count;
    string vectors;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "core_vectors.hex";
    end
    file = $fopen(vectors, "r");
    if (file == 0) begin
      $error("cannot open %s", vectors);
      $finish;
    end
    for (int v = 0; v < COUNT; v++) begin
      bit fits16;
      bit even;
      for (int i = 0; i < 32; i++) begin
        count = $fscanf(file, "%h", inputs[v][i]);
        if (count != 1) begin
          $error("vector file ends at vector %0d", v);
          $finish;
        end
        inputs[v][i] = signed18(inputs[v][i]);
      end
      for (int i = 0; i < 32; i++) begin
        count = $fscanf(file, "%h", outputs[v][i]);
        outputs[v][i] = signed18(outputs[v][i]);
      end
      fits16 = 1'b1;
      even = 1'b1;
      for (int i = 0; i < 32; i++) begin
        if (inputs[v][i] > 32767 || inputs[v][i] < -32768) fits16 = 1'b0;
        if ((inputs[v][i] & 1) != 0 || inputs[v][i] > 65534 || inputs[v][i] < -65534) even = 1'b0;
      end
      if (fits16) analysis_list.push_back(v);
      if (even) synthesis_list.push_back(v);
      if (!fits16 && !even) begin
        $error("vector %0d suits neither input of the core", v);
      end
    end
    $fclose(file);
    $display("tb: %0d vectors, %0d through the analysis input, %0d through the synthesis input",
             COUNT, analysis_list.size(), synthesis_list.size());
  end

  // Count blocks
  always @(posedge clk) begin
    if (!rst_n) begin
      block_number <= -1;
      cycle_in_block <= 0;
    end else if (block_start) begin
      block_number <= block_number + 1;
      cycle_in_block <= 0;
    end else begin
      cycle_in_block <= cycle_in_block + 1;
    end
  end

  // Write the next block's folded input late in the block, one pair every two cycles
  always @(posedge clk) begin
    int item;
    int pair;
    fold_write <= 1'b0;
    if (rst_n && block_number >= 0 && cycle_in_block >= 40 && cycle_in_block < 56 && cycle_in_block % 2 == 0) begin
      pair = (cycle_in_block - 40) / 2;
      fold_write <= 1'b1;
      fold_pair <= 3'(pair);
    end
    if (fold_write) begin
      item = analysis_item(block_number + 1);
      if (item < 0) begin
        fold_low <= 32'd0;
        fold_high <= 32'd0;
      end else begin
        fold_low <= {16'(field16(inputs[item][2 * fold_pair])), 16'(field16(inputs[item][31 - 2 * fold_pair]))};
        fold_high <= {16'(field16(inputs[item][30 - 2 * fold_pair])), 16'(field16(inputs[item][2 * fold_pair + 1]))};
      end
    end
  end

  // Serve synthesis input words two cycles after the request, as the SRAM and its read register do
  always @(posedge clk) begin
    int item;
    item = synthesis_item(block_number);
    if (input_read && item >= 0) begin
      input_stage <= {16'(field16(inputs[item][2 * input_word + 1] / 2)), 16'(field16(inputs[item][2 * input_word] / 2))};
    end else if (input_read) begin
      input_stage <= 32'd0;
    end else begin
      input_stage <= 32'hdead_beef;
    end
    input_data <= input_stage;
  end

  // Check results, sixteen per transform in issue order
  always @(posedge clk) begin
    if (analysis_valid) begin
      int item;
      int transform;
      transform = analysis_count / 16;
      item = analysis_item(transform);
      analysis_seen[2 * analysis_band] = signed18(int'(analysis_real));
      analysis_seen[31 - 2 * analysis_band] = -signed18(int'(analysis_imag));
      analysis_count <= analysis_count + 1;
      if (analysis_count % 16 == 15) begin
        for (int k = 0; k < 32; k++) begin
          int expected;
          expected = item < 0 ? 0 : outputs[item][k];
          if (analysis_seen[k] != expected) begin
            if (errors < 20) $error("analysis transform %0d (vector %0d) D[%0d] = %0d, expected %0d",
                                    transform, item, k, analysis_seen[k], expected);
            errors++;
          end
        end
        if (item >= 0) checked_analysis++;
      end
    end
    if (synthesis_valid) begin
      int item;
      int transform;
      transform = synthesis_count / 16;
      item = synthesis_item(transform);
      synthesis_seen[2 * synthesis_band] = signed18(int'(synthesis_real));
      synthesis_seen[31 - 2 * synthesis_band] = -signed18(int'(synthesis_imag));
      synthesis_count <= synthesis_count + 1;
      if (synthesis_count % 16 == 15) begin
        for (int k = 0; k < 32; k++) begin
          int expected;
          expected = item < 0 ? 0 : outputs[item][k];
          if (synthesis_seen[k] != expected) begin
            if (errors < 20) $error("synthesis transform %0d (vector %0d) D[%0d] = %0d, expected %0d",
                                    transform, item, k, synthesis_seen[k], expected);
            errors++;
          end
        end
        if (item >= 0) checked_synthesis++;
      end
    end
  end

  // Run
  initial begin
    int blocks;
    errors = 0;
    checked_analysis = 0;
    checked_synthesis = 0;
    analysis_count = 0;
    synthesis_count = 0;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    wait (analysis_list.size() > 0 || synthesis_list.size() > 0);
    blocks = (analysis_list.size() > synthesis_list.size() ? analysis_list.size() : synthesis_list.size()) + 2;
    wait (block_number == blocks);
    $display("tb: MULTIPLIERS=%0d checked %0d analysis and %0d synthesis transforms, %0d mismatches",
             MULTIPLIERS, checked_analysis, checked_synthesis, errors);
    if (errors == 0 && checked_analysis == analysis_list.size() && checked_synthesis == synthesis_list.size()) begin
      $display("tb: PASS");
    end else begin
      $error("tb: FAIL");
    end
    $finish;
  end

endmodule
