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
  int edges_since_release = 0;       // clk edges with rst_n high since it was last low
  logic reset_between_edges = 1'b0;
  logic hd_waiting = 1'b0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;
  logic [15:0] held_status = '0;

  // The first edge after rst_n falls may still see a port open, since the ports close at that edge.
  // A pulse that ends before that edge still counts as a reset.
  always @(negedge rst_n) begin
    reset_between_edges = 1'b1;
    edges_since_release = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_since_release = 0;
      hd_waiting = 1'b0;
      if (enable && !reset_between_edges && (desc_ready || llr_ready || hd_valid))
        report("desc_ready, llr_ready or hd_valid high at an edge where rst_n is low");
    end else begin
      if (edges_since_release < 3)
        edges_since_release++;
      if (enable && !reset_between_edges && edges_since_release <= 2 && (desc_ready || llr_ready || hd_valid))
        report($sformatf("desc_ready, llr_ready or hd_valid high at edge %0d after rst_n rose", edges_since_release));

      // held beat
      if (enable && hd_waiting && !reset_between_edges) begin
        if (!hd_valid)
          report("hd_valid fell before its beat was taken");
        else if (hd_data != held_data || hd_last != held_last || hd_status != held_status)
          report($sformatf("hd beat changed before it was taken: %h last %0d status %h, then %h last %0d status %h",
                           held_data, held_last, held_status, hd_data, hd_last, hd_status));
      end
      hd_waiting = hd_valid && !hd_ready && !reset_between_edges;
      held_data = hd_data;
      held_last = hd_last;
      held_status = hd_status;
    end

    if (enable && !hd_valid && (hd_last || hd_status != '0))
      report($sformatf("hd_last %0d and hd_status %h while hd_valid is low", hd_last, hd_status));
    reset_between_edges = 1'b0;
  end

  // REGISTER PORT
  logic access_active = 1'b0;
  logic ack_before = 1'b0;
  logic register_reset_between_edges = 1'b0;
  int decoder_reset_edges = 0;       // reg_clk edges in a row with rst_n low
  int register_edges_since_release = 0;

  // As on the decoder side, reg_ack may still be high at the first edge after reg_rst_n falls. A pulse
  // that ends before that edge still abandons the access.
  always @(negedge reg_rst_n) begin
    register_reset_between_edges = 1'b1;
    register_edges_since_release = 0;
    access_active = 1'b0;
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n)
      register_edges_since_release = 0;
    else if (register_edges_since_release < 3)
      register_edges_since_release++;

    if (enable) begin
      if (!reg_ack && reg_rdata != '0)
        report($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      if (reg_ack && ack_before)
        report("reg_ack high for more than one cycle");
      if (reg_ack && !register_reset_between_edges) begin
        if (!reg_rst_n)
          report("reg_ack high at an edge where reg_rst_n is low");
        else if (register_edges_since_release <= 2)
          report($sformatf("reg_ack high at edge %0d after reg_rst_n rose", register_edges_since_release));
        else if (!access_active)
          report("reg_ack without an access in progress");
      end

      // The register side sees rst_n through a two-flop synchronizer, and an acknowledge already in
      // its own synchronizer may still come out, so only the fourth edge in reset onwards is judged.
      if (reg_ack && decoder_reset_edges >= 3 && !rst_n && reg_addr[15:8] == 8'h01)
        report($sformatf("access to %h acknowledged while rst_n is low", reg_addr));
    end
    ack_before = reg_ack;
    decoder_reset_edges = rst_n ? 0 : decoder_reset_edges + 1;

    if (!reg_rst_n || register_reset_between_edges)
      access_active = 1'b0;
    else if (access_active && reg_req && reg_ack)
      access_active = 1'b0;
    else if (!access_active && reg_req && !reg_ack)
      access_active = 1'b1;
    register_reset_between_edges = 1'b0;
  end

endmodule
