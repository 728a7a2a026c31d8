`timescale 1ns/1ps

module cdec_port_checks (
  input  logic        enable,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        desc_ready,
  input  logic        llr_ready,
  input  logic        hd_valid,
  input  logic        hd_ready,
  input  logic [63:0] hd_data,
  input  logic        hd_last,
  input  logic [15:0] hd_status,
  input  logic        reg_req,
  input  logic        reg_ack,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_rdata,
  output int          errors
);

  localparam int MAX_REPORTS = 10;

  initial errors = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // OUTPUTS CHANGE AT EDGES
  // A synchronous output may change only in the time step of a rising edge of its own clock, also when
  // its reset falls or rises between edges.
  realtime clk_edge_time = -1.0;
  realtime reg_clk_edge_time = -1.0;
  logic [2:0] decoder_outputs_before = '0;

  always @(posedge clk)
    clk_edge_time = $realtime;

  always @(posedge reg_clk)
    reg_clk_edge_time = $realtime;

  always @(desc_ready or llr_ready or hd_valid) begin
    if (enable && $realtime != clk_edge_time)
      report($sformatf("%s changed %0.3f ns after a clk edge",
                       decoder_outputs_before[2] != desc_ready ? "desc_ready" : decoder_outputs_before[1] != llr_ready ? "llr_ready" : "hd_valid",
                       $realtime - clk_edge_time));
    decoder_outputs_before = {desc_ready, llr_ready, hd_valid};
  end

  always @(reg_ack)
    if (enable && $realtime != reg_clk_edge_time)
      report($sformatf("reg_ack changed %0.3f ns after a reg_clk edge", $realtime - reg_clk_edge_time));

  // DECODER SIDE
  // Edges count from the first one that sees rst_n at its new level. A port may still be open at edges
  // 1 and 2 after the fall, and must be closed from edge 3 after the fall to edge 4 after the rise.
  int edges_since_fall = 0;          // clk edges with rst_n low since it last fell
  int edges_since_release = 0;       // clk edges with rst_n high since it was last low
  logic hd_waiting = 1'b0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;
  logic [15:0] held_status = '0;

  always @(negedge rst_n)
    edges_since_fall = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (edges_since_fall < 3)
        edges_since_fall++;
      edges_since_release = 0;
      hd_waiting = 1'b0;
      if (enable && edges_since_fall >= 3 && (desc_ready || llr_ready || hd_valid))
        report("desc_ready, llr_ready or hd_valid high at edge 3 or later after rst_n fell");
    end else begin
      if (edges_since_release < 5)
        edges_since_release++;
      if (enable && edges_since_release <= 4 && (desc_ready || llr_ready || hd_valid))
        report($sformatf("desc_ready, llr_ready or hd_valid high at edge %0d after rst_n rose", edges_since_release));

      // held beat
      if (enable && hd_waiting) begin
        if (!hd_valid)
          report("hd_valid fell before its beat was taken");
        else if (hd_data != held_data || hd_last != held_last || hd_status != held_status)
          report($sformatf("hd beat changed before it was taken: %h last %0d status %h, then %h last %0d status %h",
                           held_data, held_last, held_status, hd_data, hd_last, hd_status));
      end
      hd_waiting = hd_valid && !hd_ready;
      held_data = hd_data;
      held_last = hd_last;
      held_status = hd_status;
    end

    if (enable && !hd_valid && (hd_last || hd_status != '0))
      report($sformatf("hd_last %0d and hd_status %h while hd_valid is low", hd_last, hd_status));
  end

  // REGISTER PORT
  // reg_rst_n follows the same edge counts on reg_clk. The host drops its request with the reset, so
  // an acknowledge at edges 1 and 2 after the fall is not judged.
  logic access_active = 1'b0;
  logic ack_before = 1'b0;
  int decoder_reset_edges = 0;       // reg_clk edges in a row with rst_n low
  int register_edges_since_fall = 0;
  int register_edges_since_release = 0;

  always @(negedge reg_rst_n) begin
    register_edges_since_fall = 0;
    access_active = 1'b0;
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      if (register_edges_since_fall < 3)
        register_edges_since_fall++;
      register_edges_since_release = 0;
    end else if (register_edges_since_release < 5) begin
      register_edges_since_release++;
    end

    if (enable) begin
      if (!reg_ack && reg_rdata != '0)
        report($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      if (reg_ack && ack_before)
        report("reg_ack high for more than one cycle");
      if (reg_ack && !reg_rst_n && register_edges_since_fall >= 3)
        report("reg_ack high at edge 3 or later after reg_rst_n fell");
      else if (reg_ack && reg_rst_n && register_edges_since_release <= 4)
        report($sformatf("reg_ack high at edge %0d after reg_rst_n rose", register_edges_since_release));
      else if (reg_ack && reg_rst_n && !access_active)
        report("reg_ack without an access in progress");

      // An access that the decoder performed up to edge 3 after rst_n fell is still acknowledged once
      // its acknowledge has crossed the reg_clk synchronizer, so the sixth reg_clk edge in reset is
      // the first one judged.
      if (reg_ack && decoder_reset_edges >= 5 && !rst_n && reg_addr[15:8] == 8'h01)
        report($sformatf("access to %h acknowledged while rst_n is low", reg_addr));
    end
    ack_before = reg_ack;
    decoder_reset_edges = rst_n ? 0 : decoder_reset_edges + 1;

    if (!reg_rst_n)
      access_active = 1'b0;
    else if (access_active && reg_req && reg_ack)
      access_active = 1'b0;
    else if (!access_active && reg_req && !reg_ack)
      access_active = 1'b1;
  end

endmodule
