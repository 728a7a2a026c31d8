// Turbo control with its SISO units and memories, checked after every half-iteration against the model.
module cdec_turbo_ctrl_tb #(
  parameter int UNITS = 4
);

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // DESIGN
  logic                             start;
  logic [12:0]                      block_size;
  logic [8:0]                       f1;
  logic [9:0]                       f2;
  logic [3:0]                       iterations;
  logic [11:0][5:0]                 tail;
  logic                             done;
  logic                             failure;
  cdec_pkg::ch_request_t [1:0]      ch_request;
  logic [1:0][255:0]                ch_read_data;
  cdec_pkg::bank_request_t [7:0]    bank_request;
  logic [7:0][63:0]                 bank_read_data;
  cdec_pkg::turbo_in_t [UNITS-1:0]  unit_in;
  cdec_pkg::turbo_out_t [UNITS-1:0] unit_out;

  cdec_turbo_ctrl #(
    .UNITS (UNITS)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .start          (start),
    .block_size     (block_size),
    .f1             (f1),
    .f2             (f2),
    .iterations     (iterations),
    .tail           (tail),
    .done           (done),
    .failure        (failure),
    .ch_request     (ch_request),
    .ch_read_data   (ch_read_data),
    .bank_request   (bank_request),
    .bank_read_data (bank_read_data),
    .unit_in        (unit_in),
    .unit_out       (unit_out)
  );

  cdec_sram_256x256 u_ch0 (
    .clk       (clk),
    .request   (ch_request[0]),
    .read_data (ch_read_data[0])
  );

  cdec_sram_256x256 u_ch1 (
    .clk       (clk),
    .request   (ch_request[1]),
    .read_data (ch_read_data[1])
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    cdec_rf_64x64 u_bank (
      .clk       (clk),
      .request   (bank_request[b]),
      .read_data (bank_read_data[b])
    );
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    cdec_siso u_siso (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (1'b0),
      .unit_enable (1'b1),
      .ldpc_mode   (1'b0),
      .turbo_in    (unit_in[u]),
      .turbo_out   (unit_out[u]),
      .check_in    ('0),
      .check_out   ()
    );
  end

  // CASE DATA
  // Header K, f1, f2, iterations, halves, failure; then the LLRs and the
  // bank values after each half-iteration.
  localparam int HEADER = 6;

  logic [15:0] entry [200000];
  logic [15:0] case_count [1];
  int          k;
  int          errors = 0;

  function automatic int llr_index(input int n);
    return HEADER + n;
  endfunction

  function automatic int value_index(input int half, input int p);
    return HEADER + 3 * k + 12 + half * k + p;
  endfunction

  // Sub-block bits 14g to 14g + 13 of unit u, as x, z, z' groups of 18 bits
  function automatic logic [255:0] channel_word(input int u, input int g);
    logic [255:0] word;
    logic [15:0]  llr;
    int           length;
    length = k / UNITS;
    word = '0;
    for (int n = 0; n < 14; n++) begin
      if (14 * g + n < length) begin
        for (int f = 0; f < 3; f++) begin
          llr = entry[llr_index(3 * (u * length + 14 * g + n) + f)];
          word[18 * n + 6 * f +: 6] = llr[5:0];
        end
      end
    end
    return word;
  endfunction

  function automatic logic [63:0] bank_word(input int bank, input int address);
    case (bank)
      0: return g_bank[0].u_bank.u_mem.mem[address];
      1: return g_bank[1].u_bank.u_mem.mem[address];
      2: return g_bank[2].u_bank.u_mem.mem[address];
      3: return g_bank[3].u_bank.u_mem.mem[address];
      4: return g_bank[4].u_bank.u_mem.mem[address];
      5: return g_bank[5].u_bank.u_mem.mem[address];
      6: return g_bank[6].u_bank.u_mem.mem[address];
      default: return g_bank[7].u_bank.u_mem.mem[address];
    endcase
  endfunction

  // Bank value of natural position p
  function automatic logic [4:0] bank_value(input int p);
    int quarter;
    int pair;
    logic [63:0] word;
    quarter = k / 4;
    pair = (p % quarter) / 2;
    word = bank_word(2 * (p / quarter) + p % 2, pair / 12);
    return word[5 * (pair % 12) +: 5];
  endfunction

  task automatic check_half(input int half);
    int wrong;
    logic [15:0] expected;
    wrong = 0;
    for (int p = 0; p < k; p++) begin
      expected = entry[value_index(half, p)];
      if (bank_value(p) !== expected[4:0]) begin
        wrong++;
        if (wrong < 4) begin
          $display("ERROR K %0d half %0d position %0d: bank value %0d, model %0d", k, half, p, bank_value(p), expected[4:0]);
        end
      end
    end
    errors += wrong;
  endtask

  // ONE BLOCK
  task automatic run_case(input string path);
    int cycles;
    int half;
    int halves;
    int half_start;
    int longest_half;
    logic [15:0] llr;

    $readmemh(path, entry);
    k = int'(entry[0]);
    f1 = 9'(entry[1]);
    f2 = 10'(entry[2]);
    iterations = 4'(entry[3]);
    halves = int'(entry[4]);
    block_size = 13'(k);
    for (int n = 0; n < 12; n++) begin
      llr = entry[llr_index(3 * k + n)];
      tail[n] = llr[5:0];
    end
    for (int u = 0; u < UNITS; u++) begin
      for (int g = 0; 14 * g < k / UNITS; g++) begin
        if (2 * u < UNITS) begin
          u_ch0.u_mem.mem[(u % (UNITS / 2)) * 110 + g] = channel_word(u, g);
        end else begin
          u_ch1.u_mem.mem[(u % (UNITS / 2)) * 110 + g] = channel_word(u, g);
        end
      end
    end

    // Each new half-iteration's first step shows that the previous one has
    // written all its values.
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    half = 0;
    half_start = 0;
    longest_half = 0;
    while (!done && cycles < 30000) begin
      @(negedge clk);
      cycles++;
      if (unit_in[0].step_valid && unit_in[0].subblock_first && cycles > 20) begin
        check_half(half);
        longest_half = (cycles - half_start > longest_half) ? cycles - half_start : longest_half;
        half_start = cycles;
        half++;
      end
    end
    repeat (2) @(negedge clk);
    check_half(half);
    half++;
    if (half != halves) begin
      $display("ERROR K %0d: %0d half-iterations, model %0d", k, half, halves);
      errors++;
    end
    if (failure !== entry[5][0]) begin
      $display("ERROR K %0d: failure %b, model %b", k, failure, entry[5][0]);
      errors++;
    end
    $display("K %0d, %0d iterations: %0d cycles from start to done, %0d for the longest half-iteration", k, iterations,
             cycles, longest_half);

    // Throughput of six iterations at K = 6144
    if (k == 6144 && iterations == 6 && cycles > ((UNITS == 4) ? 10000 : 19600)) begin
      $display("ERROR K 6144: %0d cycles for six iterations", cycles);
      errors++;
    end
  endtask

  // RUNS
  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/turbo/cdec_turbo_ctrl_vectors";
    end
    folder = $sformatf("%s/units%0d", folder, UNITS);
    $readmemh({folder, "/cases.hex"}, case_count);
    start = 1'b0;
    block_size = 13'd40;
    f1 = 9'd3;
    f2 = 10'd10;
    iterations = 4'd1;
    tail = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    for (int n = 0; n < int'(case_count[0]); n++) begin
      run_case($sformatf("%s/case%0d.hex", folder, n));
    end

    if (errors == 0 && case_count[0] > 0) begin
      $display("PASS cdec_turbo_ctrl, %0d units, %0d blocks", UNITS, case_count[0]);
    end else begin
      $fatal(1, "FAIL cdec_turbo_ctrl, %0d units: %0d errors", UNITS, errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "FAIL cdec_turbo_ctrl: watchdog");
    $finish;
  end

endmodule
