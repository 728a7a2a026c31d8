// Scan shift through every chain of the gate-level netlist.
`timescale 1ns/1ps
module cdec_scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int CHECKED_BITS = 96;      // bits compared at each scan_out once its chain is full

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic [16:0] scan_in = '0;
  wire  [16:0] scan_out;
  wire         hd_valid;
  wire         desc_ready;
  wire         llr_ready;
  wire         reg_ack;
  wire         hd_last;
  wire  [63:0] hd_data;
  wire  [15:0] hd_status;
  wire  [31:0] reg_rdata;

  cdec dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .reg_clk    (reg_clk),
    .reg_rst_n  (1'b1),
    .desc_valid (1'b0),
    .desc_ready (desc_ready),
    .desc_data  (64'd0),
    .llr_valid  (1'b0),
    .llr_ready  (llr_ready),
    .llr_data   (192'd0),
    .hd_valid   (hd_valid),
    .hd_ready   (1'b0),
    .hd_data    (hd_data),
    .hd_last    (hd_last),
    .hd_status  (hd_status),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_we     (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHAIN FILE
  // One line per scan flop: chain, clock, position and instance, in shift order. A chain's length is its line
  // count, and the positions must run from 0 without a gap.
  int    lengths [CHAINS];
  int    file_errors = 0;
  string chain_file = "build/cdec/7_scan_chains.txt";

  task automatic read_chains();
    int    handle;
    int    chain;
    int    position;
    string clock;
    string domain;
    string flop_name;
    string line;
    handle = $fopen(chain_file, "r");
    if (handle == 0) begin
      $display("SCAN-SHIFT: cannot open %s", chain_file);
      file_errors++;
      return;
    end
    while ($fgets(line, handle)) begin
      if (line.len() <= 1) continue;
      if ($sscanf(line, "%d %s %d %s", chain, clock, position, flop_name) != 4 || chain < 0 || chain >= CHAINS) begin
        if (file_errors < 5) $display("SCAN-SHIFT: unread line in %s: %s", chain_file, line);
        file_errors++;
        continue;
      end
      domain = (chain == CHAINS - 1) ? "reg_clk" : "clk";
      if (position != lengths[chain] || clock != domain) begin
        if (file_errors < 5) $display("SCAN-SHIFT: chain %0d position %0d on %s out of order or domain", chain, position, clock);
        file_errors++;
      end
      lengths[chain]++;
    end
    $fclose(handle);
  endtask

  // SHIFT
  // Both clocks run at 10 ns in phase. scan_in changes and scan_out is sampled while both clocks are low. Each
  // chain gets its own pseudo-random sequence, so that crossed or shorted chains are told apart; a second copy of
  // the generator, started once the chain is full, gives the expected scan_out.
  int          total_cycles;
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          unknown [CHAINS];
  logic [15:0] sent [CHAINS];
  logic [15:0] expected [CHAINS];

  function automatic logic [15:0] step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  initial begin
    int longest;
    int failed_chains;
    int length;
    longest = 0;
    failed_chains = 0;
    void'($value$plusargs("chains=%s", chain_file));
    read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] > longest) longest = lengths[chain];
      sent[chain] = 16'hACE1 ^ 16'(chain * 16'h1F35);
      expected[chain] = sent[chain];
    end
    total_cycles = longest + CHECKED_BITS;

    #5;
    for (int cycle = 0; cycle <= total_cycles; cycle++) begin
      // After `cycle` rising edges scan_out holds the bit sent `length` edges earlier, inverted once by every
      // stage of the chain.
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = lengths[chain];
        if (length > 0 && cycle >= length) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== (expected[chain][0] ^ length[0])) begin
            mismatches[chain]++;
          end
          expected[chain] = step(expected[chain]);
        end
      end
      if (cycle == total_cycles) break;
      if (cycle % 256 == 0) $display("SCAN-SHIFT: cycle %0d of %0d", cycle, total_cycles);

      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][0];
        sent[chain] = step(sent[chain]);
      end
      #5;
      clk = 1'b1;
      reg_clk = 1'b1;
      #5;
      clk = 1'b0;
      reg_clk = 1'b0;
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN-SHIFT: chain %2d  %5d flops  %4d bits compared  %4d wrong  %4d unknown", chain, lengths[chain],
               compared[chain], mismatches[chain], unknown[chain]);
      if (lengths[chain] == 0 || compared[chain] < CHECKED_BITS || mismatches[chain] != 0 || unknown[chain] != 0) begin
        failed_chains++;
      end
    end
    $display("SCAN-SHIFT: %0d of %0d chains shift, %0d cycles, chain file errors %0d", CHAINS - failed_chains, CHAINS,
             total_cycles, file_errors);
    if (failed_chains == 0 && file_errors == 0) begin
      $display("SCAN-SHIFT PASS");
    end else begin
      $display("SCAN-SHIFT FAIL");
    end
    $finish;
  end

endmodule
