// Edges of the 802.11 LDPC codes in decoding order, for the reads and for the write-backs.
module cdec_layer_seq
  import cdec_ldpc_pkg::wrap_group;
#(
  parameter int UNITS = 4
) (
  input  logic       clk,
  input  logic       rst,

  input  logic       start,
  input  logic [1:0] code_size,            // 0: 648, 1: 1296, 2: 1944
  input  logic [1:0] code_rate,            // 0: 1/2, 1: 2/3, 2: 3/4, 3: 5/6
  input  logic [3:0] iterations,
  input  logic       next_layer,           // the read cursor starts the next layer two cycles later
  input  logic       drain_start,          // the write cursor starts the next pass in the next cycle

  output logic       read_valid,
  output logic       read_first,           // first edge of a pass
  output logic       read_last,            // last edge of a pass
  output logic [4:0] read_edge,
  output logic [4:0] read_column,
  output logic [3:0] read_group,           // group of the pass's first row in the column block
  output logic [3:0] read_slot,            // slot of the pass's first row in that group
  output logic [6:0] read_pass,            // pass in the iteration
  output logic       read_layer_end,       // last pass of a layer
  output logic       read_iteration_end,   // last pass of an iteration
  output logic       read_first_iteration,
  output logic       read_last_iteration,

  output logic       write_valid,
  output logic       write_first,
  output logic       write_last,
  output logic [4:0] write_edge,
  output logic [4:0] write_column,
  output logic [3:0] write_group,
  output logic [3:0] write_slot,
  output logic [6:0] write_pass,
  output logic       write_layer_end,
  output logic       write_iteration_end,
  output logic       write_last_iteration,

  output logic [4:0] last_edge,            // edges of the layer's rows less one
  output logic [1:0] size                  // code_size, held from start
);

  localparam logic [3:0] PASS_STEP = (UNITS == 4) ? 4'd3 : 4'd1;   // groups covered by one pass
  localparam logic [6:0] NONE = 7'h7F;

  typedef logic [23:0][6:0] row_t;

  // BASE MATRICES
  // IEEE Std 802.11-2012, Annex F: shift of each 27, 54 or 81 square block of
  // the parity-check matrix, column block 0 first, NONE for a zero block.
  function automatic row_t base_row(input logic [3:0] code, input logic [3:0] layer);
    case (code)
      // N = 648, rate 1/2
      4'd0:
        case (layer)
          4'd0:  return { 7'd0,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  7'd0,  NONE,  NONE,  7'd0,  7'd1,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
          4'd1:  return {7'd22,  7'd0,  NONE,  NONE, 7'd17,  NONE,  7'd0,  7'd0, 7'd12,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
          4'd2:  return { 7'd6,  NONE,  7'd0,  NONE, 7'd10,  NONE,  NONE,  NONE, 7'd24,  NONE,  7'd0,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
          4'd3:  return { 7'd2,  NONE,  NONE,  7'd0, 7'd20,  NONE,  NONE,  NONE, 7'd25,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
          4'd4:  return {7'd23,  NONE,  NONE,  NONE,  7'd3,  NONE,  NONE,  NONE,  7'd0,  NONE,  7'd9, 7'd11,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
          4'd5:  return {7'd24,  NONE, 7'd23,  7'd1, 7'd17,  NONE,  7'd3,  NONE, 7'd10,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE};
          4'd6:  return {7'd25,  NONE,  NONE,  NONE,  7'd8,  NONE,  NONE,  NONE,  7'd7, 7'd18,  NONE,  NONE,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE};
          4'd7:  return {7'd13, 7'd24,  NONE,  NONE,  7'd0,  NONE,  7'd8,  NONE,  7'd6,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE};
          4'd8:  return { 7'd7, 7'd20,  NONE, 7'd16, 7'd22, 7'd10,  NONE,  NONE, 7'd23,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE};
          4'd9:  return {7'd11,  NONE,  NONE,  NONE, 7'd19,  NONE,  NONE,  NONE, 7'd13,  NONE,  7'd3, 7'd17,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE};
          4'd10: return {7'd25,  NONE,  7'd8,  NONE, 7'd23, 7'd18,  NONE, 7'd14,  7'd9,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0};
          4'd11: return { 7'd3,  NONE,  NONE,  NONE, 7'd16,  NONE,  NONE,  7'd2, 7'd25,  7'd5,  NONE,  NONE,  7'd1,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0};
          default: return {24{NONE}};
        endcase
      // N = 648, rate 2/3
      4'd1:
        case (layer)
          4'd0:  return {7'd25, 7'd26, 7'd14,  NONE, 7'd20,  NONE,  7'd2,  NONE,  7'd4,  NONE,  NONE,  7'd8,  NONE, 7'd16,  NONE, 7'd18,  7'd1,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
          4'd1:  return {7'd10,  7'd9, 7'd15, 7'd11,  NONE,  7'd0,  NONE,  7'd1,  NONE,  NONE, 7'd18,  NONE,  7'd8,  NONE, 7'd10,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE};
          4'd2:  return {7'd16,  7'd2, 7'd20, 7'd26, 7'd21,  NONE,  7'd6,  NONE,  7'd1, 7'd26,  NONE,  7'd7,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE};
          4'd3:  return {7'd10, 7'd13,  7'd5,  7'd0,  NONE,  7'd3,  NONE,  7'd7,  NONE,  NONE, 7'd26,  NONE,  NONE, 7'd13,  NONE, 7'd16,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE};
          4'd4:  return {7'd23, 7'd14, 7'd24,  NONE, 7'd12,  NONE, 7'd19,  NONE, 7'd17,  NONE,  NONE,  NONE, 7'd20,  NONE, 7'd21,  NONE,  7'd0,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE};
          4'd5:  return { 7'd6, 7'd22,  7'd9, 7'd20,  NONE, 7'd25,  NONE, 7'd17,  NONE,  7'd8,  NONE, 7'd14,  NONE, 7'd18,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE};
          4'd6:  return {7'd14, 7'd23, 7'd21, 7'd11, 7'd20,  NONE, 7'd24,  NONE, 7'd18,  NONE, 7'd19,  NONE,  NONE,  NONE,  NONE, 7'd22,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0};
          4'd7:  return {7'd17, 7'd11, 7'd11, 7'd20,  NONE, 7'd21,  NONE, 7'd26,  NONE,  7'd3,  NONE,  NONE, 7'd18,  NONE, 7'd26,  NONE,  7'd1,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0};
          default: return {24{NONE}};
        endcase
      // N = 648, rate 3/4
      4'd2:
        case (layer)
          4'd0:  return {7'd16, 7'd17, 7'd22, 7'd24,  7'd9,  7'd3, 7'd14,  NONE,  7'd4,  7'd2,  7'd7,  NONE, 7'd26,  NONE,  7'd2,  NONE, 7'd21,  NONE,  7'd1,  7'd0,  NONE,  NONE,  NONE,  NONE};
          4'd1:  return {7'd25, 7'd12, 7'd12,  7'd3,  7'd3, 7'd26,  7'd6, 7'd21,  NONE, 7'd15, 7'd22,  NONE, 7'd15,  NONE,  7'd4,  NONE,  NONE, 7'd16,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE};
          4'd2:  return {7'd25, 7'd18, 7'd26, 7'd16, 7'd22, 7'd23,  7'd9,  NONE,  7'd0,  NONE,  7'd4,  NONE,  7'd4,  NONE,  7'd8, 7'd23, 7'd11,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE};
          4'd3:  return { 7'd9,  7'd7,  7'd0,  7'd1, 7'd17,  NONE,  NONE,  7'd7,  7'd3,  NONE,  7'd3, 7'd23,  NONE, 7'd16,  NONE,  NONE, 7'd21,  NONE,  7'd0,  NONE,  NONE,  7'd0,  7'd0,  NONE};
          4'd4:  return {7'd24,  7'd5, 7'd26,  7'd7,  7'd1,  NONE,  NONE, 7'd15, 7'd24, 7'd15,  NONE,  7'd8,  NONE, 7'd13,  NONE, 7'd13,  NONE, 7'd11,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0};
          4'd5:  return { 7'd2,  7'd2, 7'd19, 7'd14, 7'd24,  7'd1, 7'd15, 7'd19,  NONE, 7'd21,  NONE,  7'd2,  NONE, 7'd24,  NONE,  7'd3,  NONE,  7'd2,  7'd1,  NONE,  NONE,  NONE,  NONE,  7'd0};
          default: return {24{NONE}};
        endcase
      // N = 648, rate 5/6
      4'd3:
        case (layer)
          4'd0:  return {7'd17, 7'd13,  7'd8, 7'd21,  7'd9,  7'd3, 7'd18, 7'd12, 7'd10,  7'd0,  7'd4, 7'd15, 7'd19,  7'd2,  7'd5, 7'd10, 7'd26, 7'd19, 7'd13, 7'd13,  7'd1,  7'd0,  NONE,  NONE};
          4'd1:  return { 7'd3, 7'd12, 7'd11, 7'd14, 7'd11, 7'd25,  7'd5, 7'd18,  7'd0,  7'd9,  7'd2, 7'd26, 7'd26, 7'd10, 7'd24,  7'd7, 7'd14, 7'd20,  7'd4,  7'd2,  NONE,  7'd0,  7'd0,  NONE};
          4'd2:  return {7'd22, 7'd16,  7'd4,  7'd3, 7'd10, 7'd21, 7'd12,  7'd5, 7'd21, 7'd14, 7'd19,  7'd5,  NONE,  7'd8,  7'd5, 7'd18, 7'd11,  7'd5,  7'd5, 7'd15,  7'd0,  NONE,  7'd0,  7'd0};
          4'd3:  return { 7'd7,  7'd7, 7'd14, 7'd14,  7'd4, 7'd16, 7'd16, 7'd24, 7'd24, 7'd10,  7'd1,  7'd7, 7'd15,  7'd6, 7'd10, 7'd26,  7'd8, 7'd18, 7'd21, 7'd14,  7'd1,  NONE,  NONE,  7'd0};
          default: return {24{NONE}};
        endcase
      // N = 1296, rate 1/2
      4'd4:
        case (layer)
          4'd0:  return {7'd40,  NONE,  NONE,  NONE, 7'd22,  NONE, 7'd49, 7'd23, 7'd43,  NONE,  NONE,  NONE,  7'd1,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
          4'd1:  return {7'd50,  7'd1,  NONE,  NONE, 7'd48, 7'd35,  NONE,  NONE, 7'd13,  NONE, 7'd30,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
          4'd2:  return {7'd39, 7'd50,  NONE,  NONE,  7'd4,  NONE,  7'd2,  NONE,  NONE,  NONE,  NONE, 7'd49,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
          4'd3:  return {7'd33,  NONE,  NONE, 7'd38, 7'd37,  NONE,  NONE,  7'd4,  7'd1,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
          4'd4:  return {7'd45,  NONE,  NONE,  NONE,  7'd0, 7'd22,  NONE,  NONE, 7'd20, 7'd42,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
          4'd5:  return {7'd51,  NONE,  NONE, 7'd48, 7'd35,  NONE,  NONE,  NONE, 7'd44,  NONE, 7'd18,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE};
          4'd6:  return {7'd47, 7'd11,  NONE,  NONE,  NONE, 7'd17,  NONE,  NONE, 7'd51,  NONE,  NONE,  NONE,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE};
          4'd7:  return { 7'd5,  NONE, 7'd25,  NONE,  7'd6,  NONE, 7'd45,  NONE, 7'd13, 7'd40,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE};
          4'd8:  return {7'd33,  NONE,  NONE, 7'd34, 7'd24,  NONE,  NONE,  NONE, 7'd23,  NONE,  NONE, 7'd46,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE};
          4'd9:  return { 7'd1,  NONE, 7'd27,  NONE,  7'd1,  NONE,  NONE,  NONE, 7'd38,  NONE, 7'd44,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE};
          4'd10: return { NONE, 7'd18,  NONE,  NONE, 7'd23,  NONE,  NONE,  7'd8,  7'd0, 7'd35,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0};
          4'd11: return {7'd49,  NONE, 7'd17,  NONE, 7'd30,  NONE,  NONE,  NONE, 7'd34,  NONE,  NONE, 7'd19,  7'd1,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0};
          default: return {24{NONE}};
        endcase
      // N = 1296, rate 2/3
      4'd5:
        case (layer)
          4'd0:  return {7'd39, 7'd31, 7'd22, 7'd43,  NONE, 7'd40,  7'd4,  NONE, 7'd11,  NONE,  NONE, 7'd50,  NONE,  NONE,  NONE,  7'd6,  7'd1,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
          4'd1:  return {7'd25, 7'd52, 7'd41,  7'd2,  7'd6,  NONE, 7'd14,  NONE, 7'd34,  NONE,  NONE,  NONE, 7'd24,  NONE, 7'd37,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE};
          4'd2:  return {7'd43, 7'd31, 7'd29,  7'd0, 7'd21,  NONE, 7'd28,  NONE,  NONE,  7'd2,  NONE,  NONE,  7'd7,  NONE, 7'd17,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE};
          4'd3:  return {7'd20, 7'd33, 7'd48,  NONE,  7'd4, 7'd13,  NONE, 7'd26,  NONE,  NONE, 7'd22,  NONE,  NONE, 7'd46, 7'd42,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE};
          4'd4:  return {7'd45,  7'd7, 7'd18, 7'd51, 7'd12, 7'd25,  NONE,  NONE,  NONE, 7'd50,  NONE,  NONE,  7'd5,  NONE,  NONE,  NONE,  7'd0,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE};
          4'd5:  return {7'd35, 7'd40, 7'd32, 7'd16,  7'd5,  NONE,  NONE, 7'd18,  NONE,  NONE, 7'd43, 7'd51,  NONE, 7'd32,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE};
          4'd6:  return { 7'd9, 7'd24, 7'd13, 7'd22, 7'd28,  NONE,  NONE, 7'd37,  NONE,  NONE, 7'd25,  NONE,  NONE, 7'd52,  NONE, 7'd13,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0};
          4'd7:  return {7'd32, 7'd22,  7'd4, 7'd21, 7'd16,  NONE,  NONE,  NONE, 7'd27, 7'd28,  NONE, 7'd38,  NONE,  NONE,  NONE,  7'd8,  7'd1,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0};
          default: return {24{NONE}};
        endcase
      // N = 1296, rate 3/4
      4'd6:
        case (layer)
          4'd0:  return {7'd39, 7'd40, 7'd51, 7'd41,  7'd3, 7'd29,  7'd8, 7'd36,  NONE, 7'd14,  NONE,  7'd6,  NONE, 7'd33,  NONE, 7'd11,  NONE,  7'd4,  7'd1,  7'd0,  NONE,  NONE,  NONE,  NONE};
          4'd1:  return {7'd48, 7'd21, 7'd47,  7'd9, 7'd48, 7'd35, 7'd51,  NONE, 7'd38,  NONE, 7'd28,  NONE, 7'd34,  NONE, 7'd50,  NONE, 7'd50,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE};
          4'd2:  return {7'd30, 7'd39, 7'd28, 7'd42, 7'd50, 7'd39,  7'd5, 7'd17,  NONE,  7'd6,  NONE, 7'd18,  NONE, 7'd20,  NONE, 7'd15,  NONE, 7'd40,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE};
          4'd3:  return {7'd29,  7'd0,  7'd1, 7'd43, 7'd36, 7'd30, 7'd47,  NONE, 7'd49,  NONE, 7'd47,  NONE,  7'd3,  NONE, 7'd35,  NONE, 7'd34,  NONE,  7'd0,  NONE,  NONE,  7'd0,  7'd0,  NONE};
          4'd4:  return { 7'd1, 7'd32, 7'd11, 7'd23, 7'd10, 7'd44, 7'd12,  7'd7,  NONE, 7'd48,  NONE,  7'd4,  NONE,  7'd9,  NONE, 7'd17,  NONE, 7'd16,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0};
          4'd5:  return {7'd13,  7'd7, 7'd15, 7'd47, 7'd23, 7'd16, 7'd47,  NONE, 7'd43,  NONE, 7'd29,  NONE, 7'd52,  NONE,  7'd2,  NONE, 7'd53,  NONE,  7'd1,  NONE,  NONE,  NONE,  NONE,  7'd0};
          default: return {24{NONE}};
        endcase
      // N = 1296, rate 5/6
      4'd7:
        case (layer)
          4'd0:  return {7'd48, 7'd29, 7'd37, 7'd52,  7'd2, 7'd16,  7'd6, 7'd14, 7'd53, 7'd31, 7'd34,  7'd5, 7'd18, 7'd42, 7'd53, 7'd31, 7'd45,  NONE, 7'd46, 7'd52,  7'd1,  7'd0,  NONE,  NONE};
          4'd1:  return {7'd17,  7'd4, 7'd30,  7'd7, 7'd43, 7'd11, 7'd24,  7'd6, 7'd14, 7'd21,  7'd6, 7'd39, 7'd17, 7'd40, 7'd47,  7'd7, 7'd15, 7'd41, 7'd19,  NONE,  NONE,  7'd0,  7'd0,  NONE};
          4'd2:  return { 7'd7,  7'd2, 7'd51, 7'd31, 7'd46, 7'd23, 7'd16, 7'd11, 7'd53, 7'd40, 7'd10,  7'd7, 7'd46, 7'd53, 7'd33, 7'd35,  NONE, 7'd25, 7'd35, 7'd38,  7'd0,  NONE,  7'd0,  7'd0};
          4'd3:  return {7'd19, 7'd48, 7'd41,  7'd1, 7'd10,  7'd7, 7'd36, 7'd47,  7'd5, 7'd29, 7'd52, 7'd52, 7'd31, 7'd10, 7'd26,  7'd6,  7'd3,  7'd2,  NONE, 7'd51,  7'd1,  NONE,  NONE,  7'd0};
          default: return {24{NONE}};
        endcase
      // N = 1944, rate 1/2
      4'd8:
        case (layer)
          4'd0:  return {7'd57,  NONE,  NONE,  NONE, 7'd50,  NONE, 7'd11,  NONE, 7'd50,  NONE, 7'd79,  NONE,  7'd1,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
          4'd1:  return { 7'd3,  NONE, 7'd28,  NONE,  7'd0,  NONE,  NONE,  NONE, 7'd55,  7'd7,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
          4'd2:  return {7'd30,  NONE,  NONE,  NONE, 7'd24, 7'd37,  NONE,  NONE, 7'd56, 7'd14,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
          4'd3:  return {7'd62, 7'd53,  NONE,  NONE, 7'd53,  NONE,  NONE,  7'd3, 7'd35,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
          4'd4:  return {7'd40,  NONE,  NONE, 7'd20, 7'd66,  NONE,  NONE, 7'd22, 7'd28,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
          4'd5:  return { 7'd0,  NONE,  NONE,  NONE,  7'd8,  NONE, 7'd42,  NONE, 7'd50,  NONE,  NONE,  7'd8,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE};
          4'd6:  return {7'd69, 7'd79, 7'd79,  NONE,  NONE,  NONE, 7'd56,  NONE, 7'd52,  NONE,  NONE,  NONE,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE};
          4'd7:  return {7'd65,  NONE,  NONE,  NONE, 7'd38, 7'd57,  NONE,  NONE, 7'd72,  NONE, 7'd27,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE};
          4'd8:  return {7'd64,  NONE,  NONE,  NONE, 7'd14, 7'd52,  NONE,  NONE, 7'd30,  NONE,  NONE, 7'd32,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE};
          4'd9:  return { NONE, 7'd45,  NONE, 7'd70,  7'd0,  NONE,  NONE,  NONE, 7'd77,  7'd9,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE};
          4'd10: return { 7'd2, 7'd56,  NONE, 7'd57, 7'd35,  NONE,  NONE,  NONE,  NONE,  NONE, 7'd12,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0};
          4'd11: return {7'd24,  NONE, 7'd61,  NONE, 7'd60,  NONE,  NONE, 7'd27, 7'd51,  NONE,  NONE, 7'd16,  7'd1,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0};
          default: return {24{NONE}};
        endcase
      // N = 1944, rate 2/3
      4'd9:
        case (layer)
          4'd0:  return {7'd61, 7'd75,  7'd4, 7'd63, 7'd56,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd8,  NONE,  7'd2, 7'd17, 7'd25,  7'd1,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE};
          4'd1:  return {7'd56, 7'd74, 7'd77, 7'd20,  NONE,  NONE,  NONE, 7'd64, 7'd24,  7'd4, 7'd67,  NONE,  7'd7,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE,  NONE};
          4'd2:  return {7'd28, 7'd21, 7'd68, 7'd10,  7'd7, 7'd14, 7'd65,  NONE,  NONE,  NONE, 7'd23,  NONE,  NONE,  NONE, 7'd75,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE,  NONE};
          4'd3:  return {7'd48, 7'd38, 7'd43, 7'd78, 7'd76,  NONE,  NONE,  NONE,  NONE,  7'd5, 7'd36,  NONE, 7'd15, 7'd72,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE};
          4'd4:  return {7'd40,  7'd2, 7'd53, 7'd25,  NONE, 7'd52, 7'd62,  NONE, 7'd20,  NONE,  NONE, 7'd44,  NONE,  NONE,  NONE,  NONE,  7'd0,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE};
          4'd5:  return {7'd69, 7'd23, 7'd64, 7'd10, 7'd22,  NONE, 7'd21,  NONE,  NONE,  NONE,  NONE,  NONE, 7'd68, 7'd23, 7'd29,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE};
          4'd6:  return {7'd12,  7'd0, 7'd68, 7'd20, 7'd55, 7'd61,  NONE, 7'd40,  NONE,  NONE,  NONE, 7'd52,  NONE,  NONE,  NONE, 7'd44,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0};
          4'd7:  return {7'd58,  7'd8, 7'd34, 7'd64, 7'd78,  NONE,  NONE, 7'd11, 7'd78, 7'd24,  NONE,  NONE,  NONE,  NONE,  NONE, 7'd58,  7'd1,  NONE,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0};
          default: return {24{NONE}};
        endcase
      // N = 1944, rate 3/4
      4'd10:
        case (layer)
          4'd0:  return {7'd48, 7'd29, 7'd28, 7'd39,  7'd9, 7'd61,  NONE,  NONE,  NONE, 7'd63, 7'd45, 7'd80,  NONE,  NONE,  NONE, 7'd37, 7'd32, 7'd22,  7'd1,  7'd0,  NONE,  NONE,  NONE,  NONE};
          4'd1:  return { 7'd4, 7'd49, 7'd42, 7'd48, 7'd11, 7'd30,  NONE,  NONE,  NONE, 7'd49, 7'd17, 7'd41, 7'd37, 7'd15,  NONE, 7'd54,  NONE,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE,  NONE};
          4'd2:  return {7'd35, 7'd76, 7'd78, 7'd51, 7'd37, 7'd35, 7'd21,  NONE, 7'd17, 7'd64,  NONE,  NONE,  NONE, 7'd59,  7'd7,  NONE,  NONE, 7'd32,  NONE,  NONE,  7'd0,  7'd0,  NONE,  NONE};
          4'd3:  return { 7'd9, 7'd65, 7'd44,  7'd9, 7'd54, 7'd56, 7'd73, 7'd34, 7'd42,  NONE,  NONE,  NONE, 7'd35,  NONE,  NONE,  NONE, 7'd46, 7'd39,  7'd0,  NONE,  NONE,  7'd0,  7'd0,  NONE};
          4'd4:  return { 7'd3, 7'd62,  7'd7, 7'd80, 7'd68, 7'd26,  NONE, 7'd80, 7'd55,  NONE, 7'd36,  NONE, 7'd26,  NONE,  7'd9,  NONE, 7'd72,  NONE,  NONE,  NONE,  NONE,  NONE,  7'd0,  7'd0};
          4'd5:  return {7'd26, 7'd75, 7'd33, 7'd21, 7'd69, 7'd59,  7'd3, 7'd38,  NONE,  NONE,  NONE, 7'd35,  NONE, 7'd62, 7'd36, 7'd26,  NONE,  NONE,  7'd1,  NONE,  NONE,  NONE,  NONE,  7'd0};
          default: return {24{NONE}};
        endcase
      // N = 1944, rate 5/6
      4'd11:
        case (layer)
          4'd0:  return {7'd13, 7'd48, 7'd80, 7'd66,  7'd4, 7'd74,  7'd7, 7'd30, 7'd76, 7'd52, 7'd37, 7'd60,  NONE, 7'd49, 7'd73, 7'd31, 7'd74, 7'd73, 7'd23,  NONE,  7'd1,  7'd0,  NONE,  NONE};
          4'd1:  return {7'd69, 7'd63, 7'd74, 7'd56, 7'd64, 7'd77, 7'd57, 7'd65,  7'd6, 7'd16, 7'd51,  NONE, 7'd64,  NONE, 7'd68,  7'd9, 7'd48, 7'd62, 7'd54, 7'd27,  NONE,  7'd0,  7'd0,  NONE};
          4'd2:  return {7'd51, 7'd15,  7'd0, 7'd80, 7'd24, 7'd25, 7'd42, 7'd54, 7'd44, 7'd71, 7'd71,  7'd9, 7'd67, 7'd35,  NONE, 7'd58,  NONE, 7'd29,  NONE, 7'd53,  7'd0,  NONE,  7'd0,  7'd0};
          4'd3:  return {7'd16, 7'd29, 7'd36, 7'd41, 7'd44, 7'd56, 7'd59, 7'd37, 7'd50, 7'd24,  NONE, 7'd65,  7'd4, 7'd65, 7'd52,  NONE,  7'd4,  NONE, 7'd73, 7'd52,  7'd1,  NONE,  NONE,  7'd0};
          default: return {24{NONE}};
        endcase
      default:
        return {24{NONE}};
    endcase
  endfunction

  // CODE PARAMETERS
  // Taken at start; the table is read one cycle later.
  logic [3:0] code;
  logic [3:0] last_layer;
  logic [3:0] last_pass_group;
  logic [3:0] last_iteration;
  logic       started;

  always_ff @(posedge clk) begin
    if (start) begin
      code <= {code_size, code_rate};
      case (code_rate)
        2'd0:    last_layer <= 4'd11;
        2'd1:    last_layer <= 4'd7;
        2'd2:    last_layer <= 4'd5;
        default: last_layer <= 4'd3;
      endcase
      size <= code_size;
      case (code_size)
        2'd0:    last_pass_group <= 4'd3 - PASS_STEP;
        2'd1:    last_pass_group <= 4'd6 - PASS_STEP;
        default: last_pass_group <= 4'd9 - PASS_STEP;
      endcase
      last_iteration <= iterations - 4'd1;
    end
    if (rst) begin
      started <= 1'b0;
    end else begin
      started <= start;
    end
  end

  // COLUMN SEARCH
  function automatic logic [4:0] lowest_column(input logic [23:0] mask);
    logic [4:0] column;
    column = '0;
    for (int c = 23; c >= 0; c--) begin
      if (mask[c]) begin
        column = 5'(c);
      end
    end
    return column;
  endfunction

  function automatic logic [4:0] highest_column(input logic [23:0] mask);
    logic [4:0] column;
    column = '0;
    for (int c = 0; c < 24; c++) begin
      if (mask[c]) begin
        column = 5'(c);
      end
    end
    return column;
  endfunction

  function automatic logic [4:0] next_column(input logic [23:0] mask, input logic [4:0] column);
    logic [23:0] above;
    for (int c = 0; c < 24; c++) begin
      above[c] = mask[c] && (5'(c) > column);
    end
    return lowest_column(above);
  endfunction

  function automatic logic [4:0] edge_count(input logic [23:0] mask);
    logic [4:0] count;
    count = '0;
    for (int c = 0; c < 24; c++) begin
      count = count + 5'(mask[c]);
    end
    return count;
  endfunction

  // SHIFT TO GROUP AND SLOT
  function automatic logic [7:0] split_shift(input logic [6:0] shift);
    logic [3:0] group;
    logic [3:0] slot;
    group = '0;
    slot = shift[3:0];
    for (int g = 1; g < 9; g++) begin
      if (shift >= 7'(9 * g)) begin
        group = 4'(g);
        slot = 4'(shift - 7'(9 * g));
      end
    end
    return {group, slot};
  endfunction


  // LAYER ROW
  // The row of the layer being decoded is held until its last write-back has
  // been issued, and both cursors read it. Its first and last column and its
  // edge count follow one cycle after the row itself.
  row_t             row_rom;
  logic [23:0]      row_rom_mask;
  logic [3:0]       following_layer;   // layer after the one being read
  logic             idle;
  logic             load;
  logic             row_fresh;
  logic [23:0][6:0] row_shift;
  logic [23:0]      row_mask;
  logic [4:0]       first_column;
  logic [4:0]       last_column;
  logic [4:0]       row_first_column;

  assign row_rom = base_row(code, following_layer);
  assign row_first_column = lowest_column(row_mask);

  always_comb begin
    for (int c = 0; c < 24; c++) begin
      row_rom_mask[c] = (row_rom[23 - c] != NONE);
    end
  end

  // Column block c is element 23 - c of a table row
  always_ff @(posedge clk) begin
    if (load) begin
      for (int c = 0; c < 24; c++) begin
        row_shift[c] <= row_rom[23 - c];
      end
      row_mask <= row_rom_mask;
    end
    if (row_fresh) begin
      first_column <= row_first_column;
      last_column <= highest_column(row_mask);
      last_edge <= edge_count(row_mask) - 5'd1;
    end
  end

  // READ CURSOR
  logic       read_active;
  logic       read_waiting;
  logic [3:0] read_layer;
  logic [3:0] read_pass_group;
  logic [3:0] read_iteration;
  logic [6:0] read_shift;        // shift of read_column
  logic [4:0] read_next_column;
  logic [7:0] read_split;

  assign load = started || (next_layer && read_waiting);
  assign idle = !(read_active || read_waiting || row_fresh);
  assign following_layer = (idle || read_iteration_end) ? 4'd0 : read_layer + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_fresh <= 1'b0;
      read_active <= 1'b0;
      read_waiting <= 1'b0;
    end else begin
      row_fresh <= load;
      if (row_fresh) begin
        read_active <= 1'b1;
        read_waiting <= 1'b0;
      end else if (load) begin
        read_waiting <= 1'b0;
      end else if (read_active && read_last && read_layer_end) begin
        read_active <= 1'b0;
        read_waiting <= !(read_iteration_end && read_last_iteration);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (started) begin
      read_layer <= '0;
      read_iteration <= '0;
      read_pass <= '0;
    end else if (load) begin
      read_layer <= following_layer;
      read_iteration <= read_iteration + 4'(read_iteration_end);
      read_pass <= read_iteration_end ? 7'd0 : read_pass + 7'd1;
    end else if (read_active && read_last && !read_layer_end) begin
      read_pass <= read_pass + 7'd1;
    end
  end

  assign read_next_column = read_last ? first_column : next_column(row_mask, read_column);

  always_ff @(posedge clk) begin
    if (row_fresh) begin
      read_column <= row_first_column;
      read_shift <= row_shift[row_first_column];
      read_edge <= '0;
      read_pass_group <= '0;
    end else if (read_active) begin
      read_column <= read_next_column;
      read_shift <= row_shift[read_next_column];
      if (read_last) begin
        read_edge <= '0;
        if (!read_layer_end) begin
          read_pass_group <= read_pass_group + PASS_STEP;
        end
      end else begin
        read_edge <= read_edge + 5'd1;
      end
    end
  end

  assign read_valid = read_active;
  assign read_first = (read_edge == 5'd0);
  assign read_last = (read_column == last_column);
  assign read_layer_end = (read_pass_group == last_pass_group);
  assign read_iteration_end = read_layer_end && (read_layer == last_layer);
  assign read_first_iteration = (read_iteration == 4'd0);
  assign read_last_iteration = (read_iteration == last_iteration);
  assign read_split = split_shift(read_shift);
  assign read_group = wrap_group({1'b0, read_split[7:4]} + {1'b0, read_pass_group}, size);
  assign read_slot = read_split[3:0];

  // WRITE CURSOR
  logic       write_active;
  logic [3:0] write_layer;
  logic [3:0] write_pass_group;
  logic [3:0] write_iteration;
  logic [6:0] write_shift;       // shift of write_column
  logic [4:0] write_next_column;
  logic [7:0] write_split;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_active <= 1'b0;
    end else if (drain_start) begin
      write_active <= 1'b1;
    end else if (write_last) begin
      write_active <= 1'b0;
    end
  end

  assign write_next_column = drain_start ? first_column : next_column(row_mask, write_column);

  always_ff @(posedge clk) begin
    if (drain_start || write_active) begin
      write_column <= write_next_column;
      write_shift <= row_shift[write_next_column];
      write_edge <= drain_start ? 5'd0 : write_edge + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (started) begin
      write_layer <= '0;
      write_pass_group <= '0;
      write_iteration <= '0;
      write_pass <= '0;
    end else if (write_active && write_last) begin
      write_pass_group <= write_layer_end ? 4'd0 : write_pass_group + PASS_STEP;
      write_pass <= write_iteration_end ? 7'd0 : write_pass + 7'd1;
      if (write_layer_end) begin
        write_layer <= write_iteration_end ? 4'd0 : write_layer + 4'd1;
        write_iteration <= write_iteration + 4'(write_iteration_end);
      end
    end
  end

  assign write_valid = write_active;
  assign write_first = (write_edge == 5'd0);
  assign write_last = write_active && (write_column == last_column);
  assign write_layer_end = (write_pass_group == last_pass_group);
  assign write_iteration_end = write_layer_end && (write_layer == last_layer);
  assign write_last_iteration = (write_iteration == last_iteration);
  assign write_split = split_shift(write_shift);
  assign write_group = wrap_group({1'b0, write_split[7:4]} + {1'b0, write_pass_group}, size);
  assign write_slot = write_split[3:0];

endmodule
