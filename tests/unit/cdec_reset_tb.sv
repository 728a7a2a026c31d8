// Handshake ports of the top level around a reset of each domain alone.
`timescale 1ns/1ps
module cdec_reset_tb;

  localparam longint CLK_HALF_PS = 625;
  localparam longint REG_HALF_PS = 5005;
  localparam int MAX_REPORTS = 40;

  // A turbo block of K = 40 (f1 = 3, f2 = 10), one iteration, in five LLR beats
  localparam int LLR_BEATS = 5;   // ceil((3 K + 12) / 32) at K = 40
  localparam logic [63:0] DESCRIPTOR = (64'(LLR_BEATS) << 46) | (64'd10 << 36) | (64'd3 << 27) | (64'd40 << 14) |
    (64'd1 << 2);
  localparam logic [15:0] SCRATCH = 16'h0004;
  localparam logic [15:0] DEC_SCRATCH = 16'h0100;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [63:0]  desc_data = DESCRIPTOR;
  logic         llr_valid = 1'b0;
  logic         llr_ready;
  logic [191:0] llr_data = '0;
  logic         hd_valid;
  logic         hd_ready = 1'b0;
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

  always #(CLK_HALF_PS * 1ps) clk = ~clk;
  always #(REG_HALF_PS * 1ps) reg_clk = ~reg_clk;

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
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  int errors = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // PORT OUTPUTS CHANGE ONLY AT THEIR OWN CLOCK EDGE
  logic checking = 1'b0;

  // The time is passed in, since a function's own $realtime is rounded to whole ns under Verilator.
  function automatic logic at_edge(input realtime now, input longint half_ps);
    longint now_ps;
    now_ps = longint'(now * 1000.0);
    return (now_ps % (2 * half_ps)) == half_ps;
  endfunction

  always @(desc_ready or llr_ready or hd_valid or hd_last or hd_status) begin
    if (checking && !at_edge($realtime, CLK_HALF_PS)) begin
      report($sformatf("decoder handshake changed between clk edges (desc_ready %0d, llr_ready %0d, hd_valid %0d)",
                       desc_ready, llr_ready, hd_valid));
    end
  end

  always @(reg_ack or reg_rdata) begin
    if (checking && !at_edge($realtime, REG_HALF_PS)) begin
      report($sformatf("reg_ack changed between reg_clk edges (reg_ack %0d)", reg_ack));
    end
  end

  // TRANSFERS AGAINST THE RESETS
  // Edges are counted from the first one at which the reset input has its new level.
  int fall_edges = 0;
  int rise_edges = 0;
  int reg_fall_edges = 0;
  int reg_rise_edges = 0;
  int first_open_edge = 1000;     // earliest edge after a rise with a handshake output high
  int reg_first_open_edge = 1000;
  int transfers_in_reset [3];     // decoder transfers at edges 1, 2 and later after rst_n fell
  int reg_transfers_in_reset [3];
  logic desc_transfer;
  logic llr_transfer;
  logic hd_transfer;
  logic reg_transfer;

  assign desc_transfer = desc_valid & desc_ready;
  assign llr_transfer = llr_valid & llr_ready;
  assign hd_transfer = hd_valid & hd_ready;
  assign reg_transfer = reg_req & reg_ack;

  always @(posedge clk) begin
    if (!rst_n) begin
      fall_edges++;
      rise_edges = 0;
    end else begin
      fall_edges = 0;
      rise_edges++;
    end
    if (checking) begin
      if (desc_ready || llr_ready || hd_valid) begin
        if (fall_edges >= 3) begin
          report($sformatf("decoder handshake open at edge %0d after rst_n fell", fall_edges));
        end
        if (rise_edges >= 1 && rise_edges <= 4) begin
          report($sformatf("decoder handshake open at edge %0d after rst_n rose", rise_edges));
        end
        if (rise_edges >= 1 && rise_edges < first_open_edge) begin
          first_open_edge = rise_edges;
        end
      end
      if (desc_transfer || llr_transfer || hd_transfer) begin
        if (dut.rst) begin
          report("decoder transfer while the decoder logic is in reset");
        end
        if (fall_edges >= 1) begin
          transfers_in_reset[fall_edges >= 3 ? 2 : fall_edges - 1]++;
        end
      end

      // the logic takes exactly the beats that the ports transfer
      if (!dut.rst) begin
        if (dut.u_in_buf.desc_take != desc_transfer) begin
          report($sformatf("input buffer takes a descriptor %0d, port %0d", dut.u_in_buf.desc_take, desc_transfer));
        end
        if (dut.u_in_buf.llr_take != llr_transfer) begin
          report($sformatf("input buffer takes an LLR beat %0d, port %0d", dut.u_in_buf.llr_take, llr_transfer));
        end
        if ((dut.u_out_buf.hd_valid && dut.u_out_buf.hd_ready) != hd_transfer) begin
          report($sformatf("output buffer sends a beat %0d, port %0d",
                           dut.u_out_buf.hd_valid && dut.u_out_buf.hd_ready, hd_transfer));
        end
      end
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_fall_edges++;
      reg_rise_edges = 0;
    end else begin
      reg_fall_edges = 0;
      reg_rise_edges++;
    end
    if (checking && reg_ack) begin
      if (reg_fall_edges >= 3) begin
        report($sformatf("reg_ack high at edge %0d after reg_rst_n fell", reg_fall_edges));
      end
      if (reg_rise_edges >= 1 && reg_rise_edges <= 4) begin
        report($sformatf("reg_ack high at edge %0d after reg_rst_n rose", reg_rise_edges));
      end
      if (reg_rise_edges >= 1 && reg_rise_edges < reg_first_open_edge) begin
        reg_first_open_edge = reg_rise_edges;
      end
    end
    if (checking && reg_transfer) begin
      if (dut.reg_rst) begin
        report("register access completes while the register logic is in reset");
      end
      if (reg_fall_edges >= 1) begin
        reg_transfers_in_reset[reg_fall_edges >= 3 ? 2 : reg_fall_edges - 1]++;
      end
    end
  end

  // Every reset pulse of at least two cycles must reach the logic.
  int decoder_pulses = 0;
  int decoder_resets_seen = 0;
  int register_pulses = 0;
  int register_resets_seen = 0;

  always @(posedge dut.rst) begin
    decoder_resets_seen++;
  end

  always @(posedge dut.reg_rst) begin
    register_resets_seen++;
  end

  // DEMAPPER, SINK AND HOST
  // The demapper carries on through the reset and starts again with a descriptor
  // once rst_n has risen.
  typedef enum logic [1:0] {SEND_DESCRIPTOR, SEND_BEATS, RESTART} stream_state_t;

  stream_state_t stream_state = SEND_DESCRIPTOR;
  int beats_left = 0;
  int hd_ready_percent = 20;
  logic restart = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      restart <= 1'b1;
    end
    case (stream_state)
      SEND_DESCRIPTOR: begin
        if (desc_transfer) begin
          desc_valid <= 1'b0;
          llr_valid <= 1'b1;
          llr_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          beats_left <= LLR_BEATS;
          stream_state <= SEND_BEATS;
        end else if ($urandom % 16 == 0) begin
          desc_valid <= 1'b1;
        end
      end
      SEND_BEATS: begin
        if (llr_transfer) begin
          llr_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          beats_left <= beats_left - 1;
          if (beats_left == 1) begin
            llr_valid <= 1'b0;
            stream_state <= SEND_DESCRIPTOR;
          end
        end
      end
      default: begin
        stream_state <= SEND_DESCRIPTOR;
      end
    endcase
    if (rst_n && restart) begin
      restart <= 1'b0;
      desc_valid <= 1'b0;
      llr_valid <= 1'b0;
      stream_state <= RESTART;
    end
    hd_ready <= ($urandom % 100) < hd_ready_percent;
  end

  // The host alternates between the two scratch registers and holds each request until it is acknowledged.
  logic [31:0] host_count = '0;

  always @(posedge reg_clk) begin
    if (reg_transfer || !reg_req) begin
      host_count <= host_count + 1;
      reg_req <= 1'b1;
      reg_we <= host_count[1];
      reg_addr <= host_count[0] ? DEC_SCRATCH : SCRATCH;
      reg_wdata <= $urandom;
    end
  end

  // RESET PULSES
  // Offsets and widths in ps, from a clock edge.
  int handshakes_open_at_fall [4];    // desc_ready, llr_ready, hd_valid, reg_ack

  task automatic decoder_pulse(input longint offset_ps, input longint width_ps);
    @(posedge clk);
    #(offset_ps * 1ps);
    handshakes_open_at_fall[0] += int'(desc_ready);
    handshakes_open_at_fall[1] += int'(llr_ready);
    handshakes_open_at_fall[2] += int'(hd_valid);
    rst_n = 1'b0;
    decoder_pulses++;
    #(width_ps * 1ps);
    rst_n = 1'b1;
  endtask

  task automatic register_pulse(input longint offset_ps, input longint width_ps);
    @(posedge reg_clk);
    #(offset_ps * 1ps);
    handshakes_open_at_fall[3] += int'(reg_ack);
    reg_rst_n = 1'b0;
    register_pulses++;
    #(width_ps * 1ps);
    reg_rst_n = 1'b1;
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    int offset;

    // start-up
    repeat (4) @(posedge reg_clk);
    #1.3;
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);
    checking = 1'b1;
    decoder_resets_seen = 0;
    register_resets_seen = 0;

    // decoder reset: two cycles exactly, 4 ns, and longer, at offsets across the clk period
    for (int pass = 0; pass < 3; pass++) begin
      hd_ready_percent = pass == 0 ? 20 : (pass == 1 ? 2 : 60);
      for (offset = 25; offset < 1250; offset += 100) begin
        settle(40 + $urandom % 300);
        decoder_pulse(offset, 2500);
        settle(30 + $urandom % 300);
        decoder_pulse(offset, 4000);
        settle(30 + $urandom % 300);
        decoder_pulse(offset, 2500 + 1250 * ($urandom % 12) + 37 * ($urandom % 30));
      end
    end

    // register reset: two cycles exactly and longer, at offsets across the reg_clk period
    for (offset = 300; offset < 10010; offset += 700) begin
      repeat (3 + $urandom % 9) @(posedge reg_clk);
      register_pulse(offset, 20020);
      repeat (3 + $urandom % 9) @(posedge reg_clk);
      register_pulse(offset, 20020 + 10010 * ($urandom % 4) + 333 * ($urandom % 30));
    end

    // decoder reset while the register domain is in reset
    repeat (6) @(posedge reg_clk);
    fork
      register_pulse(4000, 60060);
      begin
        #15;
        decoder_pulse(300, 5000);
      end
    join
    settle(200);

    $display("decoder pulses %0d, seen %0d; register pulses %0d, seen %0d",
             decoder_pulses, decoder_resets_seen, register_pulses, register_resets_seen);
    $display("open at a fall: desc_ready %0d, llr_ready %0d, hd_valid %0d, reg_ack %0d",
             handshakes_open_at_fall[0], handshakes_open_at_fall[1], handshakes_open_at_fall[2],
             handshakes_open_at_fall[3]);
    $display("earliest handshake output high after a rise: edge %0d (decoder), %0d (register)",
             first_open_edge, reg_first_open_edge);
    $display("transfers at edges 1, 2 and later after a fall: decoder %0d %0d %0d, register %0d %0d %0d",
             transfers_in_reset[0], transfers_in_reset[1], transfers_in_reset[2],
             reg_transfers_in_reset[0], reg_transfers_in_reset[1], reg_transfers_in_reset[2]);
    if (first_open_edge == 1000 || reg_first_open_edge == 1000) begin
      report("no handshake opened after a reset");
    end
    if (decoder_resets_seen != decoder_pulses || register_resets_seen != register_pulses) begin
      report("a reset pulse of at least two cycles did not reach the logic");
    end
    for (int i = 0; i < 4; i++) begin
      if (handshakes_open_at_fall[i] == 0) begin
        report($sformatf("no reset fell while handshake %0d was open", i));
      end
    end
    if (errors == 0) begin
      $display("PASS cdec_reset");
    end else begin
      $fatal(1, "FAIL cdec_reset (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #3ms;
    $fatal(1, "FAIL cdec_reset (watchdog)");
  end

endmodule
