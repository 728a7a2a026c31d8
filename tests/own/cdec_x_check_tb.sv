// Four-state check that no control output of the block is unknown after reset.
`timescale 1ns/1ps
module cdec_x_check_tb;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n;
  logic         reg_rst_n;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [63:0]  desc_data = '0;
  logic         llr_valid = 1'b0;
  logic         llr_ready;
  logic [191:0] llr_data = '0;
  logic         hd_valid;
  logic         hd_ready = 1'b1;
  logic [63:0]  hd_data;
  logic         hd_last;
  logic [15:0]  hd_status;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic [16:0]  scan_out;

  always #0.625 clk = ~clk;
  always #5.005 reg_clk = ~reg_clk;

  cdec dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .llr_data   (llr_data),
    .hd_valid   (hd_valid),
    .hd_ready   (hd_ready),
    .hd_data    (hd_data),
    .hd_last    (hd_last),
    .hd_status  (hd_status),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (17'd0),
    .scan_out   (scan_out)
  );

  // RESETS
  // +undriven=rst_n or +undriven=reg_rst_n leaves that reset floating, the bad input on which the check must fail.
  string undriven = "";
  bit    released = 1'b0;

  initial begin
    void'($value$plusargs("undriven=%s", undriven));
    rst_n = (undriven == "rst_n") ? 1'bz : 1'b0;
    reg_rst_n = (undriven == "reg_rst_n") ? 1'bz : 1'b0;
    repeat (4) @(posedge reg_clk);
    #1;
    if (undriven != "rst_n") rst_n = 1'b1;
    if (undriven != "reg_rst_n") reg_rst_n = 1'b1;
    released = 1'b1;
  end

  // CHECKS
  // Each domain's outputs are sampled at the falling edge of its own clock. A reset reaches the logic through a
  // two-flop synchronizer, so the outputs are judged from the third rising edge of their clock in reset on, where
  // the specification has the ports closed.
  int clk_edges = 0;
  int reg_edges = 0;
  always @(posedge clk) clk_edges++;
  always @(posedge reg_clk) reg_edges++;

  int clk_cycles = 0;
  int reg_cycles = 0;
  int unknown = 0;
  int idle_cycles = 400;

  task automatic report_unknown(string name, string value);
    if (unknown < 10) $display("X-CHECK: %s is %s at %0t ps", name, value, $time);
    unknown++;
  endtask

  always @(negedge clk) if (clk_edges >= 3) begin
    if ($isunknown(llr_ready)) report_unknown("llr_ready", $sformatf("%b", llr_ready));
    if ($isunknown(desc_ready)) report_unknown("desc_ready", $sformatf("%b", desc_ready));
    if ($isunknown(hd_valid)) report_unknown("hd_valid", $sformatf("%b", hd_valid));
    if ($isunknown(hd_last)) report_unknown("hd_last", $sformatf("%b", hd_last));
    if ($isunknown(hd_status)) report_unknown("hd_status", $sformatf("%b", hd_status));
    if (released) clk_cycles++;
  end

  always @(negedge reg_clk) if (reg_edges >= 3) begin
    if ($isunknown(reg_ack)) report_unknown("reg_ack", $sformatf("%b", reg_ack));
    if (released) reg_cycles++;
  end

  // VERDICT
  initial begin
    void'($value$plusargs("cycles=%d", idle_cycles));
    wait (released);
    wait (reg_cycles >= idle_cycles);
    $display("X-CHECK: %0d clk and %0d reg_clk cycles idle after reset, %0d unknown control output samples",
             clk_cycles, reg_cycles, unknown);
    if (unknown == 0 && clk_cycles > 0) begin
      $display("X-CHECK PASS");
    end else begin
      $display("X-CHECK FAIL");
    end
    $finish;
  end

endmodule
