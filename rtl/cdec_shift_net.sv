// Cyclic rotation of APP slots between the eight banks and the check lanes.
module cdec_shift_net #(
  parameter int UNITS = 4,
  localparam int ROWS = (UNITS == 4) ? 27 : 9,
  localparam int POSITIONS = ROWS / 9 + 1
) (
  input  logic                              clk,
  input  logic                              rst,

  input  logic [7:0][63:0]                  bank_read_data,
  input  logic [POSITIONS-1:0][2:0]         read_bank,        // bank of each group position, with the read data
  input  logic [3:0]                        read_offset,      // first slot of the rows, with the read data
  output logic [ROWS-1:0][6:0]              lane_app,         // two cycles after the read data

  input  logic                              write_valid,      // with the lane results
  input  logic [ROWS-1:0][6:0]              lane_result,
  input  logic [POSITIONS-1:0][2:0]         write_bank,
  input  logic [3:0]                        write_offset,
  output logic [7:0]                        bank_write_enable, // one cycle after the lane results
  output logic [7:0][62:0]                  bank_write_data,
  output logic [7:0][8:0]                   bank_write_slots
);

  localparam int SLOTS = 9 * POSITIONS;

  // BANK SELECT AT THE BANK EDGE
  logic [POSITIONS-1:0][62:0] read_positions;
  logic [3:0]                 read_offset_held;

  for (genvar k = 0; k < POSITIONS; k++) begin : g_read_position
    logic [63:0] selected;

    assign selected = bank_read_data[read_bank[k]];

    always_ff @(posedge clk) begin
      read_positions[k] <= selected[62:0];
    end
  end

  always_ff @(posedge clk) begin
    read_offset_held <= read_offset;
  end

  // ROTATION TO THE LANES
  logic [SLOTS-1:0][6:0] read_slots;

  assign read_slots = read_positions;

  for (genvar j = 0; j < ROWS; j++) begin : g_lane
    always_ff @(posedge clk) begin
      case (read_offset_held)
        4'd1:    lane_app[j] <= read_slots[j + 1];
        4'd2:    lane_app[j] <= read_slots[j + 2];
        4'd3:    lane_app[j] <= read_slots[j + 3];
        4'd4:    lane_app[j] <= read_slots[j + 4];
        4'd5:    lane_app[j] <= read_slots[j + 5];
        4'd6:    lane_app[j] <= read_slots[j + 6];
        4'd7:    lane_app[j] <= read_slots[j + 7];
        4'd8:    lane_app[j] <= read_slots[j + 8];
        default: lane_app[j] <= read_slots[j];
      endcase
    end
  end

  // ROTATION TO THE GROUP POSITIONS
  // The lanes' output registers are the unit-edge stage of this direction.
  logic [SLOTS-1:0][6:0]      write_slots;
  logic [SLOTS-1:0]           write_used;
  logic [POSITIONS-1:0][62:0] position_data;
  logic [POSITIONS-1:0][8:0]  position_slots;
  logic [POSITIONS-1:0][2:0]  position_bank;

  // Eight empty lanes below lane 0 and enough above the last keep every
  // index of the selection in range.
  logic [SLOTS+7:0][6:0] padded_results;
  logic [SLOTS+7:0]      padded_used;

  always_comb begin
    padded_results = '0;
    padded_used = '0;
    for (int j = 0; j < ROWS; j++) begin
      padded_results[j + 8] = lane_result[j];
      padded_used[j + 8] = write_valid;
    end
  end

  for (genvar q = 0; q < SLOTS; q++) begin : g_slot
    always_comb begin
      case (write_offset)
        4'd1:    {write_used[q], write_slots[q]} = {padded_used[q + 7], padded_results[q + 7]};
        4'd2:    {write_used[q], write_slots[q]} = {padded_used[q + 6], padded_results[q + 6]};
        4'd3:    {write_used[q], write_slots[q]} = {padded_used[q + 5], padded_results[q + 5]};
        4'd4:    {write_used[q], write_slots[q]} = {padded_used[q + 4], padded_results[q + 4]};
        4'd5:    {write_used[q], write_slots[q]} = {padded_used[q + 3], padded_results[q + 3]};
        4'd6:    {write_used[q], write_slots[q]} = {padded_used[q + 2], padded_results[q + 2]};
        4'd7:    {write_used[q], write_slots[q]} = {padded_used[q + 1], padded_results[q + 1]};
        4'd8:    {write_used[q], write_slots[q]} = {padded_used[q], padded_results[q]};
        default: {write_used[q], write_slots[q]} = {padded_used[q + 8], padded_results[q + 8]};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    position_data <= write_slots;
    position_bank <= write_bank;
    if (rst) begin
      position_slots <= '0;
    end else begin
      position_slots <= write_used;
    end
  end

  // BANK MERGE
  // With Z = 27 the first and the last position hold the two ends of one
  // group word; their slots are disjoint and unused slots carry zero, so an OR
  // merges them.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    always_comb begin
      bank_write_data[b] = '0;
      bank_write_slots[b] = '0;
      for (int k = 0; k < POSITIONS; k++) begin
        if (position_bank[k] == 3'(b)) begin
          bank_write_data[b] = bank_write_data[b] | position_data[k];
          bank_write_slots[b] = bank_write_slots[b] | position_slots[k];
        end
      end
    end

    assign bank_write_enable[b] = |bank_write_slots[b];
  end

endmodule
