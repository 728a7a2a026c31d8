// Kit flops and macro models for the gate-level scan capture run, each flop keeping a record of its capture.
`timescale 1ns/1ps

// CAPTURE RECORD
// Each flop notes its state when the capture window opens, and its D pin, scan enable and edge count at every
// clock edge inside the window. The testbench collects the records by instance name when the window closes.
module capture_record (
  input logic state_n,
  input logic data,
  input logic scan_enable,
  input logic clock
);

  logic state;
  logic captured;
  logic enable_at_edge;
  int   edges;

  always @(cdec_scan_capture_tb.window_open) begin
    state = ~state_n;
    captured = 1'bx;
    enable_at_edge = 1'b0;
    edges = 0;
  end

  always @(posedge clock) begin
    if (cdec_scan_capture_tb.capturing) begin
      captured = data;
      enable_at_edge = scan_enable;
      edges++;
    end
  end

  always @(cdec_scan_capture_tb.window_close) begin
    cdec_scan_capture_tb.take_record($sformatf("%m"), state, captured, edges, enable_at_edge);
  end

endmodule

// FLOPS
// As in the shift run, every flop's output is delayed by 20 ps, so that a flop behind more clock buffers than
// the flop that feeds it still takes the old value at the capture edge.
`define CAPTURE_SCAN_FLOP(name) \
  module capture_``name (output QN, input D, input SE, input SI, input CLK); \
    wire cell_qn; \
    name``_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK)); \
    assign #0.02 QN = cell_qn; \
    capture_record u_record (.state_n(QN), .data(D), .scan_enable(SE), .clock(CLK)); \
  endmodule

`define CAPTURE_FLOP(name) \
  module capture_``name (output QN, input D, input CLK); \
    wire cell_qn; \
    name``_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .CLK(CLK)); \
    assign #0.02 QN = cell_qn; \
    capture_record u_record (.state_n(QN), .data(D), .scan_enable(1'b0), .clock(CLK)); \
  endmodule

`CAPTURE_SCAN_FLOP(SDFHx1)
`CAPTURE_SCAN_FLOP(SDFHx2)
`CAPTURE_SCAN_FLOP(SDFHx3)
`CAPTURE_SCAN_FLOP(SDFHx4)
`CAPTURE_FLOP(DFFHQNx1)
`CAPTURE_FLOP(DFFHQNx2)
`CAPTURE_FLOP(DFFHQNx3)

// MACROS
// The macros are not on the chains. These models keep a defined word in every entry and hold their read data
// between reads, where the kit's models return X, so that the flops behind a macro capture a known value. Read
// data is delayed by 20 ps like a flop's output.
module capture_fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [256];
  logic [255:0] read_word = '0;

  initial begin
    for (int i = 0; i < 256; i++) begin
      mem[i] = {32{8'(i) ^ 8'hA5}};
    end
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && !$isunknown(addr_in)) begin
      if (we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
      end
      read_word <= mem[addr_in];
    end
  end

  assign #0.02 rd_out = read_word;

endmodule

module capture_fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [64];
  logic [63:0] read_word = '0;

  initial begin
    for (int i = 0; i < 64; i++) begin
      mem[i] = {8{2'b10, 6'(i)}};
    end
  end

  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      read_word <= mem[raddr_in];
    end
  end

  assign #0.02 rdata_out = read_word;

endmodule
