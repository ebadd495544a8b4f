// Beam ingress

module ingress #(
  parameter int MULTIPLIERS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beam_in_valid,
  input  logic        beam_in_control,
  input  logic [11:0] beam_in_data,
  output logic        sample_strobe,
  output logic [11:0] sample_data,
  output logic        control_ready,
  output logic [11:0] control_word,
  input  logic        control_pop,
  input  logic        flags_clear,
  output logic        underrun_flag,
  output logic        overrun_flag,
  output logic        control_overflow_flag
);

  // At 5 to 7 multipliers the slots are unevenly spaced and the buffer keeps one sample in reserve.
  localparam bit UNEVEN = (MULTIPLIERS != 4) && (MULTIPLIERS != 8);
  localparam int BUFFER_DEPTH = UNEVEN ? 3 : 2;
  localparam int INDEX_WIDTH = UNEVEN ? 2 : 1;
  localparam int QUEUE_DEPTH = 4;

  logic        pin_valid;
  logic        pin_control;
  logic [11:0] pin_data;
  logic        pin_sample;
  logic        pin_command;

  logic        sample_slot;
  logic        unused_control_slot;
  logic [4:0]  unused_position;
  logic [2:0]  unused_block;
  logic        unused_page;

  logic [11:0] buffer_data [BUFFER_DEPTH];
  logic [1:0]  buffer_count;
  logic [INDEX_WIDTH-1:0] buffer_read_index;
  logic [INDEX_WIDTH-1:0] buffer_write_index;
  logic        buffer_empty;
  logic        buffer_full;
  logic        buffer_write;
  logic        sample_drop;
  logic        slot_skip;
  logic        slot_take;
  logic        slot_underrun;
  logic        stream_started;

  logic [11:0] queue_data [QUEUE_DEPTH];
  logic [2:0]  queue_count;
  logic [1:0]  queue_read_index;
  logic [1:0]  queue_write_index;
  logic        queue_full;
  logic        queue_write;
  logic        queue_read;
  logic        command_drop;

  // Register pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_control <= 1'b0;
      pin_data <= 12'd0;
    end else begin
      pin_valid <= beam_in_valid;
      pin_control <= beam_in_control;
      pin_data <= beam_in_data;
    end
  end

  // Decode pin word
  assign pin_sample = pin_valid && !pin_control;
  assign pin_command = pin_valid && pin_control;

  // Track slot timebase
  slot_generator #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_slot_generator (
    .clk         (clk),
    .rst_n       (rst_n),
    .sample_slot (sample_slot),
    .control_slot(unused_control_slot),
    .position    (unused_position),
    .block       (unused_block),
    .page        (unused_page)
  );

  // Classify buffer events
  // A sample that finds the buffer full is dropped even when a slot reads an entry in the same cycle.
  assign buffer_empty = buffer_count == 2'd0;
  assign buffer_full = buffer_count == 2'(BUFFER_DEPTH);
  assign buffer_write = pin_sample && !buffer_full;
  assign sample_drop = pin_sample && buffer_full;
  assign slot_take = sample_slot && !buffer_empty && !slot_skip;
  assign slot_underrun = sample_slot && buffer_empty && stream_started;

  // Skip the first slot that finds a sample
  if (UNEVEN) begin : g_skip
    logic skip_done;

    assign slot_skip = sample_slot && !buffer_empty && !skip_done;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        skip_done <= 1'b0;
      end else if (slot_skip) begin
        skip_done <= 1'b1;
      end
    end
  end else begin : g_no_skip
    assign slot_skip = 1'b0;
  end

  // Write buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        buffer_data[i] <= 12'd0;
      end
    end else if (buffer_write) begin
      buffer_data[buffer_write_index] <= pin_data;
    end
  end

  // Track buffer pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write_index <= '0;
      buffer_read_index <= '0;
      buffer_count <= 2'd0;
    end else begin
      if (buffer_write) begin
        buffer_write_index <= (buffer_write_index == INDEX_WIDTH'(BUFFER_DEPTH - 1)) ? '0 : buffer_write_index + 1'b1;
      end
      if (slot_take) begin
        buffer_read_index <= (buffer_read_index == INDEX_WIDTH'(BUFFER_DEPTH - 1)) ? '0 : buffer_read_index + 1'b1;
      end
      if (buffer_write && !slot_take) begin
        buffer_count <= buffer_count + 2'd1;
      end else if (slot_take && !buffer_write) begin
        buffer_count <= buffer_count - 2'd1;
      end
    end
  end

  // Hand slot sample to the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_strobe <= 1'b0;
      sample_data <= 12'd0;
    end else begin
      sample_strobe <= sample_slot;
      sample_data <= slot_take ? buffer_data[buffer_read_index] : 12'd0;
    end
  end

  // Classify queue events
  // As for samples, a pop in the same cycle does not make room for an arriving control word.
  assign queue_full = queue_count == 3'(QUEUE_DEPTH);
  assign queue_write = pin_command && !queue_full;
  assign command_drop = pin_command && queue_full;
  assign queue_read = control_pop && control_ready;

  // Write queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_data[i] <= 12'd0;
      end
    end else if (queue_write) begin
      queue_data[queue_write_index] <= pin_data;
    end
  end

  // Track queue pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_index <= 2'd0;
      queue_read_index <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_write) begin
        queue_write_index <= queue_write_index + 2'd1;
      end
      if (queue_read) begin
        queue_read_index <= queue_read_index + 2'd1;
      end
      if (queue_write && !queue_read) begin
        queue_count <= queue_count + 3'd1;
      end else if (queue_read && !queue_write) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  // Present oldest control word
  assign control_ready = queue_count != 3'd0;
  assign control_word = queue_data[queue_read_index];

  // Keep sticky flags until reset or a marked status word
  // An event in the clearing cycle stands, so that it appears in the next status word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_started <= 1'b0;
      underrun_flag <= 1'b0;
      overrun_flag <= 1'b0;
      control_overflow_flag <= 1'b0;
    end else begin
      if (slot_take) begin
        stream_started <= 1'b1;
      end
      underrun_flag <= (underrun_flag && !flags_clear) || slot_underrun;
      overrun_flag <= (overrun_flag && !flags_clear) || sample_drop;
      control_overflow_flag <= (control_overflow_flag && !flags_clear) || command_drop;
    end
  end

endmodule
