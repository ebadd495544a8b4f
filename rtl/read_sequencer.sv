// Read sequencer of one output

module read_sequencer (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             sample_slot,
  input  logic [4:0]       slot_position,
  input  logic [2:0]       slot_block,
  input  logic             slot_page,
  input  logic [31:0][1:0] schedule_column,
  input  logic [7:0][15:0] routing_groups,
  output logic [1:0]       read_bank,
  output logic [3:0]       read_pair,
  output logic             sample_valid,
  output logic             sample_frame,
  output logic [1:0]       sample_bank,
  output logic             sample_half,
  output logic             sample_zero,
  output logic             sample_negate
);

  // Block m is read in the slots of block m + 5, the first written block since reset in block 5.
  localparam logic [3:0] FIRST_READ_BLOCK = 4'd5;
  localparam logic [2:0] FRAME_READ_BLOCK = 3'd5;

  logic [4:0]        position;
  logic [2:0]        block;
  logic              page;

  logic [4:0]        first_destination [8];
  logic [4:0]        last_destination [8];
  logic [5:0]        shift [8];
  logic [4:0]        last_source [8];
  logic [7:0]        same_shift;
  logic [7:0]        odd_shift;
  logic [7:0]        hit_centre;
  logic [7:0]        hit_right;
  logic [7:0]        range_centre;
  logic [7:0]        range_right;

  logic              centre_covered;
  logic [2:0]        centre_group;
  logic              centre_odd;
  logic              centre_same;
  logic              right_covered;
  logic [2:0]        right_group;
  logic [5:0]        right_shift;
  logic [5:0]        right_source;
  logic [1:0]        bank_centre;
  logic [1:0]        bank_right;
  logic              reading;
  logic              block_read;

  logic              previous_covered;
  logic [2:0]        previous_group;
  logic [1:0]        previous_bank;

  logic              resolve_valid;
  logic              resolve_frame;
  logic              resolve_started;
  logic              resolve_odd_block;
  logic              resolve_left_edge;
  logic              resolve_right_edge;
  logic              resolve_covered;
  logic [2:0]        resolve_group;
  logic              resolve_same;
  logic              resolve_half;
  logic              resolve_odd;
  logic [1:0]        resolve_bank;
  logic              resolve_left_covered;
  logic [2:0]        resolve_left_group;
  logic [1:0]        resolve_left_bank;
  logic              resolve_right_covered;
  logic [2:0]        resolve_right_group;
  logic [1:0]        resolve_right_bank;

  logic              left_differs;
  logic              right_differs;

  // Copy the timebase one cycle late
  // The slot generator shows the coming sample slot's position from the cycle after the previous sample slot,
  // and slots are at least two cycles apart, so in a sample slot the copy equals the generator. The copy
  // spares the generator the fan-out into the group comparisons.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      position <= 5'd0;
      block <= 3'd0;
      page <= 1'b0;
    end else begin
      position <= slot_position;
      block <= slot_block;
      page <= slot_page;
    end
  end

  // Split the routing groups
  // The last position whose source is at most 31 is 31 minus the shift, the inverted shift when it is positive.
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      first_destination[g] = routing_groups[g][15:11];
      last_destination[g] = routing_groups[g][10:6];
      shift[g] = routing_groups[g][5:0];
      last_source[g] = shift[g][5] ? 5'd31 : ~shift[g][4:0];
    end
  end

  // First stage, in the sample slot

  // Compare the slot's position and its right neighbour with every group
  // A group covers the positions from its first to its last destination. The source is the position plus
  // the shift, so the half of the word follows the parity of both, and a zero shift keeps a band edge on
  // itself. The source never falls below 0 inside a group, only above 31.
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      same_shift[g] = shift[g] == 6'd0;
      odd_shift[g] = shift[g][0];
      hit_centre[g] = (position >= first_destination[g]) && (position <= last_destination[g]);
      hit_right[g] = ({1'b0, position} + 6'd1 >= {1'b0, first_destination[g]}) && (position < last_destination[g]);
      range_centre[g] = position <= last_source[g];
      range_right[g] = position < last_source[g];
    end
  end

  // Pick the lowest covering group of each
  // That group decides the position even where its source lies above 31, which leaves the position uncovered.
  always_comb begin
    centre_covered = 1'b0;
    centre_group = 3'd0;
    centre_odd = 1'b0;
    centre_same = 1'b0;
    right_covered = 1'b0;
    right_group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (hit_centre[g]) begin
        centre_covered = range_centre[g];
        centre_group = 3'(g);
        centre_odd = odd_shift[g];
        centre_same = same_shift[g];
      end
      if (hit_right[g]) begin
        right_covered = range_right[g];
        right_group = 3'(g);
      end
    end
  end

  // Look up the banks
  assign bank_centre = schedule_column[position];
  assign bank_right = schedule_column[position + 5'd1];

  // Keep the slot's group and bank as the left neighbour of the next slot
  // Tables change only between the last slot of a frame and the first of the next, where position 0 has no
  // left neighbour, so the kept values always come from the same tables.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      previous_covered <= 1'b0;
      previous_group <= 3'd0;
      previous_bank <= 2'd0;
    end else if (sample_slot) begin
      previous_covered <= centre_covered;
      previous_group <= centre_group;
      previous_bank <= bank_centre;
    end
  end

  // Note when the first written block comes up
  assign block_read = {page, block} == FIRST_READ_BLOCK;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reading <= 1'b0;
    end else if (sample_slot && block_read) begin
      reading <= 1'b1;
    end
  end

  // Register the first stage
  // Block m is odd when the slot's block, m + 5, is even.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      resolve_valid <= 1'b0;
      resolve_frame <= 1'b0;
      resolve_started <= 1'b0;
      resolve_odd_block <= 1'b0;
      resolve_left_edge <= 1'b0;
      resolve_right_edge <= 1'b0;
      resolve_covered <= 1'b0;
      resolve_group <= 3'd0;
      resolve_same <= 1'b0;
      resolve_half <= 1'b0;
      resolve_odd <= 1'b0;
      resolve_bank <= 2'd0;
      resolve_left_covered <= 1'b0;
      resolve_left_group <= 3'd0;
      resolve_left_bank <= 2'd0;
      resolve_right_covered <= 1'b0;
      resolve_right_group <= 3'd0;
      resolve_right_bank <= 2'd0;
    end else begin
      resolve_valid <= sample_slot;
      resolve_frame <= (position == 5'd0) && (block == FRAME_READ_BLOCK);
      resolve_started <= reading || block_read;
      resolve_odd_block <= !block[0];
      resolve_left_edge <= position == 5'd0;
      resolve_right_edge <= position == 5'd31;
      resolve_covered <= centre_covered;
      resolve_group <= centre_group;
      resolve_same <= centre_same;
      resolve_half <= position[0] ^ centre_odd;
      resolve_odd <= centre_odd;
      resolve_bank <= bank_centre;
      resolve_left_covered <= previous_covered;
      resolve_left_group <= previous_group;
      resolve_left_bank <= previous_bank;
      resolve_right_covered <= right_covered;
      resolve_right_group <= right_group;
      resolve_right_bank <= bank_right;
    end
  end

  // Second stage, one cycle after the sample slot

  // Address the next sample slot from the right neighbour
  // Only the next slot follows in the same block, and the copy of the position still holds this slot's. The
  // right neighbour of position 31 is position 0, read at pair 0, because its sample is zero unless its source
  // is sub-band 0, so the first read of a frame needs no look-up before a commit is copied.
  assign right_shift = shift[resolve_right_group];
  assign right_source = {1'b0, position} + right_shift + 6'd1;
  assign read_bank = resolve_right_bank;
  assign read_pair = resolve_right_edge ? 4'd0 : 4'(right_source >> 1);

  // Apply the guard rule
  // At the band edges the neighbour counts as different unless the source is the same edge.
  always_comb begin
    if (resolve_left_edge) begin
      left_differs = !resolve_same;
    end else begin
      left_differs = (resolve_left_covered != resolve_covered) || (resolve_left_group != resolve_group)
          || (resolve_left_bank != resolve_bank);
    end
    if (resolve_right_edge) begin
      right_differs = !resolve_same;
    end else begin
      right_differs = (resolve_right_covered != resolve_covered) || (resolve_right_group != resolve_group)
          || (resolve_right_bank != resolve_bank);
    end
  end

  // Register the second stage for the crossbar
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
      sample_frame <= 1'b0;
      sample_bank <= 2'd0;
      sample_half <= 1'b0;
      sample_zero <= 1'b1;
      sample_negate <= 1'b0;
    end else begin
      sample_valid <= resolve_valid;
      sample_frame <= resolve_frame;
      sample_bank <= resolve_bank;
      sample_half <= resolve_half;
      sample_zero <= !resolve_started || !resolve_covered || left_differs || right_differs;
      sample_negate <= resolve_odd && resolve_odd_block;
    end
  end

endmodule
