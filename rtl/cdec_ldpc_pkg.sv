// Check-lane bundles and arithmetic shared by the LDPC controller and the units.
package cdec_ldpc_pkg;

  // SIZES
  localparam int LANES = cdec_pkg::LANES;
  localparam int APP_W = cdec_pkg::APP_W;
  localparam int MAGNITUDE_W = 4;
  localparam int MAX_DEGREE = 22;
  localparam int EDGE_W = 5;
  localparam int MESSAGE_W = 35;
  localparam int MESSAGES_PER_WORD = 6;
  localparam logic [MAGNITUDE_W-1:0] MAGNITUDE_MAX = '1;

  // ROW DEGREES
  // Rows of the twelve 802.11 codes have 7, 8, 11, 14, 15, 19, 20, 21 or 22
  // edges; bit d - 1 is set for each.
  localparam logic [MAX_DEGREE-1:0] LAST_EDGES = 22'h3C64C0;

  // COMPRESSED CHECK MESSAGE OF ONE ROW
  typedef struct packed {
    logic [MAX_DEGREE-1:0]  signs;           // 1: the edge's message is negative, edge 0 in bit 0
    logic [EDGE_W-1:0]      minimum_edge;    // x
    logic [MAGNITUDE_W-1:0] second_minimum;  // m2
    logic [MAGNITUDE_W-1:0] minimum;         // m1
  } message_t;

  // CONTROLLER TO THE LANES OF ONE UNIT
  typedef struct packed {
    logic                          fill_valid;       // app holds one edge of a pass
    logic                          fill_first;
    logic                          fill_last;
    logic [EDGE_W-1:0]             fill_edge;
    logic [EDGE_W-1:0]             pass_last_edge;   // static during a layer
    logic                          first_iteration;  // with fill_first: the pass reads no old message
    logic [LANES-1:0][APP_W-1:0]   app;
    logic [LANES-1:0]              message_load;     // message_in is the lane's old message for its next pass
    message_t [LANES-1:0]          message_in;
    logic                          drain_valid;      // the lanes write back one edge
    logic [EDGE_W-1:0]             drain_edge;
  } check_in_t;

  // LANES OF ONE UNIT TO THE CONTROLLER
  typedef struct packed {
    logic [LANES-1:0][APP_W-1:0]   app;              // new APP, two cycles after drain_valid
    logic [LANES-1:0]              changed;          // with app: its decision differs from the one read
    message_t [LANES-1:0]          message;          // new message of the pass being drained
  } check_out_t;

  // SYMMETRIC SATURATION TO 7 BITS
  function automatic logic [APP_W-1:0] saturate_app(input logic signed [APP_W:0] value);
    if (value > 8'sd63) begin
      return 7'sd63;
    end
    if (value < -8'sd63) begin
      return -7'sd63;
    end
    return value[APP_W-1:0];
  endfunction

  // GROUP INDEX MODULO Z / 9
  // The code size selects the modulus, so each case folds to a constant compare.
  function automatic logic [3:0] wrap_group(input logic [4:0] sum, input logic [1:0] size);
    logic [4:0] count;
    case (size)
      2'd0:    count = 5'd3;
      2'd1:    count = 5'd6;
      default: count = 5'd9;
    endcase
    if (sum >= count) begin
      return 4'(sum - count);
    end
    return sum[3:0];
  endfunction

endpackage
