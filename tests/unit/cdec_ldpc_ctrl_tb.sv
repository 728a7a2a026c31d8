// LDPC controller, shift network and check lanes against the reference model's final APP values.
module cdec_ldpc_ctrl_tb #(
  parameter int UNITS = 4
);

  import cdec_pkg::*;
  import cdec_ldpc_pkg::check_in_t;
  import cdec_ldpc_pkg::check_out_t;

  localparam int MAX_CASES = 64;
  localparam int MAX_N = 1944;
  localparam int TIMEOUT = 40000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // DESIGN
  logic                   start = 1'b0;
  logic [1:0]             code_size = '0;
  logic [1:0]             code_rate = '0;
  logic [3:0]             iterations = '0;
  logic                   done;
  logic                   failure;
  ch_request_t [1:0]      ch_request;
  logic [1:0][255:0]      ch_read_data;
  bank_request_t [7:0]    ctrl_bank_request;
  bank_request_t          bench_bank_request [8];
  bank_request_t [7:0]    bank_request;
  logic [7:0][63:0]       bank_read_data;
  check_in_t [UNITS-1:0]  check_in;
  check_out_t [UNITS-1:0] check_out;
  logic                   bench_owns_banks = 1'b1;

  cdec_ldpc_ctrl #(.UNITS(UNITS)) u_ldpc_ctrl (
    .clk            (clk),
    .rst            (rst),
    .start          (start),
    .code_size      (code_size),
    .code_rate      (code_rate),
    .iterations     (iterations),
    .done           (done),
    .failure        (failure),
    .ch_request     (ch_request),
    .ch_read_data   (ch_read_data),
    .bank_request   (ctrl_bank_request),
    .bank_read_data (bank_read_data),
    .check_in       (check_in),
    .check_out      (check_out)
  );

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    cdec_check_lanes u_check (
      .clk       (clk),
      .rst       (rst),
      .check_in  (check_in[u]),
      .check_out (check_out[u])
    );
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign bank_request[b] = bench_owns_banks ? bench_bank_request[b] : ctrl_bank_request[b];

    cdec_rf_64x64 u_bank (
      .clk       (clk),
      .request   (bank_request[b]),
      .read_data (bank_read_data[b])
    );
  end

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

  // VECTORS
  logic [7:0]  counts [1];
  logic [11:0] cases [MAX_CASES];
  logic [6:0]  llr [MAX_CASES * MAX_N];
  logic [6:0]  app [MAX_CASES * MAX_N];
  string       folder;

  // IDLE REQUESTS
  // The controller is idle from the cycle after done until the next start.
  logic decoding = 1'b0;

  always @(posedge clk) begin
    if (rst || done) begin
      decoding <= 1'b0;
    end else if (start) begin
      decoding <= 1'b1;
    end
    if (!rst) begin
      if ((^{done, failure}) === 1'bx) begin
        $error("done or failure unknown");
      end
      for (int b = 0; b < 8; b++) begin
        if ((^{ctrl_bank_request[b].read_enable, ctrl_bank_request[b].write_enable}) === 1'bx) begin
          $error("bank %0d request enable unknown", b);
        end
      end
      for (int m = 0; m < 2; m++) begin
        if ((^{ch_request[m].enable, ch_request[m].write_enable}) === 1'bx) begin
          $error("CH%0d request enable unknown", m);
        end
      end
    end
    if (!rst && !decoding && !start) begin
      for (int b = 0; b < 8; b++) begin
        if (ctrl_bank_request[b].read_enable !== 1'b0 || ctrl_bank_request[b].write_enable !== 1'b0) begin
          $error("bank %0d request while the controller is idle", b);
        end
      end
      for (int m = 0; m < 2; m++) begin
        if (ch_request[m].enable !== 1'b0) begin
          $error("CH%0d request while the controller is idle", m);
        end
      end
    end
  end

  // CASES
  int errors = 0;
  int cycles;

  function automatic int size_of(input logic [1:0] field);
    return (field == 2'd0) ? 648 : (field == 2'd1) ? 1296 : 1944;
  endfunction

  task automatic clear_requests();
    for (int b = 0; b < 8; b++) begin
      bench_bank_request[b] = '0;
    end
  endtask

  task automatic load_banks(input int number, input int n);
    bank_request_t request;
    int z;
    z = n / 24;
    for (int c = 0; c < 24; c++) begin
      for (int g = 0; g < z / 9; g++) begin
        int bank;
        logic [63:0] word;
        bank = (g < 8) ? g : 4;
        word = {$urandom, $urandom};
        for (int i = 0; i < 9; i++) begin
          word[7 * i +: 7] = llr[number * MAX_N + c * z + 9 * g + i];
        end
        @(negedge clk);
        request = '0;
        request.write_enable = 1'b1;
        request.write_address = 6'(2 * c + g / 8);
        request.write_data = word;
        request.write_mask = '1;
        clear_requests();
        bench_bank_request[bank] = request;
      end
    end
    @(negedge clk);
    clear_requests();
  endtask

  task automatic check_banks(input int number, input int n);
    bank_request_t request;
    logic [63:0] word;
    int z;
    int mismatches;
    z = n / 24;
    mismatches = 0;
    for (int c = 0; c < 24; c++) begin
      for (int g = 0; g < z / 9; g++) begin
        int bank;
        bank = (g < 8) ? g : 4;
        @(negedge clk);
        request = '0;
        request.read_enable = 1'b1;
        request.read_address = 6'(2 * c + g / 8);
        clear_requests();
        bench_bank_request[bank] = request;
        @(negedge clk);
        clear_requests();
        repeat (2) @(negedge clk);
        word = bank_read_data[bank];
        for (int i = 0; i < 9; i++) begin
          logic [6:0] expected;
          logic [6:0] actual;
          expected = app[number * MAX_N + c * z + 9 * g + i];
          actual = word[7 * i +: 7];
          if (actual !== expected) begin
            if (mismatches < 8) begin
              $display("  bit %0d: APP %0d, expected %0d", c * z + 9 * g + i, $signed(actual), $signed(expected));
            end
            mismatches++;
          end
        end
      end
    end
    if (mismatches != 0) begin
      $error("case %0d: %0d APP values differ", number, mismatches);
      errors++;
    end
  endtask

  task automatic scramble_messages();
    for (int a = 0; a < 256; a++) begin
      u_ch0.u_mem.mem[a] = {8{$urandom}};
      u_ch1.u_mem.mem[a] = {8{$urandom}};
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER");
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/cases.hex"}, cases, 0, counts[0] - 1);
    $readmemh({folder, "/llr.hex"}, llr, 0, counts[0] * MAX_N - 1);
    $readmemh({folder, "/app.hex"}, app, 0, counts[0] * MAX_N - 1);
    clear_requests();

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // Reset in the middle of a decode; the cases below must not notice it
    load_banks(0, size_of(cases[0][10:9]));
    @(negedge clk);
    bench_owns_banks = 1'b0;
    code_size = cases[0][10:9];
    code_rate = cases[0][8:7];
    iterations = cases[0][4:1];
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (700) @(negedge clk);
    rst = 1'b1;

    // The first case loads while the controller is in reset and starts in
    // the first cycle after it

    for (int number = 0; number < counts[0]; number++) begin
      int n;
      logic expected_failure;
      n = size_of(cases[number][10:9]);
      expected_failure = cases[number][0];

      // Load the channel LLRs as APP values
      bench_owns_banks = 1'b1;
      load_banks(number, n);
      scramble_messages();

      // Decode
      @(negedge clk);
      rst = 1'b0;
      bench_owns_banks = 1'b0;
      code_size = cases[number][10:9];
      code_rate = cases[number][8:7];
      iterations = cases[number][4:1];
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      while (!done && cycles < TIMEOUT) begin
        @(negedge clk);
        cycles++;
      end
      if (!done) begin
        $fatal(1, "case %0d: no done after %0d cycles", number, cycles);
      end
      $display("case %0d: N = %0d, code %0d, %0d iterations, %0d cycles from start to done, failure %0d",
               number, n, cases[number][8:7], iterations, cycles, failure);
      if (failure !== expected_failure) begin
        $error("case %0d: failure %0d, expected %0d", number, failure, expected_failure);
        errors++;
      end

      // Compare
      @(negedge clk);
      bench_owns_banks = 1'b1;
      check_banks(number, n);
    end

    if (errors == 0) begin
      $display("PASS: %0d codewords", counts[0]);
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
