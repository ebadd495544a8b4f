// Read crossbar

module crossbar (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             sample_slot,
  input  logic [2:0]       block,
  input  logic             page,
  input  logic [3:0][1:0]  read_bank,
  input  logic [3:0][3:0]  read_pair,
  output logic [3:0]       bank_read_enable,
  output logic [3:0][7:0]  bank_read_address,
  input  logic [3:0][31:0] bank_read_data,
  input  logic [3:0]       sample_valid,
  input  logic [3:0]       sample_frame,
  input  logic [3:0][1:0]  sample_bank,
  input  logic [3:0]       sample_half,
  input  logic [3:0]       sample_zero,
  input  logic [3:0]       sample_negate,
  input  logic             status_valid,
  input  logic [12:0]      status_word,
  output logic [3:0]       downstream_valid,
  output logic [3:0]       downstream_control,
  output logic [3:0]       downstream_frame,
  output logic [3:0][15:0] downstream_data
);

  // Block m is read in the slots of block m + 5.
  localparam logic [3:0] READ_LAG = 4'd5;

  logic             address_load;
  logic [3:0]       read_block;
  logic [3:0][3:0]  bank_pair;
  logic [3:0][31:0] read_data;
  logic [3:0][31:0] selected_word;
  logic [3:0][15:0] selected_sample;

  logic [3:0]       cross_valid;
  logic [3:0]       cross_control;
  logic [3:0]       cross_frame;
  logic [3:0][15:0] cross_data;
  logic [3:0]       cross_zero;
  logic [3:0]       cross_negate;
  logic [3:0][15:0] launch_data;

  // Read every bank in every sample slot
  assign bank_read_enable = {4{sample_slot}};

  // Give each bank the pair of the output that reads it
  // Every schedule entry is a permutation, so exactly one output matches each bank.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_pair[b] = 4'd0;
      for (int o = 0; o < 4; o++) begin
        if (read_bank[o] == 2'(b)) begin
          bank_pair[b] = bank_pair[b] | read_pair[o];
        end
      end
    end
  end

  // Find the block of the next read
  assign read_block = {page, block} - READ_LAG;

  // Register the read addresses at the banks in the cycle after each sample slot
  // The sequencers present the next slot's address in that cycle, and the next slot is one cycle later at the
  // earliest.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      address_load <= 1'b0;
    end else begin
      address_load <= sample_slot;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_read_address <= '0;
    end else if (address_load) begin
      for (int b = 0; b < 4; b++) begin
        bank_read_address[b] <= {read_block, bank_pair[b]};
      end
    end
  end

  // Register the read data at the macro pins
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_data <= '0;
    end else begin
      read_data <= bank_read_data;
    end
  end

  // Select each output's sample
  always_comb begin
    for (int o = 0; o < 4; o++) begin
      selected_word[o] = read_data[sample_bank[o]];
      selected_sample[o] = sample_half[o] ? selected_word[o][31:16] : selected_word[o][15:0];
    end
  end

  // Register the crossbar output, samples in sample slots and the status word in its control slot
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cross_valid <= 4'd0;
      cross_control <= 4'd0;
      cross_frame <= 4'd0;
      cross_data <= '0;
      cross_zero <= 4'd0;
      cross_negate <= 4'd0;
    end else begin
      for (int o = 0; o < 4; o++) begin
        if (sample_valid[o]) begin
          cross_valid[o] <= 1'b1;
          cross_control[o] <= 1'b0;
          cross_frame[o] <= sample_frame[o];
          cross_data[o] <= selected_sample[o];
          cross_zero[o] <= sample_zero[o];
          cross_negate[o] <= sample_negate[o];
        end else if (status_valid) begin
          cross_valid[o] <= 1'b1;
          cross_control[o] <= 1'b1;
          cross_frame[o] <= 1'b0;
          cross_data[o] <= {3'd0, status_word};
          cross_zero[o] <= 1'b0;
          cross_negate[o] <= 1'b0;
        end else begin
          cross_valid[o] <= 1'b0;
          cross_control[o] <= 1'b0;
          cross_frame[o] <= 1'b0;
          cross_data[o] <= 16'd0;
          cross_zero[o] <= 1'b1;
          cross_negate[o] <= 1'b0;
        end
      end
    end
  end

  // Clear guards and negate odd shifts in odd blocks
  // The negation sits behind the crossbar register so that its carry chain and the bank selection fall in
  // different cycles.
  always_comb begin
    for (int o = 0; o < 4; o++) begin
      if (cross_zero[o]) begin
        launch_data[o] = 16'd0;
      end else if (cross_negate[o]) begin
        launch_data[o] = 16'd0 - cross_data[o];
      end else begin
        launch_data[o] = cross_data[o];
      end
    end
  end

  // Launch towards the partitions
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      downstream_valid <= 4'd0;
      downstream_control <= 4'd0;
      downstream_frame <= 4'd0;
      downstream_data <= '0;
    end else begin
      downstream_valid <= cross_valid;
      downstream_control <= cross_control;
      downstream_frame <= cross_frame;
      downstream_data <= launch_data;
    end
  end

endmodule
