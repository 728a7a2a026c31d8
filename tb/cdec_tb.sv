`timescale 1ns/1ps

module cdec_tb;

  // LIMITS
  localparam int MAX_BLOCKS = 256;
  localparam int MAX_LLR_BEATS = 16384;
  localparam int MAX_HD_BEATS = 4096;
  localparam int MAX_REPORTS = 10;
  localparam int MAX_ERRORS = 200;
  localparam int STALL_CYCLES = 1000;
  localparam int PROGRESS_LIMIT = 30000;         // clk cycles without a transfer, or an access when idle
  localparam int CYCLE_LIMIT = 150000;           // clk cycles in one run
  localparam int ACCESS_LIMIT = 64;              // reg_clk cycles for one access, decoder out of reset
  localparam int REGISTER_SIDE_CYCLES = 2;
  localparam int DECODER_SIDE_CYCLES = 16;
  localparam int QUIET_CYCLES = 16;              // reg_clk cycles after a reset before latency counts
  localparam real REG_CLK_PERIOD = 10.01;        // 0.1% long, so that its phase to clk drifts
  localparam real DRIVE_FRACTION = 0.2;          // inputs change this far into the clk cycle
  localparam real REG_DRIVE = 2.0;               // and this far into the reg_clk cycle, in ns
  localparam logic [191:0] EMPTY_LLR = {3{64'hDEAD_BEEF_0BAD_F00D}};
  localparam logic [63:0] EMPTY_WORD = 64'hDEAD_BEEF_0BAD_F00D;

  // REGISTERS
  localparam logic [31:0] BLOCK_ID = 32'h4344_4543;
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_SCRATCH = 16'h0004;
  localparam logic [15:0] ADDRESS_DEC_SCRATCH = 16'h0100;
  localparam logic [15:0] ADDRESS_DEC_WRITES = 16'h0104;
  localparam logic [15:0] ADDRESS_BLOCKS = 16'h0108;
  localparam logic [15:0] ADDRESS_FAILURES = 16'h010C;
  localparam logic [15:0] ADDRESS_ERRORS = 16'h0110;
  localparam logic [15:0] ADDRESS_LAST_STATUS = 16'h0114;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [63:0] desc_data = '0;
  logic llr_valid = 1'b0;
  logic llr_ready;
  logic [191:0] llr_data = '0;
  logic hd_valid;
  logic hd_ready = 1'b0;
  logic [63:0] hd_data;
  logic hd_last;
  logic [15:0] hd_status;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  cdec dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data (desc_data),
    .llr_valid (llr_valid),
    .llr_ready (llr_ready),
    .llr_data  (llr_data),
    .hd_valid  (hd_valid),
    .hd_ready  (hd_ready),
    .hd_data   (hd_data),
    .hd_last   (hd_last),
    .hd_status (hd_status),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  logic checks_enabled = 1'b0;
  int port_errors;

  cdec_port_checks port_checks (
    .enable    (checks_enabled),
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .desc_ready(desc_ready),
    .llr_ready (llr_ready),
    .hd_valid  (hd_valid),
    .hd_ready  (hd_ready),
    .hd_data   (hd_data),
    .hd_last   (hd_last),
    .hd_status (hd_status),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_addr  (reg_addr),
    .reg_rdata (reg_rdata),
    .errors    (port_errors)
  );

  // RUN SETTINGS
  string test_name = "";
  string case_name = "";
  int unsigned seed = 1;
  real clk_period = 1.25;
  real reg_clk_phase = 3.3;
  int desc_bubble_percent = 0;
  int llr_bubble_percent = 0;
  int hd_low_percent = 0;
  logic long_stalls = 1'b0;

  // RESULTS
  int errors = 0;
  int checks = 0;
  int hd_beats_checked = 0;
  int blocks_checked = 0;
  int accesses_completed = 0;
  int register_side_latency = 0;
  int decoder_side_latency = 0;

  // REPORTING
  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS)
      fatal("too many errors");
  endtask

  logic finished = 1'b0;

  task automatic finish_run();
    int total;
    if (finished)
      return;
    finished = 1'b1;
    total = errors + port_errors;
    $display("%s: %0d blocks and %0d hd beats checked, %0d register accesses, %0d checks, %0d errors in %0d cycles",
             test_name, blocks_checked, hd_beats_checked, accesses_completed, checks, total, clk_cycle);
    if (register_side_latency > 0)
      $display("%s: longest answer in the reg_clk domain %0d cycles", test_name, register_side_latency);
    if (decoder_side_latency > 0)
      $display("%s: longest answer behind the crossing %0d reg_clk cycles", test_name, decoder_side_latency);
    if (total == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // The calling process waits here, because $finish lets the rest of the time step run.
  task automatic fatal(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    finish_run();
    forever
      #1.0;
  endtask

  task automatic expect_value(input logic [63:0] got, input logic [63:0] expected, input string label);
    checks++;
    if (got != expected)
      fail($sformatf("%s: expected %h, got %h", label, expected, got));
  endtask

  // RANDOM NUMBERS
  logic [31:0] desc_random = 32'h1;
  logic [31:0] llr_random = 32'h1;
  logic [31:0] hd_random = 32'h1;
  logic [31:0] junk_random = 32'h1;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic logic chance(inout logic [31:0] state, input int percent);
    state = next_random(state);
    return (state % 100) < percent;
  endfunction

  function automatic logic [63:0] junk_word();
    logic [63:0] value;
    junk_random = next_random(junk_random);
    value[31:0] = junk_random;
    junk_random = next_random(junk_random);
    value[63:32] = junk_random;
    return value;
  endfunction

  // CASE DATA
  logic [63:0] case_desc [MAX_BLOCKS];
  logic [191:0] case_llr [MAX_LLR_BEATS];
  logic [63:0] case_hd [MAX_HD_BEATS];
  logic [15:0] case_status [MAX_BLOCKS];
  logic [31:0] case_counts [MAX_BLOCKS + 1];
  int block_count = 0;
  int llr_start [MAX_BLOCKS + 1];
  int hd_start [MAX_BLOCKS + 1];

  function automatic logic [1:0] block_mode(input int block);
    return case_desc[block][1:0];
  endfunction

  function automatic logic block_rejected(input int block);
    return case_status[block][15];
  endfunction

  function automatic int llr_count(input int block);
    return llr_start[block + 1] - llr_start[block];
  endfunction

  function automatic int hd_count(input int block);
    return hd_start[block + 1] - hd_start[block];
  endfunction

  task automatic read_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fatal($sformatf("cannot read %s", path));
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    read_file({folder, "counts.hex"});
    read_file({folder, "desc.hex"});
    read_file({folder, "llr.hex"});
    read_file({folder, "hd.hex"});
    read_file({folder, "status.hex"});

    foreach (case_counts[i])
      case_counts[i] = '1;
    foreach (case_desc[i])
      case_desc[i] = EMPTY_WORD;
    foreach (case_status[i])
      case_status[i] = '1;
    foreach (case_llr[i])
      case_llr[i] = EMPTY_LLR;
    foreach (case_hd[i])
      case_hd[i] = EMPTY_WORD;

    $readmemh({folder, "counts.hex"}, case_counts);
    $readmemh({folder, "desc.hex"}, case_desc);
    $readmemh({folder, "llr.hex"}, case_llr);
    $readmemh({folder, "hd.hex"}, case_hd);
    $readmemh({folder, "status.hex"}, case_status);

    block_count = int'(case_counts[0]);
    if (block_count < 1 || block_count > MAX_BLOCKS)
      fatal($sformatf("%s: %0d blocks", name, block_count));
    llr_start[0] = 0;
    hd_start[0] = 0;
    for (int block = 0; block < block_count; block++) begin
      if (case_counts[block + 1][15:0] == 0 || case_desc[block] == EMPTY_WORD || case_status[block] == '1)
        fatal($sformatf("%s: block %0d missing or without output beats", name, block));
      llr_start[block + 1] = llr_start[block] + int'(case_counts[block + 1][31:16]);
      hd_start[block + 1] = hd_start[block] + int'(case_counts[block + 1][15:0]);
    end
    if (llr_start[block_count] >= MAX_LLR_BEATS || hd_start[block_count] >= MAX_HD_BEATS)
      fatal($sformatf("%s: %0d LLR beats and %0d hd beats exceed the bench's arrays",
                      name, llr_start[block_count], hd_start[block_count]));
    if ((llr_start[block_count] > 0 && case_llr[llr_start[block_count] - 1] == EMPTY_LLR)
        || case_llr[llr_start[block_count]] != EMPTY_LLR
        || case_hd[hd_start[block_count] - 1] == EMPTY_WORD
        || case_hd[hd_start[block_count]] != EMPTY_WORD)
      fatal($sformatf("%s: beat files do not match counts.hex", name));
    check_beat_fields(name);
    $display("%s: case %s, %0d blocks, %0d LLR beats, %0d hd beats",
             test_name, name, block_count, llr_start[block_count], hd_start[block_count]);
  endtask

  // DESCRIPTOR BEAT COUNT
  localparam int BEATS_LOW = 46;
  localparam int LDPC_LENGTHS [3] = '{648, 1296, 1944};

  // Beats of the code that a descriptor names, or -1 for a reserved mode or N.
  function automatic int code_beats(input logic [63:0] descriptor);
    case (descriptor[1:0])
      2'd0: return (3 * int'(descriptor[26:14]) + 12 + 31) / 32;
      2'd1: return descriptor[15:14] == 2'd3 ? -1 : (LDPC_LENGTHS[descriptor[15:14]] + 31) / 32;
      default: return -1;
    endcase
  endfunction

  function automatic int beat_field(input int block);
    return int'(case_desc[block][BEATS_LOW +: 10]);
  endfunction

  // Every block carries as many beats as its descriptor says, and a good block as many as its code needs.
  task automatic check_beat_fields(input string name);
    for (int block = 0; block < block_count; block++) begin
      if (beat_field(block) != llr_count(block))
        fatal($sformatf("%s: block %0d carries %0d LLR beats, its descriptor %0d", name, block, llr_count(block), beat_field(block)));
      if (!block_rejected(block) && llr_count(block) != code_beats(case_desc[block]))
        fatal($sformatf("%s: good block %0d carries %0d LLR beats, its code %0d", name, block, llr_count(block), code_beats(case_desc[block])));
    end
  endtask

  // Rejected blocks with beats after a reserved N or mode, with a count other than the code's, and with none.
  task automatic require_beat_count_blocks();
    int reserved_with_beats;
    int wrong_count;
    int no_beats;
    reserved_with_beats = 0;
    wrong_count = 0;
    no_beats = 0;
    for (int block = 0; block + 1 < block_count; block++) begin
      if (!block_rejected(block) || block_rejected(block + 1))
        continue;
      if (code_beats(case_desc[block]) < 0 && beat_field(block) > 0)
        reserved_with_beats++;
      if (code_beats(case_desc[block]) >= 0 && beat_field(block) != code_beats(case_desc[block]))
        wrong_count++;
      if (beat_field(block) == 0)
        no_beats++;
    end
    if (reserved_with_beats == 0 || wrong_count == 0 || no_beats == 0)
      fatal($sformatf("case %s lacks a rejected block, followed by a good one, with beats after a reserved code (%0d), a wrong beat count (%0d) or no beats (%0d)",
                      case_name, reserved_with_beats, wrong_count, no_beats));
  endtask

  // CLOCKS
  task automatic start_clocks();
    fork
      forever begin
        #(clk_period / 2.0);
        clk = !clk;
      end
      begin
        #(reg_clk_phase);
        forever begin
          reg_clk = 1'b1;
          #(REG_CLK_PERIOD / 2.0);
          reg_clk = 1'b0;
          #(REG_CLK_PERIOD / 2.0);
        end
      end
    join_none
  endtask

  int clk_cycle = 0;
  int reg_cycle = 0;
  int progress_cycle = 0;

  always @(posedge reg_clk)
    reg_cycle++;

  // WATCHDOG
  always @(posedge clk) begin
    if (checks_enabled && clk_cycle - progress_cycle > PROGRESS_LIMIT)
      fatal($sformatf("watchdog: nothing transferred for %0d cycles", PROGRESS_LIMIT));
    if (clk_cycle > CYCLE_LIMIT)
      fatal($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
  end

  // STREAM STATE
  logic streams_on = 1'b0;
  logic hold_hd_low = 1'b0;
  logic restart_pending = 1'b0;
  int edges_since_fall = 2;            // clk edges since rst_n fell, up to 2
  logic early_edge = 1'b0;             // edge 1 or 2 after the fall
  int transfers_in_reset = 0;          // edges 1 and 2 after a fall with a transfer
  int desc_next = 0;                   // next descriptor to present
  int llr_next = 0;                    // next LLR beat to present
  int llr_allowed = 0;                 // LLR beats of the descriptors taken so far
  int out_block = 0;                   // block of the next expected hd beat
  int out_beat = 0;
  int hd_next = 0;
  int beats_wrong = 0;                 // in the current block
  int blocks_done = 0;                 // since the last decoder reset
  int failures_done = 0;
  int errors_done = 0;
  logic [15:0] last_status_done = '0;
  int stall_left = 0;
  logic desc_taken = 1'b0;
  logic llr_taken = 1'b0;
  logic hd_shown = 1'b0;
  int shown_block = 0;
  int shown_beat = 0;
  int finish_cycle [MAX_BLOCKS];
  logic stall_done [MAX_BLOCKS];

  // RESETS
  int decoder_resets = 0;
  int register_resets = 0;
  int disturbances = 0;                // reset edges of either domain
  int disturbance_cycle = 0;           // reg_cycle of the last one
  real decoder_release_time = 0.0;

  task automatic note_disturbance();
    disturbances++;
    disturbance_cycle = reg_cycle;
  endtask

  task automatic log_reset();
    if (streams_on)
      $display("%s: rst_n fell at %0.3f ns with %0d descriptors, %0d LLR beats and %0d hd beats taken of block %0d on",
               test_name, $realtime, desc_next - out_block, llr_next - llr_start[out_block], out_beat, out_block);
  endtask

  // Offsets are fractions of a clk period after an edge.
  task automatic decoder_reset_fall(input real offset);
    @(posedge clk);
    #(offset * clk_period);
    rst_n = 1'b0;
    decoder_resets++;
    note_disturbance();
    log_reset();
  endtask

  task automatic decoder_reset_rise(input int low_edges, input real offset);
    repeat (low_edges) @(posedge clk);
    #(offset * clk_period);
    rst_n = 1'b1;
    decoder_release_time = $realtime;
    note_disturbance();
  endtask

  task automatic decoder_reset(input real fall_offset, input int low_edges, input real rise_offset);
    decoder_reset_fall(fall_offset);
    decoder_reset_rise(low_edges, rise_offset);
  endtask

  // PULSES
  // The widths that the runs use keep each reset low at exactly two edges of its clock, the minimum.
  localparam int DESC_HANDSHAKE = 0;
  localparam int LLR_HANDSHAKE = 1;
  localparam int HD_HANDSHAKE = 2;

  // Returns at offset into the next cycle in which the handshake is open.
  task automatic wait_handshake(input int handshake, input real offset);
    logic open;
    do begin
      @(posedge clk);
      #(offset * clk_period);
      case (handshake)
        DESC_HANDSHAKE: open = desc_ready && desc_valid;
        LLR_HANDSHAKE: open = llr_ready && llr_valid;
        default: open = hd_valid;
      endcase
    end while (!open);
  endtask

  task automatic decoder_pulse(input real width);
    rst_n = 1'b0;
    decoder_resets++;
    note_disturbance();
    log_reset();
    #(width * clk_period);
    rst_n = 1'b1;
    decoder_release_time = $realtime;
    note_disturbance();
  endtask

  // Offset and width in ns, from the last reg_clk edge.
  task automatic register_pulse(input real offset, input real width);
    #(offset);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    register_resets++;
    note_disturbance();
    #(width);
    reg_rst_n = 1'b1;
    note_disturbance();
  endtask

  // The host drops its request with the reset, which abandons an access in progress.
  task automatic register_reset_fall(input real offset);
    @(posedge reg_clk);
    #(offset);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    register_resets++;
    note_disturbance();
  endtask

  task automatic register_reset_rise(input int low_edges, input real offset);
    repeat (low_edges) @(posedge reg_clk);
    #(offset);
    reg_rst_n = 1'b1;
    note_disturbance();
  endtask

  task automatic register_reset(input real fall_offset, input int low_edges, input real rise_offset);
    register_reset_fall(fall_offset);
    register_reset_rise(low_edges, rise_offset);
  endtask

  // SCOREBOARD
  task automatic check_hd_beat(input int desc_before, input int llr_before);
    logic last;
    logic [15:0] status;
    if (out_block >= block_count) begin
      fail($sformatf("hd beat %h after the last block", hd_data));
      return;
    end
    if (out_block >= desc_before)
      fail($sformatf("block %0d beat %0d sent before its descriptor was taken", out_block, out_beat));
    else if (llr_before < llr_start[out_block + 1])
      fail($sformatf("block %0d beat %0d sent before its LLR beats were taken", out_block, out_beat));

    last = out_beat == hd_count(out_block) - 1;
    status = last ? case_status[out_block] : '0;
    checks++;
    hd_beats_checked++;
    if (hd_data != case_hd[hd_next] || hd_last != last || hd_status != status) begin
      fail($sformatf("block %0d beat %0d: expected %h last %0d status %h, got %h last %0d status %h",
                     out_block, out_beat, case_hd[hd_next], last, status, hd_data, hd_last, hd_status));
      beats_wrong++;
    end
    hd_next++;
    out_beat++;
    if (last) begin
      if (beats_wrong > 0)
        $display("ERROR block %0d (descriptor %h): %0d of %0d beats wrong",
                 out_block, case_desc[out_block], beats_wrong, out_beat);
      beats_wrong = 0;
      finish_cycle[out_block] = clk_cycle;
      blocks_done++;
      blocks_checked++;
      failures_done += int'(status[14]);
      errors_done += int'(status[15]);
      last_status_done = status;
      out_block++;
      out_beat = 0;
    end
  endtask

  // An LLR beat may not pass its descriptor, nor a descriptor the previous block's beats.
  task automatic sample_streams();
    int desc_before;
    int llr_before;
    desc_before = desc_next;
    llr_before = llr_next;
    desc_taken = desc_valid && desc_ready;
    llr_taken = llr_valid && llr_ready;
    hd_shown = hd_valid;
    shown_block = out_block;
    shown_beat = out_beat;
    if (desc_taken || llr_taken || (hd_valid && hd_ready))
      progress_cycle = clk_cycle;
    if (early_edge && (desc_taken || llr_taken || (hd_valid && hd_ready)))
      transfers_in_reset++;

    if (hd_valid && hd_ready)
      check_hd_beat(desc_before, llr_before);

    if (llr_taken) begin
      if (llr_before >= llr_allowed)
        fail($sformatf("LLR beat %0d taken before the descriptor of its block", llr_before));
      llr_next++;
    end

    if (desc_taken) begin
      if (llr_before != llr_allowed)
        fail($sformatf("descriptor %0d taken before the LLR beats of block %0d", desc_before, desc_before - 1));
      llr_allowed = llr_start[desc_before + 1];
      desc_next++;
    end
  endtask

  // A decoder reset drops every block in progress. The streams start again at the oldest unfinished block.
  task automatic rewind_streams();
    desc_valid = 1'b0;
    llr_valid = 1'b0;
    desc_next = out_block;
    llr_next = llr_start[out_block];
    llr_allowed = llr_start[out_block];
    hd_next = hd_start[out_block];
    out_beat = 0;
    beats_wrong = 0;
    blocks_done = 0;
    failures_done = 0;
    errors_done = 0;
    last_status_done = '0;
    stall_left = 0;
  endtask

  function automatic int stall_beat(input int block);
    return (block % 2 == 0) ? 0 : (hd_count(block) - 1) / 2;
  endfunction

  task automatic drive_streams();
    if (restart_pending) begin
      rewind_streams();
      restart_pending = 1'b0;
    end

    if (rst_n || edges_since_fall < 2) begin
      // descriptors
      if (!desc_valid || desc_taken) begin
        if (streams_on && desc_next < block_count && !chance(desc_random, desc_bubble_percent)) begin
          desc_valid = 1'b1;
          desc_data = case_desc[desc_next];
        end else begin
          desc_valid = 1'b0;
          desc_data = junk_word();
        end
      end

      // LLR beats
      if (!llr_valid || llr_taken) begin
        if (streams_on && llr_next < llr_start[block_count] && !chance(llr_random, llr_bubble_percent)) begin
          llr_valid = 1'b1;
          llr_data = case_llr[llr_next];
        end else begin
          llr_valid = 1'b0;
          llr_data = {junk_word(), junk_word(), junk_word()};
        end
      end
    end

    // hard-decision back-pressure
    if (stall_left > 0) begin
      stall_left--;
      hd_ready = 1'b0;
    end else if (long_stalls && hd_shown && shown_block + 1 < block_count && !stall_done[shown_block]
                 && shown_beat == stall_beat(shown_block)) begin
      stall_done[shown_block] = 1'b1;
      stall_left = STALL_CYCLES - 1;
      hd_ready = 1'b0;
      $display("%s: hd_ready low for %0d cycles from block %0d beat %0d", test_name, STALL_CYCLES, shown_block, shown_beat);
    end else if (hold_hd_low) begin
      hd_ready = 1'b0;
    end else begin
      hd_ready = !chance(hd_random, hd_low_percent);
    end
  endtask

  always @(negedge rst_n)
    edges_since_fall = 0;

  // Transfers at edges 1 and 2 after rst_n falls count as usual, and the blocks in progress are then
  // dropped. Edges count from the first one that sees rst_n low.
  always begin : streams
    @(posedge clk);
    clk_cycle++;
    early_edge = edges_since_fall < 2;
    if (early_edge)
      edges_since_fall++;
    if (rst_n || early_edge) begin
      sample_streams();
    end else begin
      desc_taken = 1'b0;
      llr_taken = 1'b0;
      hd_shown = 1'b0;
    end
    if (early_edge && edges_since_fall == 2)
      restart_pending = 1'b1;
    #(DRIVE_FRACTION * clk_period);
    drive_streams();
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_blocks_done();
    while (out_block < block_count)
      @(posedge clk);
  endtask

  // REGISTER HOST
  logic access_busy = 1'b0;
  logic access_done = 1'b0;            // 0 when a register reset abandoned the access
  logic [31:0] access_data = '0;
  real access_end_time = 0.0;
  logic keep_request = 1'b0;           // hold reg_req after the access for a back-to-back one
  logic access_check = 1'b0;           // compare the read data with access_expected
  logic [31:0] access_expected = '0;
  string access_label = "";

  // Returns at once. access_busy falls when the access ends.
  task automatic register_start(input logic write, input logic [15:0] address, input logic [31:0] data);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    access_busy = 1'b1;
    access_done = 1'b0;
  endtask

  task automatic wait_access();
    wait (!access_busy);
  endtask

  // One process runs every access, so that the calls stay small.
  always begin : register_host
    int start_register_resets;
    int start_disturbances;
    int start_cycle;
    int cycles;
    int awake;
    logic started;
    logic abandoned;
    wait (access_busy);
    start_register_resets = register_resets;
    start_disturbances = disturbances;
    start_cycle = reg_cycle;
    cycles = 0;
    awake = 0;
    started = 1'b0;
    abandoned = 1'b0;
    forever begin
      @(posedge reg_clk);
      if (register_resets != start_register_resets) begin
        abandoned = 1'b1;
        break;
      end
      if (!started) begin
        started = reg_rst_n && !reg_ack;
        start_cycle = reg_cycle;
        continue;
      end
      cycles++;
      if (rst_n)
        awake++;
      if (reg_ack)
        break;
      if (awake > ACCESS_LIMIT)
        fatal($sformatf("register access to %h not acknowledged within %0d cycles", reg_addr, ACCESS_LIMIT));
    end

    if (!abandoned) begin
      access_data = reg_rdata;
      access_end_time = $realtime;
      accesses_completed++;
      if (!streams_on || out_block >= block_count)
        progress_cycle = clk_cycle;
      if (access_check)
        expect_value(access_data, access_expected, access_label);

      // latency away from resets
      if (disturbances == start_disturbances && start_cycle - disturbance_cycle > QUIET_CYCLES) begin
        if (reg_addr < 16'h0100) begin
          register_side_latency = cycles > register_side_latency ? cycles : register_side_latency;
          if (cycles > REGISTER_SIDE_CYCLES)
            fail($sformatf("access to %h answered in %0d cycles", reg_addr, cycles));
        end else begin
          decoder_side_latency = cycles > decoder_side_latency ? cycles : decoder_side_latency;
          if (cycles > DECODER_SIDE_CYCLES)
            fail($sformatf("access to %h answered in %0d cycles", reg_addr, cycles));
        end
      end

      if (!keep_request) begin
        #(REG_DRIVE);
        reg_req = 1'b0;
      end
      access_done = 1'b1;
    end
    access_check = 1'b0;
    access_busy = 1'b0;
  end

  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    if (reg_req)
      #(REG_DRIVE);
    else begin
      @(posedge reg_clk);
      #(REG_DRIVE);
    end
    register_start(write, address, data);
    wait_access();
    if (!access_done)
      fail($sformatf("access to %h abandoned", address));
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    register_access(1'b1, address, data);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0);
    data = access_data;
  endtask

  task automatic register_expect(input logic [15:0] address, input logic [31:0] expected, input string label);
    access_check = 1'b1;
    access_expected = expected;
    access_label = label;
    register_access(1'b0, address, '0);
  endtask

  task automatic check_counters();
    register_expect(ADDRESS_BLOCKS, blocks_done, "BLOCKS");
    register_expect(ADDRESS_FAILURES, failures_done, "FAILURES");
    register_expect(ADDRESS_ERRORS, errors_done, "ERRORS");
    register_expect(ADDRESS_LAST_STATUS, {16'h0, last_status_done}, "LAST_STATUS");
  endtask

  // STREAM RUNS
  task automatic play_case();
    streams_on = 1'b1;
    wait_blocks_done();
    wait_clk(4);
    check_counters();
  endtask

  task automatic require_status_bit(input int bit_index, input string label);
    int found;
    found = 0;
    for (int block = 0; block < block_count; block++)
      found += int'(case_status[block][bit_index]);
    if (found == 0)
      fatal($sformatf("case %s has no block with the %s flag", case_name, label));
  endtask

  // Turbo K = 512 with the table's f1 = 31 and f2 = 64 runs interleaved halves on every bank.
  task automatic require_turbo_512();
    int found;
    found = 0;
    for (int block = 0; block < block_count; block++)
      if (!block_rejected(block) && block_mode(block) == 2'd0 && case_desc[block][26:14] == 13'd512
          && case_desc[block][35:27] == 9'd31 && case_desc[block][45:36] == 10'd64)
        found++;
    if (found == 0)
      fatal($sformatf("case %s has no turbo block with K = 512, f1 = 31 and f2 = 64", case_name));
  endtask

  // Every code has edges whose shift is not a multiple of 9.
  task automatic require_ldpc_codes();
    logic [11:0] found;
    found = '0;
    for (int block = 0; block < block_count; block++)
      if (!block_rejected(block) && block_mode(block) == 2'd1)
        found[{case_desc[block][15:14], case_desc[block][17:16]}] = 1'b1;
    if (found != '1)
      fatal($sformatf("case %s lacks some of the twelve LDPC codes (found %b)", case_name, found));
  endtask

  task automatic report_figures();
    int turbo_cycles;
    int ldpc_cycles;
    int gap;
    turbo_cycles = 0;
    ldpc_cycles = 0;
    for (int block = 1; block < block_count; block++) begin
      if (block_mode(block) != block_mode(block - 1) || block_rejected(block) || block_rejected(block - 1))
        continue;
      gap = finish_cycle[block] - finish_cycle[block - 1];
      $display("%s: block %0d (mode %0d) ended %0d cycles after block %0d",
               test_name, block, block_mode(block), gap, block - 1);
      if (block_mode(block) == 2'd0 && gap > turbo_cycles)
        turbo_cycles = gap;
      if (block_mode(block) == 2'd1 && gap > ldpc_cycles)
        ldpc_cycles = gap;
    end
    if (turbo_cycles == 0 || ldpc_cycles == 0)
      fail("workload lacks two consecutive blocks of each mode");
    $display("FIGURE turbo_cycles %0d", turbo_cycles);
    $display("FIGURE ldpc_cycles %0d", ldpc_cycles);
  endtask

  // REGISTER RUN
  task automatic run_registers();
    logic [31:0] patterns [6] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0001, 32'h8000_0000, 32'h0000_0000};
    logic [15:0] unmapped [10] = '{16'h0008, 16'h00FC, 16'h0118, 16'h01FC, 16'h0200, 16'h0204, 16'h0304,
                                   16'h1100, 16'h8104, 16'hFFFC};
    logic [15:0] read_only [6] = '{ADDRESS_ID, ADDRESS_DEC_WRITES, ADDRESS_BLOCKS, ADDRESS_FAILURES,
                                   ADDRESS_ERRORS, ADDRESS_LAST_STATUS};
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    int writes;

    // reset values
    register_expect(ADDRESS_ID, BLOCK_ID, "ID");
    register_expect(ADDRESS_SCRATCH, '0, "SCRATCH after reset");
    register_expect(ADDRESS_DEC_SCRATCH, '0, "DEC_SCRATCH after reset");
    register_expect(ADDRESS_DEC_WRITES, '0, "DEC_WRITES after reset");
    check_counters();

    // read-write patterns
    writes = 0;
    foreach (patterns[i]) begin
      register_write(ADDRESS_SCRATCH, patterns[i]);
      register_write(ADDRESS_DEC_SCRATCH, ~patterns[i]);
      writes++;
      register_expect(ADDRESS_SCRATCH, patterns[i], "SCRATCH");
      register_expect(ADDRESS_DEC_SCRATCH, ~patterns[i], "DEC_SCRATCH");
    end
    register_expect(ADDRESS_DEC_WRITES, writes, "DEC_WRITES after the patterns");

    // address bits 1:0
    register_write(ADDRESS_SCRATCH | 16'h3, 32'h1357_9BDF);
    register_expect(ADDRESS_SCRATCH, 32'h1357_9BDF, "SCRATCH written at 0x0007");
    register_expect(ADDRESS_ID | 16'h2, BLOCK_ID, "ID read at 0x0002");
    register_write(ADDRESS_DEC_SCRATCH | 16'h1, 32'h2468_ACE0);
    writes++;
    register_expect(ADDRESS_DEC_SCRATCH | 16'h3, 32'h2468_ACE0, "DEC_SCRATCH at 0x0103");

    // read-only registers keep their values
    foreach (read_only[i]) begin
      register_write(read_only[i], 32'hFFFF_FFFF);
      if (read_only[i] >= 16'h0100)
        writes++;
    end
    register_expect(ADDRESS_ID, BLOCK_ID, "ID after a write");
    register_expect(ADDRESS_DEC_WRITES, writes, "DEC_WRITES after writes to read-only registers");
    check_counters();

    // unmapped addresses
    foreach (unmapped[i]) begin
      register_write(unmapped[i], 32'hFFFF_FFFF ^ unmapped[i]);
      if (unmapped[i] >= 16'h0100 && unmapped[i] < 16'h0200)
        writes++;
      register_expect(unmapped[i], '0, $sformatf("unmapped %h", unmapped[i]));
    end
    register_expect(ADDRESS_SCRATCH, 32'h1357_9BDF, "SCRATCH after unmapped writes");
    register_expect(ADDRESS_DEC_SCRATCH, 32'h2468_ACE0, "DEC_SCRATCH after unmapped writes");
    register_expect(ADDRESS_DEC_WRITES, writes, "DEC_WRITES after unmapped writes");
    register_expect(ADDRESS_ID, BLOCK_ID, "ID after unmapped writes");

    // back-to-back accesses
    keep_request = 1'b1;
    register_write(ADDRESS_SCRATCH, 32'h0F0F_0F0F);
    register_write(ADDRESS_DEC_SCRATCH, 32'hF0F0_F0F0);
    writes++;
    register_read(ADDRESS_DEC_SCRATCH, data);
    expect_value(data, 32'hF0F0_F0F0, "DEC_SCRATCH back to back");
    register_read(ADDRESS_SCRATCH, data);
    expect_value(data, 32'h0F0F_0F0F, "SCRATCH back to back");
    keep_request = 1'b0;
    register_read(ADDRESS_DEC_WRITES, data);
    expect_value(data, writes, "DEC_WRITES back to back");

    // counters during traffic
    streams_on = 1'b1;
    while (out_block < block_count) begin
      low = blocks_done;
      register_read(ADDRESS_BLOCKS, data);
      high = blocks_done;
      checks++;
      if (data < low || data > high)
        fail($sformatf("BLOCKS read %0d while %0d to %0d blocks had ended", data, low, high));
    end
    wait_clk(4);
    check_counters();
    register_expect(ADDRESS_DEC_WRITES, writes, "DEC_WRITES after the blocks");
    register_write(ADDRESS_DEC_SCRATCH, 32'h0BAD_CAFE);
    register_expect(ADDRESS_DEC_WRITES, writes + 1, "DEC_WRITES after one more write");
    register_expect(ADDRESS_SCRATCH, 32'h0F0F_0F0F, "SCRATCH after the blocks");
  endtask

  // DECODER RESET RUN
  localparam int LANDED_OR_LOST = 0;
  localparam int LANDED = 1;
  localparam int CLEARED = 2;

  // write outcome after rst_n
  task automatic expect_write_once(input logic [31:0] value, input int outcome, input string label);
    logic [31:0] scratch;
    logic [31:0] count;
    logic landed;
    logic cleared;
    string outcome_name;
    register_read(ADDRESS_DEC_SCRATCH, scratch);
    register_read(ADDRESS_DEC_WRITES, count);
    landed = scratch == value && count == 1;
    cleared = scratch == 0 && count == 0;
    outcome_name = landed ? "performed" : cleared ? "lost" : "neither";
    $display("%s: %s: %s", test_name, label, outcome_name);
    checks++;
    if (!(outcome == LANDED_OR_LOST ? landed || cleared : outcome == LANDED ? landed : cleared))
      fail($sformatf("%s: DEC_SCRATCH %h and DEC_WRITES %0d after writing %h", label, scratch, count, value));
  endtask

  // DECODER RESET DURING AN ACCESS
  localparam real MIN_DECODER_PULSE = 2.5;       // ns, two clk cycles
  localparam int PULSE_ACCESS_LIMIT = 18;        // reg_clk edges after the pulse; the acknowledge comes by edge 17
  localparam int RIGHT_AFTER_REQUEST = 0;
  localparam int MID_WAY = 1;
  localparam int BEFORE_ACKNOWLEDGE = 2;

  // Starts an access at the next reg_clk edge and returns the time of that edge.
  task automatic start_at_edge(input logic write, input logic [15:0] address, input logic [31:0] data,
                               output realtime start);
    @(posedge reg_clk);
    #(REG_DRIVE);
    register_start(write, address, data);
    @(posedge reg_clk);
    start = $realtime;
  endtask

  // rst_n pulses low while a write to DEC_SCRATCH, or a read of DEC_WRITES, crosses. An access performed
  // before the reset reads the old count or leaves both registers at 0, one performed after it reads 0
  // or leaves the value and a count of 1. Just before the acknowledge it has been performed.
  task automatic access_met_by_pulse(input logic write, input int phase, input real width);
    string label;
    logic [31:0] value;
    logic [31:0] scratch;
    logic [31:0] count;
    realtime start;
    realtime latency;
    realtime fall;
    logic performed_before;
    logic performed_after;
    value = 32'h5EED_0000 | (phase << 8) | (int'(width * 10.0) << 1) | write;
    case (phase)
      RIGHT_AFTER_REQUEST: label = "right after the request";
      MID_WAY: label = "mid-way";
      default: label = "just before the acknowledge";
    endcase
    label = $sformatf("%0s %0s, rst_n low for %0.1f ns", write ? "write" : "read", label, width);

    // undisturbed write for the latency, and a count of at least 1 to read
    start_at_edge(1'b1, ADDRESS_DEC_SCRATCH, 32'h0DD5_0000 | value[15:0], start);
    wait_access();
    latency = access_end_time - start;
    register_read(ADDRESS_DEC_WRITES, count);

    start_at_edge(write, write ? ADDRESS_DEC_SCRATCH : ADDRESS_DEC_WRITES, value, start);
    case (phase)
      RIGHT_AFTER_REQUEST: fall = start + 0.3;
      MID_WAY: fall = start + latency / 2.0;
      default: fall = start + latency - width - 0.5;
    endcase
    #(fall - $realtime);
    if (!access_busy)
      fatal($sformatf("%s: acknowledged before rst_n fell", label));
    decoder_pulse(width / clk_period);
    for (int edge_count = 0; edge_count < PULSE_ACCESS_LIMIT && access_busy; edge_count++)
      @(posedge reg_clk);
    if (access_busy)
      fatal($sformatf("%s: not acknowledged by reg_clk edge %0d after rst_n rose", label, PULSE_ACCESS_LIMIT - 1));

    checks++;
    if (write) begin
      register_read(ADDRESS_DEC_SCRATCH, scratch);
      register_read(ADDRESS_DEC_WRITES, count);
      performed_before = scratch == 0 && count == 0;
      performed_after = scratch == value && count == 1;
      if (!(performed_before || performed_after) || (phase == BEFORE_ACKNOWLEDGE && !performed_before))
        fail($sformatf("%s: DEC_SCRATCH %h and DEC_WRITES %0d after writing %h", label, scratch, count, value));
    end else begin
      performed_before = access_data == count;
      performed_after = access_data == 0;
      if (!(performed_before || performed_after) || (phase == BEFORE_ACKNOWLEDGE && !performed_before))
        fail($sformatf("%s: DEC_WRITES read %0d, was %0d", label, access_data, count));
      register_expect(ADDRESS_DEC_WRITES, '0, $sformatf("%s: DEC_WRITES afterwards", label));
    end
    $display("%s: %s: performed %0s the reset", test_name, label, performed_before ? "before" : "after");
  endtask

  task automatic run_reset_decoder();
    int in_flight_delays [12] = '{0, 1, 2, 3, 4, 6, 8, 11, 14, 18, 24, 32};
    real release_lead [6] = '{0.4, 1.3, 2.6, 4.9, 7.2, 9.6};
    int pulse_handshakes [12] = '{DESC_HANDSHAKE, LLR_HANDSHAKE, LLR_HANDSHAKE, DESC_HANDSHAKE, LLR_HANDSHAKE, HD_HANDSHAKE,
                                  HD_HANDSHAKE, HD_HANDSHAKE, HD_HANDSHAKE, HD_HANDSHAKE, LLR_HANDSHAKE, DESC_HANDSHAKE};
    real pulse_falls [12] = '{0.05, 0.10, 0.45, 0.70, 0.90, 0.25, 0.60, 0.08, 0.35, 0.80, 0.22, 0.15};
    real pulse_widths [12] = '{2.00, 2.30, 2.40, 2.25, 2.07, 2.50, 2.30, 2.85, 2.20, 2.15, 2.05, 2.70};
    int pulse_access_delays [12] = '{-1, -1, 6, -1, 3, -1, 20, -1, 9, -1, 30, -1};  // clk cycles, -1 for none
    logic [31:0] value;
    logic done_before;
    int block;

    // no replay after idle resets
    register_write(ADDRESS_SCRATCH, 32'h1234_5678);
    for (int count = 1; count <= 4; count++) begin
      for (int i = 0; i < count; i++)
        register_write(ADDRESS_DEC_SCRATCH, 32'hA000_0000 | (count << 4) | i);
      register_expect(ADDRESS_DEC_WRITES, count, "DEC_WRITES before the reset");
      decoder_reset(0.1 + 0.2 * count, 6 + count, 0.5);
      register_expect(ADDRESS_DEC_SCRATCH, '0, "DEC_SCRATCH after an idle reset");
      register_expect(ADDRESS_DEC_WRITES, '0, "DEC_WRITES after an idle reset");
      register_expect(ADDRESS_SCRATCH, 32'h1234_5678, "SCRATCH after a decoder reset");
    end

    // access in flight at rst_n
    foreach (in_flight_delays[i]) begin
      logic write;
      logic [31:0] prior;
      write = i % 3 != 2;
      value = 32'hC0DE_0000 | i;
      prior = '0;
      if (!write) begin
        register_write(ADDRESS_DEC_SCRATCH, value);
        register_read(ADDRESS_DEC_WRITES, prior);
      end
      @(posedge reg_clk);
      #(REG_DRIVE);
      register_start(write, write ? ADDRESS_DEC_SCRATCH : ADDRESS_DEC_WRITES, value);
      @(posedge reg_clk);
      wait_clk(in_flight_delays[i]);
      #((0.15 + 0.07 * i) * clk_period);
      done_before = !access_busy;
      rst_n = 1'b0;
      decoder_resets++;
      note_disturbance();
      decoder_reset_rise(i % 2 == 0 ? 3 : 40, 0.45);
      wait_access();
      if (write) begin
        expect_write_once(value, done_before ? CLEARED : LANDED_OR_LOST,
                          $sformatf("write met by rst_n %0d clk cycles in", in_flight_delays[i]));
      end else begin
        checks++;
        if (access_data != prior && !(access_data == 0 && !done_before))
          fail($sformatf("DEC_WRITES read %0d when rst_n met it %0d clk cycles in, was %0d", access_data, in_flight_delays[i], prior));
        register_expect(ADDRESS_DEC_WRITES, '0, "DEC_WRITES after a read met rst_n");
      end
    end

    // access started during reset
    for (int i = 0; i < 2; i++) begin
      value = 32'hD00D_0000 | i;
      decoder_reset_fall(0.3);
      repeat (3) @(posedge reg_clk);
      #(REG_DRIVE);
      register_start(1'b1, ADDRESS_DEC_SCRATCH, value);
      decoder_reset_rise(40 + 7 * i, 0.7);
      wait_access();
      checks++;
      if (access_end_time < decoder_release_time)
        fail("access acknowledged while rst_n was low");
      expect_write_once(value, LANDED, "write started in reset");
    end

    // access in first cycle after release
    foreach (release_lead[i]) begin
      value = 32'hF1F1_0000 | i;
      register_write(ADDRESS_DEC_SCRATCH, 32'h7777_0000 | i);
      decoder_reset_fall(0.55);
      wait_clk(20);
      @(posedge reg_clk);
      #(REG_CLK_PERIOD - release_lead[i]);
      rst_n = 1'b1;
      decoder_release_time = $realtime;
      note_disturbance();
      case (i % 3)
        0: begin
          register_start(1'b1, ADDRESS_DEC_SCRATCH, value);
          wait_access();
          expect_write_once(value, LANDED, "write in the first cycle after release");
        end
        1: begin
          register_start(1'b0, ADDRESS_DEC_SCRATCH, '0);
          wait_access();
          expect_value(access_data, '0, "DEC_SCRATCH read in the first cycle after release");
        end
        default: begin
          register_start(1'b0, ADDRESS_DEC_WRITES, '0);
          wait_access();
          expect_value(access_data, '0, "DEC_WRITES read in the first cycle after release");
        end
      endcase
    end

    // pulses at each phase of an access
    for (int phase = RIGHT_AFTER_REQUEST; phase <= BEFORE_ACKNOWLEDGE; phase++) begin
      access_met_by_pulse(1'b1, phase, MIN_DECODER_PULSE);
      access_met_by_pulse(1'b0, phase, MIN_DECODER_PULSE);
      access_met_by_pulse(1'b1, phase, 4.0);
      access_met_by_pulse(1'b0, phase, 4.0);
    end

    // minimum pulses in traffic
    streams_on = 1'b1;
    foreach (pulse_handshakes[i]) begin
      logic with_access;
      with_access = pulse_access_delays[i] >= 0;
      value = 32'hB0B0_0000 | i;
      hold_hd_low = pulse_handshakes[i] == HD_HANDSHAKE && i % 2 == 1;
      if (with_access) begin
        wait_handshake(pulse_handshakes[i], pulse_falls[i]);
        @(posedge reg_clk);
        #(REG_DRIVE);
        register_start(1'b1, ADDRESS_DEC_SCRATCH, value);
        wait_clk(pulse_access_delays[i]);
      end
      wait_handshake(pulse_handshakes[i], pulse_falls[i]);
      done_before = !access_busy;
      decoder_pulse(pulse_widths[i]);
      if (with_access) begin
        wait_access();
        expect_write_once(value, done_before ? CLEARED : LANDED_OR_LOST,
                          $sformatf("write met by a pulse %0d clk cycles in", pulse_access_delays[i]));
      end else begin
        access_check = 1'b1;
        access_expected = '0;
        access_label = "BLOCKS in the first cycle after a pulse";
        register_start(1'b0, ADDRESS_BLOCKS, '0);
        wait_access();
      end
    end
    hold_hd_low = 1'b0;

    // reset during stalled output
    while (blocks_done < 2 && out_block < block_count)
      @(posedge clk);
    hold_hd_low = 1'b1;
    while (!hd_valid && out_block < block_count)
      @(posedge clk);
    wait_clk(100);
    register_expect(ADDRESS_BLOCKS, blocks_done, "BLOCKS before rst_n");
    register_write(ADDRESS_DEC_SCRATCH, 32'h600D_F00D);
    decoder_reset_fall(0.6);
    wait_clk(5);
    @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b1;
    decoder_release_time = $realtime;
    note_disturbance();

    // every register right after release
    keep_request = 1'b1;
    register_start(1'b0, ADDRESS_BLOCKS, '0);
    wait_access();
    expect_value(access_data, '0, "BLOCKS in the first cycle after release");
    register_expect(ADDRESS_FAILURES, '0, "FAILURES after rst_n");
    register_expect(ADDRESS_ERRORS, '0, "ERRORS after rst_n");
    register_expect(ADDRESS_LAST_STATUS, '0, "LAST_STATUS after rst_n");
    register_expect(ADDRESS_DEC_SCRATCH, '0, "DEC_SCRATCH after rst_n");
    register_expect(ADDRESS_DEC_WRITES, '0, "DEC_WRITES after rst_n");
    keep_request = 1'b0;
    register_expect(ADDRESS_SCRATCH, 32'h1234_5678, "SCRATCH after rst_n");
    hold_hd_low = 1'b0;

    // reset during a load
    block = out_block + 1 < block_count ? out_block + 1 : out_block;
    while (desc_next <= block || llr_next < llr_start[block] + (llr_count(block) + 1) / 2)
      @(posedge clk);
    decoder_reset(0.15, 4, 0.55);

    // reset during decoding
    block = out_block + 1 < block_count ? out_block + 1 : out_block;
    while (desc_next <= block || llr_next < llr_start[block + 1])
      @(posedge clk);
    wait_clk(60);
    decoder_reset(0.35, 9, 0.8);

    // reset within an output block
    while (out_block < block_count && !(out_beat >= 2 || (out_beat >= 1 && out_block + 1 == block_count)))
      @(posedge clk);
    decoder_reset(0.85, 3, 0.45);

    // reset after a descriptor
    while (!desc_taken && desc_next < block_count)
      @(posedge clk);
    #(0.1 * clk_period);
    rst_n = 1'b0;
    decoder_resets++;
    note_disturbance();
    log_reset();
    decoder_reset_rise(2, 0.65);

    // remaining blocks and counters
    wait_blocks_done();
    wait_clk(4);
    check_counters();

    // The runs must meet transfers that complete after rst_n has fallen.
    $display("%s: %0d edges with a transfer at edge 1 or 2 after rst_n fell", test_name, transfers_in_reset);
    checks++;
    if (transfers_in_reset == 0)
      fail("no transfer completed at edge 1 or 2 after rst_n fell");
  endtask

  // REGISTER RESET RUN
  task automatic run_reset_register();
    real fall_offsets [4] = '{0.7, 3.3, 6.1, 9.2};
    int in_flight_delays [13] = '{0, 1, 2, 3, 4, 6, 8, 11, 14, 18, 23, 30, 38};
    int pulse_delays [10] = '{-1, 1, -1, 1, -1, 2, 3, -1, 1, -1};      // reg_clk edges after the start, -1 for the acknowledge cycle
    real pulse_offsets [10] = '{0.4, 1.5, 3.2, 5.0, 7.7, 9.3, 0.9, 6.4, 2.6, 9.6};
    real pulse_widths [10] = '{20.5, 23.0, 21.1, 24.0, 20.8, 20.5, 28.6, 22.2, 20.3, 20.2};
    logic [31:0] data;
    logic [31:0] scratch;
    logic [31:0] value;
    logic [31:0] writes;
    logic done_before;
    string outcome_name;

    register_write(ADDRESS_DEC_SCRATCH, 32'hABCD_0123);
    writes = 1;
    scratch = 32'hABCD_0123;

    // idle resets
    foreach (fall_offsets[i]) begin
      value = 32'h5C5C_0000 | i;
      register_write(ADDRESS_SCRATCH, value);
      register_reset(fall_offsets[i], 2 + i % 2, 9.9 - fall_offsets[i]);
      @(posedge reg_clk);
      #(REG_DRIVE);
      if (i % 2 == 0) begin
        register_start(1'b0, ADDRESS_SCRATCH, '0);
        wait_access();
        expect_value(access_data, '0, "SCRATCH at the second edge after reg_rst_n");
      end else begin
        register_start(1'b1, ADDRESS_DEC_SCRATCH, value);
        wait_access();
        writes++;
        scratch = value;
        register_expect(ADDRESS_SCRATCH, '0, "SCRATCH after reg_rst_n");
      end
      register_expect(ADDRESS_ID, BLOCK_ID, "ID after reg_rst_n");
      register_expect(ADDRESS_DEC_SCRATCH, scratch, "DEC_SCRATCH after reg_rst_n");
      register_expect(ADDRESS_DEC_WRITES, writes, "DEC_WRITES after reg_rst_n");
    end

    // minimum pulses during accesses
    streams_on = 1'b1;
    foreach (pulse_offsets[i]) begin
      logic [15:0] address;
      logic performed_before;
      address = i % 3 == 0 ? ADDRESS_DEC_SCRATCH : i % 3 == 1 ? ADDRESS_SCRATCH : ADDRESS_ID;
      value = 32'hB1B1_0000 | i;
      hold_hd_low = i % 4 == 1;         // back-pressure on some pulses
      @(posedge reg_clk);
      #(REG_DRIVE);
      register_start(address != ADDRESS_ID, address, value);
      if (pulse_delays[i] < 0)
        wait (reg_ack);
      else
        repeat (pulse_delays[i]) @(posedge reg_clk);
      register_pulse(pulse_offsets[i], pulse_widths[i]);

      // A decoder-side write in its acknowledge cycle has been performed, so it must not be lost.
      performed_before = pulse_delays[i] < 0;
      hold_hd_low = 1'b0;

      // first access after release
      @(posedge reg_clk);
      #(REG_DRIVE);
      wait_access();
      register_start(1'b0, ADDRESS_DEC_WRITES, '0);
      wait_access();
      data = access_data;
      checks++;
      if (address == ADDRESS_DEC_SCRATCH) begin
        outcome_name = data == writes + 1 ? "performed" : data == writes ? "dropped" : "neither";
        $display("%s: write met by a pulse %0s: %s", test_name,
                 performed_before ? "in its acknowledge cycle" : $sformatf("%0d reg_clk cycles in", pulse_delays[i]), outcome_name);
        if (!(data == writes + 1 || (data == writes && !performed_before)))
          fail($sformatf("DEC_WRITES %0d after a write met by a pulse, was %0d", data, writes));
        if (data == writes + 1)
          scratch = value;
        writes = data;
      end else if (data != writes) begin
        fail($sformatf("DEC_WRITES %0d after a pulse met an access to %h, was %0d", data, address, writes));
      end
      register_expect(ADDRESS_SCRATCH, '0, "SCRATCH after a pulse");
      register_expect(ADDRESS_DEC_SCRATCH, scratch, "DEC_SCRATCH after a pulse");
    end

    // writes abandoned at each crossing stage
    foreach (in_flight_delays[i]) begin
      value = 32'hE000_0000 | i;
      @(posedge reg_clk);
      #(REG_DRIVE);
      register_start(1'b1, ADDRESS_DEC_SCRATCH, value);
      @(posedge reg_clk);
      wait_clk(in_flight_delays[i]);
      #(0.3 * clk_period);
      done_before = !access_busy;
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      register_resets++;
      note_disturbance();
      register_reset_rise(2 + i % 2, 3.7);
      wait_access();

      // first access after release
      @(posedge reg_clk);
      #(REG_DRIVE);
      register_start(1'b0, ADDRESS_DEC_WRITES, '0);
      wait_access();
      data = access_data;
      checks++;
      outcome_name = data == writes + 1 ? "performed" : data == writes ? "dropped" : "neither";
      $display("%s: write abandoned %0d clk cycles in: %s", test_name, in_flight_delays[i], outcome_name);
      if (!(data == writes + 1 || (data == writes && !done_before)))
        fail($sformatf("DEC_WRITES %0d after a write abandoned %0d clk cycles in, was %0d",
                       data, in_flight_delays[i], writes));
      if (data == writes + 1)
        scratch = value;
      writes = data;
      register_expect(ADDRESS_DEC_SCRATCH, scratch, "DEC_SCRATCH after an abandoned write");
      repeat (30) @(posedge reg_clk);
      register_expect(ADDRESS_DEC_WRITES, writes, "DEC_WRITES some time after an abandoned write");
    end

    // register-side write abandoned
    @(posedge reg_clk);
    #(REG_DRIVE);
    register_start(1'b1, ADDRESS_SCRATCH, 32'h7E57_7E57);
    register_reset_fall(1.1);
    register_reset_rise(2, 5.5);
    wait_access();
    register_expect(ADDRESS_SCRATCH, '0, "SCRATCH after an abandoned write");

    // decoder domain unaffected
    wait_blocks_done();
    wait_clk(4);
    checks++;
    if (blocks_done != block_count)
      fail($sformatf("%0d of %0d blocks ended without a decoder reset", blocks_done, block_count));
    check_counters();
    register_write(ADDRESS_DEC_SCRATCH, 32'h1111_2222);
    register_expect(ADDRESS_DEC_WRITES, writes + 1, "DEC_WRITES after a last write");
    register_expect(ADDRESS_DEC_SCRATCH, 32'h1111_2222, "DEC_SCRATCH after a last write");
  endtask

  // MAIN
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    desc_random = next_random(32'h9E37_79B9 ^ seed);
    llr_random = next_random(32'h85EB_CA6B ^ (seed << 3));
    hd_random = next_random(32'hC2B2_AE35 ^ (seed << 7));
    junk_random = next_random(32'h27D4_EB2F ^ (seed << 11));
    reg_clk_phase = 1.3 + (seed % 7) * 1.17;
    foreach (stall_done[i])
      stall_done[i] = 1'b0;
    foreach (finish_cycle[i])
      finish_cycle[i] = 0;

    // run settings
    if (test_name == "turbo_small") begin
      case_name = "turbo_small";
      desc_bubble_percent = 10;
      llr_bubble_percent = 10;
      hd_low_percent = 10;
    end else if (test_name == "turbo_6144") begin
      case_name = "turbo_6144";
    end else if (test_name == "ldpc_all") begin
      case_name = "ldpc_all";
      hd_low_percent = 5;
    end else if (test_name == "mixed") begin
      case_name = "mixed";
      desc_bubble_percent = 25;
      llr_bubble_percent = 25;
      hd_low_percent = 30;
      long_stalls = 1'b1;
    end else if (test_name == "malformed") begin
      case_name = "malformed";
      llr_bubble_percent = 5;
    end else if (test_name == "low_snr") begin
      case_name = "low_snr";
    end else if (test_name == "turbo_qpp") begin
      case_name = "turbo_qpp";
      llr_bubble_percent = 10;
      hd_low_percent = 20;
    end else if (test_name == "workload") begin
      case_name = "workload";
    end else if (test_name == "registers") begin
      case_name = "low_snr";
    end else if (test_name == "reset_decoder") begin
      case_name = "turbo_small";
      hd_low_percent = 30;
    end else if (test_name == "reset_register") begin
      case_name = "malformed";
      hd_low_percent = 10;
    end else begin
      fatal($sformatf("unknown run '%s'", test_name));
    end
    $display("%s: seed %0d, clk %0.4f ns, reg_clk %0.4f ns", test_name, seed, clk_period, REG_CLK_PERIOD);
    load_case(case_name);
    if (test_name == "malformed") begin
      require_status_bit(15, "descriptor-error");
      require_beat_count_blocks();
    end
    if (test_name == "turbo_small")
      require_turbo_512();
    if (test_name == "ldpc_all")
      require_ldpc_codes();
    if (test_name == "low_snr" || test_name == "registers")
      require_status_bit(14, "decode-failure");

    // initial resets
    start_clocks();
    #0.5;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    checks_enabled = 1'b1;
    #(1.9);
    reg_rst_n = 1'b1;
    decoder_reset_rise(7, 0.4);
    repeat (3) @(posedge reg_clk);
    progress_cycle = clk_cycle;

    if (test_name == "registers")
      run_registers();
    else if (test_name == "reset_decoder")
      run_reset_decoder();
    else if (test_name == "reset_register")
      run_reset_register();
    else
      play_case();
    if (test_name == "workload")
      report_figures();
    finish_run();
  end

endmodule
