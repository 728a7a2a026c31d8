// Unit bench of the SISO unit's turbo path against vectors from the reference model.
module cdec_siso_tb;

  import cdec_pkg::*;

  localparam int DEPTH = 4096;
  localparam int TIMEOUT = 1000;

  // DEVICE
  logic                      clk;
  logic                      rst;
  turbo_in_t                 turbo_in;
  turbo_out_t                turbo_out;
  cdec_ldpc_pkg::check_out_t check_out;

  cdec_siso dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .unit_enable (1'b1),
    .ldpc_mode   (1'b0),
    .turbo_in    (turbo_in),
    .turbo_out   (turbo_out),
    .check_in    ('0),
    .check_out   (check_out)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // VECTORS
  logic [243:0] stimulus [DEPTH];
  logic [23:0]  extrinsic [DEPTH];
  logic [71:0]  boundary_beta [DEPTH];
  logic [63:0]  boundary_alpha [DEPTH];
  logic [31:0]  counts [4];
  string        folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "tests/unit/cdec_siso_vectors";
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/stimulus.hex"}, stimulus, 0, counts[0] - 1);
    $readmemh({folder, "/extrinsic.hex"}, extrinsic, 0, counts[1] - 1);
    $readmemh({folder, "/boundary_beta.hex"}, boundary_beta, 0, counts[2] - 1);
    $readmemh({folder, "/boundary_alpha.hex"}, boundary_alpha, 0, counts[3] - 1);
  end

  // STEP STREAM
  // Inputs change on the falling edge. A run waits for busy to fall, as the
  // turbo controller does between half-iterations.
  int last_step_cycle;
  int first_window_latency;
  bit stream_done;

  initial begin
    logic [243:0] word;
    rst = 1'b1;
    turbo_in = '0;
    stream_done = 1'b0;
    last_step_cycle = -1;
    first_window_latency = -1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    for (int i = 0; i < counts[0]; i++) begin
      word = stimulus[i];
      turbo_in = '0;
      if (word[232]) begin
        while (turbo_out.busy) begin
          @(negedge clk);
        end
      end
      repeat (int'(word[240:233])) @(negedge clk);
      turbo_in.step_valid = 1'b1;
      turbo_in.interleaved = word[231];
      turbo_in.last_half = word[230];
      turbo_in.step_first = word[229];
      turbo_in.step_last = word[228];
      turbo_in.subblock_first = word[227];
      turbo_in.subblock_last = word[226];
      turbo_in.systematic = word[225:214];
      turbo_in.apriori = word[213:204];
      turbo_in.parity = word[203:192];
      turbo_in.alpha_init = word[191:96];
      turbo_in.beta_init = word[95:0];
      if (word[228] && last_step_cycle < 0) begin
        last_step_cycle = cycle;
      end
      @(negedge clk);
    end
    turbo_in = '0;
    stream_done = 1'b1;
  end

  // RESULT CHECKS
  int extrinsic_count;
  int beta_count;
  int alpha_count;
  int errors;
  int checks;

  initial begin
    checks = 0;
    extrinsic_count = 0;
    beta_count = 0;
    alpha_count = 0;
    errors = 0;
  end

  always @(negedge clk) begin
    if (!rst && turbo_out.ext_valid) begin
      if (first_window_latency < 0) begin
        first_window_latency = cycle - last_step_cycle;
      end
      if ({turbo_out.ext_step, turbo_out.ext_changed, turbo_out.ext_data} !== extrinsic[extrinsic_count][21:0]) begin
        $display("ERROR extrinsic %0d: step %0d changed %b data %h %h, expected %h", extrinsic_count,
                 turbo_out.ext_step, turbo_out.ext_changed, turbo_out.ext_data[1], turbo_out.ext_data[0],
                 extrinsic[extrinsic_count]);
        errors++;
      end
      extrinsic_count++;
      checks++;
    end
    if (!rst && turbo_out.boundary_beta_valid) begin
      if ({2'b0, turbo_out.boundary_window, turbo_out.boundary_beta} !== boundary_beta[beta_count]) begin
        $display("ERROR boundary beta %0d: window %0d %h, expected %h", beta_count, turbo_out.boundary_window,
                 turbo_out.boundary_beta, boundary_beta[beta_count]);
        errors++;
      end
      beta_count++;
      checks++;
    end
    if (!rst && turbo_out.boundary_alpha_valid) begin
      if (turbo_out.boundary_alpha !== boundary_alpha[alpha_count]) begin
        $display("ERROR boundary alpha %0d: %h, expected %h", alpha_count, turbo_out.boundary_alpha,
                 boundary_alpha[alpha_count]);
        errors++;
      end
      alpha_count++;
      checks++;
    end
  end

  // END OF TEST
  initial begin
    int idle;
    wait (stream_done);
    idle = 0;
    while (idle < 20 && cycle < counts[0] * 4 + TIMEOUT * 4) begin
      @(negedge clk);
      idle = turbo_out.busy ? 0 : idle + 1;
    end
    if (turbo_out.busy) begin
      $display("ERROR busy still high");
      errors++;
      checks++;
    end
    if (extrinsic_count != counts[1] || beta_count != counts[2] || alpha_count != counts[3]) begin
      $display("ERROR counts: extrinsic %0d of %0d, boundary beta %0d of %0d, boundary alpha %0d of %0d",
               extrinsic_count, counts[1], beta_count, counts[2], alpha_count, counts[3]);
      errors++;
      checks++;
    end
    $display("latency from a window's last step to its first extrinsic output: %0d cycles", first_window_latency);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "cdec_siso_tb failed");
    end
    $finish;
  end

endmodule
