// Scan load, capture and unload through every chain of the gate-level netlist.
`timescale 1ns/1ps
module cdec_scan_capture_tb;

  localparam int CHAINS = 17;
  localparam int REG_CHAIN = 16;         // the reg_clk chain
  localparam int MAX_LENGTH = 2048;
  localparam int PATTERNS = 3;
  localparam int SLOTS = 65536;          // name table, about three times the flop count
  localparam int MAX_REPORTS = 20;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;
  logic         desc_valid = 1'b0;
  logic [63:0]  desc_data = '0;
  logic         llr_valid = 1'b0;
  logic [191:0] llr_data = '0;
  logic         hd_ready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          desc_ready;
  wire          llr_ready;
  wire          hd_valid;
  wire  [63:0]  hd_data;
  wire          hd_last;
  wire  [15:0]  hd_status;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  // test_mode stays high, so the resets reach the logic from their ports, which are held inactive.
  cdec dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .reg_clk    (reg_clk),
    .reg_rst_n  (1'b1),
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
    .scan_en    (scan_en),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // NAME TABLE
  // Chain file names escape their brackets and the simulator's scope names do not, so both are compared without
  // backslashes.
  string slot_name [SLOTS];
  bit    slot_used [SLOTS];
  int    slot_flop [SLOTS];

  function automatic string plain_name(input string name);
    string result;
    result = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] != "\\") result = {result, name.substr(i, i)};
    end
    return result;
  endfunction

  function automatic int name_hash(input string name);
    int unsigned value;
    value = 32'h811C9DC5;
    for (int i = 0; i < name.len(); i++) begin
      value = (value ^ name[i]) * 32'h0100_0193;
    end
    return value % SLOTS;
  endfunction

  function automatic int find_flop(input string name);
    string stored;
    int    slot;
    slot = name_hash(name);
    while (slot_used[slot]) begin
      stored = slot_name[slot];
      if (stored == name) return slot_flop[slot];
      slot = (slot + 1) % SLOTS;
    end
    return -1;
  endfunction

  function automatic bit add_flop(input string name, input int flop);
    string stored;
    int    slot;
    slot = name_hash(name);
    while (slot_used[slot]) begin
      stored = slot_name[slot];
      if (stored == name) return 1'b0;
      slot = (slot + 1) % SLOTS;
    end
    slot_used[slot] = 1'b1;
    slot_name[slot] = name;
    slot_flop[slot] = flop;
    return 1'b1;
  endfunction

  // CHAIN FILE
  // One line per scan flop: chain, clock, position and instance, in shift order from scan_in.
  string chain_file = "build/cdec/7_scan_chains.txt";
  int    lengths [CHAINS];
  int    flop_at [CHAINS][MAX_LENGTH];
  int    flop_count = 0;
  int    file_errors = 0;
  int    longest = 0;
  string flop_name [$];
  int    flop_chain [$];
  int    flop_position [$];

  task automatic read_chains();
    int    handle;
    int    chain;
    int    position;
    string clock;
    string domain;
    string name;
    string line;
    handle = $fopen(chain_file, "r");
    if (handle == 0) begin
      $display("SCAN-CAPTURE: cannot open %s", chain_file);
      file_errors++;
      return;
    end
    while ($fgets(line, handle)) begin
      if (line.len() <= 1) continue;
      if ($sscanf(line, "%d %s %d %s", chain, clock, position, name) != 4 || chain < 0 || chain >= CHAINS) begin
        if (file_errors < 5) $display("SCAN-CAPTURE: unread line in %s: %s", chain_file, line);
        file_errors++;
        continue;
      end
      domain = (chain == REG_CHAIN) ? "reg_clk" : "clk";
      if (position != lengths[chain] || position >= MAX_LENGTH || clock != domain) begin
        if (file_errors < 5) $display("SCAN-CAPTURE: chain %0d position %0d on %s out of order or domain", chain, position, clock);
        file_errors++;
        continue;
      end
      name = plain_name(name);
      if (!add_flop(name, flop_count)) begin
        if (file_errors < 5) $display("SCAN-CAPTURE: %s appears twice in %s", name, chain_file);
        file_errors++;
        continue;
      end
      flop_name.push_back(name);
      flop_chain.push_back(chain);
      flop_position.push_back(position);
      flop_at[chain][position] = flop_count;
      flop_count++;
      lengths[chain]++;
    end
    $fclose(handle);
    for (int c = 0; c < CHAINS; c++) begin
      if (lengths[c] == 0) begin
        $display("SCAN-CAPTURE: chain %0d is empty in %s", c, chain_file);
        file_errors++;
      end
      if (lengths[c] > longest) longest = lengths[c];
    end
  endtask

  // CAPTURE RECORDS
  // Each flop reports its state when the window opens and, for every clock edge inside the window, its D pin and
  // scan enable. What a flop must unload is its D pin at its one edge, or its state if its clock stayed off (a
  // closed clock gate, or the other domain's clock). D pins show what the netlist's own logic makes of the loaded
  // state, without the chain wiring or the chain file, so a wrong chain order, a broken capture or unload path or
  // a flop clocked from the wrong domain shows as a wrong bit. The logic's function itself is left to the
  // equivalence check.
  event window_open;
  event window_close;
  logic capturing = 1'b0;

  logic record_state [$];
  logic record_captured [$];
  int   record_edges [$];
  logic record_enable [$];
  bit   record_seen [$];
  logic expected [$];
  string off_chain [$];

  task automatic take_record(input string scope, input logic state, input logic captured, input int edges,
                             input logic enable_at_edge);
    string name;
    int    flop;
    name = scope.substr(0, scope.len() - 10);        // less ".u_record"
    name = name.substr(25, name.len() - 1);          // less "cdec_scan_capture_tb.dut."
    flop = find_flop(name);
    if (flop < 0) begin
      off_chain.push_back(name);
      return;
    end
    record_seen[flop] = 1'b1;
    record_state[flop] = state;
    record_captured[flop] = captured;
    record_edges[flop] = edges;
    record_enable[flop] = enable_at_edge;
  endtask

  // PATTERNS
  // Pattern 0 shifts in zeros, which leaves the flops of every chain alternately at 0 and 1, so that two
  // neighbours swapped in the chain file always fail the load check. The others shift in pseudo-random bits.
  // Each pattern pulses its own choice of capture clocks.
  logic [1:0]  capture_clocks [PATTERNS] = '{2'b01, 2'b10, 2'b11};   // {reg_clk, clk}
  string       clock_names [4] = '{"no clock", "clk", "reg_clk", "clk and reg_clk"};
  logic [15:0] generator [CHAINS];
  logic        load_bits [CHAINS][MAX_LENGTH];

  function automatic logic [15:0] step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  function automatic logic [63:0] random_word(int pattern, int word);
    logic [63:0] value;
    value = 64'h9E37_79B9_7F4A_7C15 * (pattern * 16 + word + 1);
    return value ^ (value >> 29);
  endfunction

  task automatic set_inputs(input int pattern);
    logic [63:0] controls;
    logic [63:0] register_word;
    controls = random_word(pattern, 0);
    register_word = random_word(pattern, 5);
    desc_valid = controls[0];
    desc_data = random_word(pattern, 1);
    llr_valid = controls[1];
    llr_data = {random_word(pattern, 2), random_word(pattern, 3), random_word(pattern, 4)};
    hd_ready = controls[2];
    reg_req = controls[3];
    reg_we = controls[4];
    reg_addr = register_word[15:0];
    reg_wdata = register_word[47:16];
  endtask

  // RESULTS
  int load_errors [CHAINS];
  int unload_errors [CHAINS];
  int unknown [CHAINS];
  int compared [CHAINS];
  int clocked [CHAINS];
  int changed [CHAINS];                  // clocked flops whose capture differs from their loaded state
  int record_errors = 0;
  int reports = 0;

  task automatic report(input string message);
    if (reports < MAX_REPORTS) $display("SCAN-CAPTURE: %s", message);
    reports++;
  endtask

  // SHIFT
  // Both clocks run at 10 ns in phase, as in the shift run. scan_in changes and scan_out is sampled while both
  // clocks are low. One pass of `longest` cycles unloads the last pattern and loads the next; a chain unloads
  // its last flop first, inverted once, and each earlier flop one cycle later with one more inversion.
  task automatic shift_pass(input int load_pattern, input bit unload);
    int length;
    int flop;
    logic bit_out;
    for (int c = 0; c < CHAINS; c++) begin
      generator[c] = 16'hACE1 ^ 16'(c * 16'h1F35) ^ 16'(load_pattern * 16'h3C71);
    end
    for (int cycle = 0; cycle < longest; cycle++) begin
      if (cycle % 256 == 0) begin
        $display("SCAN-CAPTURE: cycle %0d of pass %0d", cycle, load_pattern);
        $fflush();
      end
      for (int c = 0; c < CHAINS; c++) begin
        length = lengths[c];
        if (unload && cycle < length) begin
          flop = flop_at[c][length - 1 - cycle];
          bit_out = scan_out[c] ^ ~cycle[0];
          compared[c]++;
          if ($isunknown(scan_out[c])) begin
            unknown[c]++;
          end else if (bit_out !== expected[flop]) begin
            unload_errors[c]++;
            report($sformatf("chain %0d position %0d (%s) unloaded %b, captured %b", c, length - 1 - cycle,
                             flop_name[flop], bit_out, expected[flop]));
          end
        end
        load_bits[c][cycle] = (load_pattern == 0) ? 1'b0 : generator[c][0];
        scan_in[c] = load_bits[c][cycle];
        generator[c] = step(generator[c]);
      end
      #5;
      clk = 1'b1;
      reg_clk = 1'b1;
      #5;
      clk = 1'b0;
      reg_clk = 1'b0;
    end
  endtask

  // CAPTURE
  // After `longest` shifts the flop at position p holds the bit shifted in at cycle longest - 1 - p, inverted
  // once by each of the p flops before it.
  task automatic capture(input int pattern);
    int   flop;
    int   chain;
    logic loaded;
    set_inputs(pattern);
    scan_en = 1'b0;
    #2;
    capturing = 1'b1;
    -> window_open;
    #1;
    clk = capture_clocks[pattern][0];
    reg_clk = capture_clocks[pattern][1];
    #5;
    clk = 1'b0;
    reg_clk = 1'b0;
    #1;
    capturing = 1'b0;
    -> window_close;
    #1;

    for (flop = 0; flop < flop_count; flop++) begin
      chain = flop_chain[flop];
      if (!record_seen[flop]) begin
        record_errors++;
        report($sformatf("%s from the chain file is not a flop of the netlist", flop_name[flop]));
        expected[flop] = 1'bx;
        continue;
      end
      loaded = load_bits[chain][longest - 1 - flop_position[flop]] ^ 1'(flop_position[flop] % 2);
      if (record_state[flop] !== loaded) begin
        load_errors[chain]++;
        report($sformatf("pattern %0d: chain %0d position %0d (%s) loaded %b, shifted in %b", pattern, chain,
                         flop_position[flop], flop_name[flop], record_state[flop], loaded));
      end
      if (record_edges[flop] > 1 || record_enable[flop] !== 1'b0
          || (record_edges[flop] > 0 && !capture_clocks[pattern][chain == REG_CHAIN])) begin
        record_errors++;
        report($sformatf("pattern %0d: %s on chain %0d took %0d edges, scan enable %b", pattern, flop_name[flop],
                         chain, record_edges[flop], record_enable[flop]));
      end
      if (record_edges[flop] > 0) clocked[chain]++;
      if (record_edges[flop] > 0 && record_captured[flop] !== record_state[flop]) changed[chain]++;
      expected[flop] = (record_edges[flop] > 0) ? record_captured[flop] : record_state[flop];
    end
    scan_en = 1'b1;
    #2;
  endtask

  initial begin
    int failed_chains;
    int patterns;
    bit domain_pulsed [2];
    patterns = PATTERNS;
    void'($value$plusargs("chains=%s", chain_file));
    void'($value$plusargs("patterns=%d", patterns));
    if (patterns < 1 || patterns > PATTERNS) patterns = PATTERNS;
    read_chains();
    for (int flop = 0; flop < flop_count; flop++) begin
      record_seen.push_back(1'b0);
      record_state.push_back(1'bx);
      record_captured.push_back(1'bx);
      record_edges.push_back(0);
      record_enable.push_back(1'bx);
      expected.push_back(1'bx);
    end
    $display("SCAN-CAPTURE: %0d flops on %0d chains, longest %0d, %0d patterns", flop_count, CHAINS, longest,
             patterns);

    #5;
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      shift_pass(pattern, pattern > 0);
      if (pattern == patterns) break;
      capture(pattern);
      domain_pulsed[0] |= capture_clocks[pattern][0];
      domain_pulsed[1] |= capture_clocks[pattern][1];
      $display("SCAN-CAPTURE: pattern %0d loaded and captured on %s, %0d flops off the chains reported",
               pattern, clock_names[capture_clocks[pattern]], off_chain.size());
      if (pattern == 0) begin
        foreach (off_chain[i]) $display("SCAN-CAPTURE: off the chains: %s", off_chain[i]);
      end
      off_chain.delete();
    end

    // VERDICT
    failed_chains = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN-CAPTURE: chain %2d  %4d flops  %4d captures  %4d changed  %4d bits compared  %3d wrong on load  %3d wrong on unload  %3d unknown",
               c, lengths[c], clocked[c], changed[c], compared[c], load_errors[c], unload_errors[c], unknown[c]);
      if (lengths[c] == 0 || compared[c] != patterns * lengths[c] || load_errors[c] != 0 || unload_errors[c] != 0
          || unknown[c] != 0 || (clocked[c] == 0 && domain_pulsed[c == REG_CHAIN])) begin
        failed_chains++;
      end
    end
    $display("SCAN-CAPTURE: %0d of %0d chains load, capture and unload, chain file errors %0d, record errors %0d",
             CHAINS - failed_chains, CHAINS, file_errors, record_errors);
    if (failed_chains == 0 && file_errors == 0 && record_errors == 0) begin
      $display("SCAN-CAPTURE PASS");
    end else begin
      $display("SCAN-CAPTURE FAIL");
    end
    $finish;
  end

endmodule
