// RTL check of state that the ports do not show: the turbo channel tags after a reset and the unit clocks while idle.
`timescale 1ns/1ps
module cdec_idle_check_tb;

  localparam int SETTLE_CYCLES = 32;       // idle clk cycles before the unit clocks must have stopped
  localparam int IDLE_CYCLES = 200;        // idle time between blocks
  localparam int MIN_QUIET_CYCLES = 400;   // idle cycles past the settling time that the run must see
  localparam int BLOCK_LIMIT = 20000;      // clk cycles for one block
  localparam int MAX_BEATS = 64;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic [63:0]  desc_data = '0;
  logic         llr_valid = 1'b0;
  logic [191:0] llr_data = '0;
  wire          desc_ready;
  wire          llr_ready;
  wire          hd_valid;
  wire  [63:0]  hd_data;
  wire          hd_last;
  wire  [15:0]  hd_status;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [16:0]  scan_out;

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
    .hd_ready   (1'b1),
    .hd_data    (hd_data),
    .hd_last    (hd_last),
    .hd_status  (hd_status),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_we     (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (17'd0),
    .scan_out   (scan_out)
  );

  int errors = 0;

  task automatic fail(input string message);
    if (errors < 10) $display("IDLE-CHECK: ERROR at %0.3f ns: %s", $realtime, message);
    errors++;
  endtask

  // CASE BLOCKS
  // The first block of the turbo_small case (K = 40) and of the ldpc_all case.
  localparam int TURBO = 0;
  localparam int LDPC = 1;

  logic [31:0]  counts [2];
  logic [63:0]  descriptors [2];
  logic [191:0] llr_beats [2][MAX_BEATS];
  logic [63:0]  hd_beats [2][MAX_BEATS];

  logic [31:0]  case_counts [257];
  logic [63:0]  case_desc [256];
  logic [191:0] case_llr [16384];
  logic [63:0]  case_hd [4096];

  task automatic load_block(input int kind, input string name);
    foreach (case_counts[i]) case_counts[i] = 'x;
    $readmemh({"tests/cases/", name, "/counts.hex"}, case_counts);
    $readmemh({"tests/cases/", name, "/desc.hex"}, case_desc);
    $readmemh({"tests/cases/", name, "/llr.hex"}, case_llr);
    $readmemh({"tests/cases/", name, "/hd.hex"}, case_hd);
    if ($isunknown(case_counts[1]) || case_counts[1][31:16] > MAX_BEATS || case_counts[1][15:0] > MAX_BEATS
        || case_counts[1][15:0] == 0) begin
      $display("IDLE-CHECK: cannot read the first block of tests/cases/%s", name);
      $display("IDLE-CHECK FAIL");
      $finish;
    end
    counts[kind] = case_counts[1];
    descriptors[kind] = case_desc[0];
    for (int i = 0; i < MAX_BEATS; i++) begin
      llr_beats[kind][i] = case_llr[i];
      hd_beats[kind][i] = case_hd[i];
    end
  endtask

  int cycle = 0;

  always @(posedge clk)
    cycle++;

  // STREAMS
  // Inputs change a quarter period after the rising edge, and a transfer is counted at the next one.
  int expected_kind = -1;
  int hd_beat = 0;
  int blocks_out = 0;

  task automatic send_block(input int kind);
    int beats;
    beats = counts[kind][31:16];
    @(posedge clk);
    #0.3;
    desc_valid = 1'b1;
    desc_data = descriptors[kind];
    do @(posedge clk); while (!desc_ready);
    #0.3;
    desc_valid = 1'b0;
    for (int beat = 0; beat < beats; beat++) begin
      llr_valid = 1'b1;
      llr_data = llr_beats[kind][beat];
      do @(posedge clk); while (!llr_ready);
      #0.3;
    end
    llr_valid = 1'b0;
  endtask

  always @(posedge clk) begin
    if (hd_valid === 1'b1) begin
      if (expected_kind < 0) begin
        fail("hard decision with no block expected");
      end else begin
        if (hd_data !== hd_beats[expected_kind][hd_beat])
          fail($sformatf("block %0d beat %0d: expected %h, got %h", blocks_out, hd_beat,
                         hd_beats[expected_kind][hd_beat], hd_data));
        hd_beat++;
        if (hd_last === 1'b1) begin
          if (hd_beat != counts[expected_kind][15:0])
            fail($sformatf("block %0d ended after %0d beats", blocks_out, hd_beat));
          hd_beat = 0;
          blocks_out++;
          expected_kind = -1;
        end
      end
    end
  end

  task automatic decode(input int kind);
    int start;
    int done_blocks;
    expected_kind = kind;
    done_blocks = blocks_out;
    send_block(kind);
    start = cycle;
    while (blocks_out == done_blocks && cycle - start < BLOCK_LIMIT)
      @(posedge clk);
    if (blocks_out == done_blocks)
      fail($sformatf("no output within %0d cycles", BLOCK_LIMIT));
  endtask

  // TURBO TAGS AFTER RESET
  // At every edge that the turbo controller sees in reset, its channel read tags must clear, so that no read
  // issued before the reset is taken for one issued after it.
  logic rst_before = 1'b0;
  int   tag_checks = 0;

  always @(negedge clk) begin
    if (rst_before === 1'b1) begin
      tag_checks++;
      if (dut.u_turbo_ctrl.tag !== '0)
        fail($sformatf("turbo channel tags %h after a reset edge", dut.u_turbo_ctrl.tag));
    end
    rst_before = dut.u_turbo_ctrl.rst;
  end

  // UNIT CLOCKS WHILE IDLE
  // With no decode running or starting, the unit clock gates must close within SETTLE_CYCLES and stay closed.
  int idle_cycles = 0;
  int quiet_cycles = 0;
  int unit_edges_idle = 0;

  always @(negedge clk) begin
    if (dut.rst !== 1'b0 || dut.u_ctrl.slot === 2'd2 || dut.turbo_start !== 1'b0 || dut.ldpc_start !== 1'b0) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
      if (idle_cycles > SETTLE_CYCLES) quiet_cycles++;
    end
  end

  always @(posedge dut.g_unit[0].u_siso.unit_clk) begin
    if (idle_cycles > SETTLE_CYCLES) unit_edges_idle++;
  end

  always @(posedge dut.g_unit[1].u_siso.unit_clk) begin
    if (idle_cycles > SETTLE_CYCLES) unit_edges_idle++;
  end

  // RUN
  initial begin
    load_block(TURBO, "turbo_small");
    load_block(LDPC, "ldpc_all");

    repeat (4) @(posedge reg_clk);
    #1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    decode(TURBO);
    repeat (IDLE_CYCLES) @(posedge clk);
    decode(LDPC);
    repeat (IDLE_CYCLES) @(posedge clk);

    // Minimum reset pulse in the middle of a turbo decode, falling just before an edge that issues a channel
    // read. That read's tag is two stages down when the logic reset first acts.
    expected_kind = TURBO;
    send_block(TURBO);
    while (dut.u_ctrl.slot !== 2'd2) @(posedge clk);
    repeat (40) @(posedge clk);
    do @(negedge clk); while (dut.u_turbo_ctrl.request_tag === '0);
    rst_n = 1'b0;
    #2.5;
    rst_n = 1'b1;
    expected_kind = -1;
    repeat (IDLE_CYCLES) @(posedge clk);

    decode(TURBO);
    repeat (IDLE_CYCLES) @(posedge clk);

    // VERDICT
    $display("IDLE-CHECK: %0d blocks out, %0d reset edges with the tags checked, %0d unit clock edges in %0d idle cycles",
             blocks_out, tag_checks, unit_edges_idle, quiet_cycles);
    if (blocks_out != 3) fail($sformatf("%0d blocks out of 3", blocks_out));
    if (tag_checks == 0) fail("no reset edge seen by the turbo controller");
    if (quiet_cycles < MIN_QUIET_CYCLES) fail($sformatf("only %0d idle cycles checked", quiet_cycles));
    if (unit_edges_idle > 0) fail($sformatf("%0d unit clock edges while the units were idle", unit_edges_idle));
    if (errors == 0) begin
      $display("IDLE-CHECK PASS");
    end else begin
      $display("IDLE-CHECK FAIL");
    end
    $finish;
  end

endmodule
