// SISO unit: turbo max-log-MAP over sliding windows, and the unit's LDPC check lanes.
module cdec_siso (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       unit_enable,
  input  logic                       ldpc_mode,
  input  cdec_pkg::turbo_in_t        turbo_in,
  output cdec_pkg::turbo_out_t       turbo_out,
  input  cdec_ldpc_pkg::check_in_t   check_in,
  output cdec_ldpc_pkg::check_out_t  check_out
);

  // Stored metric, relative to state 0 and saturated to 8 bits
  function automatic logic [7:0] stored(input logic [11:0] metric, input logic [11:0] reference);
    logic [11:0] difference;
    difference = metric - reference;
    if ($signed(difference) > 12'sd127) begin
      return 8'sd127;
    end
    if ($signed(difference) < -12'sd127) begin
      return -8'sd127;
    end
    return difference[7:0];
  endfunction

  // UNIT CLOCK
  logic unit_clk;

  cdec_clock_gate u_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // CHECK LANES
  cdec_check_lanes u_check (
    .clk       (unit_clk),
    .rst       (rst),
    .check_in  (check_in),
    .check_out (check_out)
  );

  // STEP INPUT
  // Windows alternate between the two halves of the stack and between the two
  // directions of the window buffer, starting with the lower half upwards.
  logic       arrive;
  logic       window_start;
  logic       subblock_start;
  logic       window_close;
  logic [4:0] step_count;
  logic [4:0] step_now;
  logic       window_odd;
  logic       odd_now;
  logic [4:0] buffer_address;

  assign arrive = turbo_in.step_valid & ~ldpc_mode;
  assign window_start = arrive & turbo_in.step_first;
  assign subblock_start = window_start & turbo_in.subblock_first;
  assign window_close = arrive & turbo_in.step_last;
  assign step_now = turbo_in.step_first ? 5'd0 : step_count;
  assign odd_now = subblock_start ? 1'b0 : window_odd ^ window_start;
  assign buffer_address = odd_now ? ~step_now : step_now;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      step_count <= '0;
      window_odd <= 1'b0;
    end else if (arrive) begin
      step_count <= step_now + 5'd1;
      window_odd <= odd_now;
    end
  end

  // HALF-ITERATION MODE
  logic interleaved;
  logic last_half;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      interleaved <= 1'b0;
      last_half <= 1'b0;
    end else if (arrive) begin
      interleaved <= turbo_in.interleaved;
      last_half <= turbo_in.last_half;
    end
  end

  // WINDOW BUFFER
  logic [4:0]  read_address;
  logic [33:0] read_word;

  cdec_window_buffer #(
    .WIDTH (34)
  ) u_buffer (
    .clk           (unit_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .write_enable  (arrive),
    .write_address (buffer_address),
    .write_data    ({turbo_in.systematic, turbo_in.apriori, turbo_in.parity}),
    .read_address  (read_address),
    .read_data     (read_word)
  );

  // FORWARD BRANCH METRICS
  logic [15:0][8:0] forward_gamma;
  logic [1:0]       forward_valid;
  logic [1:0][4:0]  forward_step;
  logic [1:0]       forward_odd;
  logic [1:0]       forward_end;        // last step of the sub-block

  cdec_branch_metrics u_forward_metrics (
    .clk            (unit_clk),
    .systematic     (turbo_in.systematic),
    .apriori        (turbo_in.apriori),
    .parity         (turbo_in.parity),
    .gamma          (forward_gamma),
    .lu             (),
    .parity_term    (),
    .systematic_out ()
  );

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      forward_valid <= '0;
    end else begin
      forward_valid <= {forward_valid[0], arrive};
    end
  end

  always_ff @(posedge unit_clk) begin
    forward_step <= {forward_step[0], step_now};
    forward_odd <= {forward_odd[0], odd_now};
    forward_end <= {forward_end[0], window_close & turbo_in.subblock_last};
  end

  // FORWARD RECURSION
  // The first step's metrics load when it arrives, since the previous
  // half-iteration has drained by then and the recursion is idle.
  logic [7:0][11:0] alpha;
  logic [7:0][7:0]  alpha_stored;

  cdec_acs_lanes #(
    .BACKWARD (1'b0)
  ) u_forward (
    .clk         (unit_clk),
    .step        (forward_valid[1]),
    .load        (subblock_start),
    .init        (turbo_in.alpha_init),
    .gamma       (forward_gamma),
    .metric      (alpha),
    .next_metric ()
  );

  for (genvar s = 0; s < 8; s++) begin : g_alpha_stored
    assign alpha_stored[s] = stored(alpha[s], alpha[0]);
  end

  // FORWARD BOUNDARY
  logic            alpha_end;
  logic            boundary_alpha_valid;
  logic [7:0][7:0] boundary_alpha;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      alpha_end <= 1'b0;
      boundary_alpha_valid <= 1'b0;
    end else begin
      alpha_end <= forward_valid[1] & forward_end[1];
      boundary_alpha_valid <= alpha_end;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (alpha_end) begin
      boundary_alpha <= alpha_stored;
    end
  end

  // BACKWARD JOBS
  // The backward pass of a window reads each buffer entry in the cycle that the
  // next window overwrites it, so it starts as soon as the window's last step
  // is written. Only a short last window can find the reader busy; it waits
  // as the pending job, with its initial metrics in beta_pending.
  logic             reader_active;
  logic             reader_first;
  logic [4:0]       reader_step;
  logic             reader_odd;
  logic             reader_free;
  logic             reader_take;
  logic             pending;
  logic [4:0]       pending_step;
  logic             pending_odd;
  logic             pending_take;
  logic [7:0][11:0] beta_pending;
  logic [7:0][11:0] beta_start;

  assign reader_free = ~reader_active | (reader_step == 5'd0);
  assign reader_take = reader_free & (pending | window_close);
  assign pending_take = window_close & (pending | ~reader_free);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      reader_active <= 1'b0;
      reader_first <= 1'b0;
      pending <= 1'b0;
    end else begin
      reader_active <= reader_take | ~reader_free;
      reader_first <= reader_take;
      pending <= (pending & ~reader_free) | pending_take;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reader_take) begin
      reader_step <= pending ? pending_step : step_now;
      reader_odd <= pending ? pending_odd : odd_now;
      beta_start <= pending ? beta_pending : turbo_in.beta_init;
    end else if (!reader_free) begin
      reader_step <= reader_step - 5'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (pending_take) begin
      pending_step <= step_now;
      pending_odd <= odd_now;
      beta_pending <= turbo_in.beta_init;
    end
  end

  assign read_address = reader_odd ? ~reader_step : reader_step;

  assert property (@(posedge unit_clk) rst || !(pending_take && pending && !reader_free))
    else $error("a window closed while an earlier short window still waits for its backward pass");

  // BACKWARD READ PIPELINE
  // Index 0 is the cycle after the buffer read. The two extra registers on the
  // buffer data let the stack return the last forward metrics of a window in
  // time for its first extrinsic step.
  logic [4:0]       read_valid;
  logic [4:0][4:0]  read_step;
  logic [1:0]       read_odd;
  logic [3:0]       read_first;
  logic [4:0]       read_last;
  logic [1:0][33:0] read_delayed;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[3:0], reader_active};
    end
  end

  always_ff @(posedge unit_clk) begin
    read_step <= {read_step[3:0], reader_step};
    read_odd <= {read_odd[0], reader_odd};
    read_first <= {read_first[2:0], reader_first};
    read_last <= {read_last[3:0], reader_step == 5'd0};
    read_delayed <= {read_delayed[0], read_word};
  end

  // WINDOW STACK
  cdec_pkg::bank_request_t stack_request;
  logic [63:0]             stack_word;

  assign stack_request.read_enable = read_valid[1];
  assign stack_request.read_address = {read_odd[1], read_step[1]};
  assign stack_request.write_enable = forward_valid[1];
  assign stack_request.write_address = {forward_odd[1], forward_step[1]};
  assign stack_request.write_data = alpha_stored;
  assign stack_request.write_mask = '1;

  cdec_rf_64x64 u_stack (
    .clk       (unit_clk),
    .request   (stack_request),
    .read_data (stack_word)
  );

  // BACKWARD BRANCH METRICS
  logic [15:0][8:0] backward_gamma;
  logic [1:0][6:0]  backward_lu;
  logic [3:0][7:0]  backward_parity;
  logic [1:0][5:0]  backward_systematic;

  cdec_branch_metrics u_backward_metrics (
    .clk            (unit_clk),
    .systematic     (read_delayed[1][33:22]),
    .apriori        (read_delayed[1][21:12]),
    .parity         (read_delayed[1][11:0]),
    .gamma          (backward_gamma),
    .lu             (backward_lu),
    .parity_term    (backward_parity),
    .systematic_out (backward_systematic)
  );

  // BACKWARD RECURSION
  logic [7:0][11:0] beta;
  logic [7:0][11:0] beta_next;

  cdec_acs_lanes #(
    .BACKWARD (1'b1)
  ) u_backward (
    .clk         (unit_clk),
    .step        (read_valid[4]),
    .load        (read_valid[3] & read_first[3]),
    .init        (beta_start),
    .gamma       (backward_gamma),
    .metric      (beta),
    .next_metric (beta_next)
  );

  // BACKWARD BOUNDARY
  // The metric of a window's first step is taken from the lanes' output,
  // because the register may already load the next window's initial metrics.
  logic                 beta_end;
  logic [7:0][11:0]     beta_first;
  logic                 boundary_beta_valid;
  logic [5:0]           boundary_window;
  logic [5:0]           beta_window;
  logic [7:0][7:0]      boundary_beta;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      beta_end <= 1'b0;
      boundary_beta_valid <= 1'b0;
    end else begin
      beta_end <= read_valid[4] & read_last[4];
      boundary_beta_valid <= beta_end;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (read_valid[4] & read_last[4]) begin
      beta_first <= beta_next;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (beta_end) begin
      for (int s = 0; s < 8; s++) begin
        boundary_beta[s] <= stored(beta_first[s], beta_first[0]);
      end
      boundary_window <= beta_window;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst || subblock_start) begin
      beta_window <= '0;
    end else if (beta_end) begin
      beta_window <= beta_window + 6'd1;
    end
  end

  // EXTRINSIC
  logic            ext_valid;
  logic [4:0]      ext_step;
  logic            ext_window_end;
  logic [1:0][4:0] ext_data;
  logic            ext_changed;
  logic            extrinsic_active;
  logic [5:0]      ext_window;

  cdec_extrinsic u_extrinsic (
    .clk            (unit_clk),
    .rst            (rst),
    .valid          (read_valid[4]),
    .step           (read_step[4]),
    .window_end     (read_last[4]),
    .alpha          (stack_word),
    .beta           (beta),
    .parity_term    (backward_parity),
    .lu             (backward_lu),
    .systematic     (backward_systematic),
    .interleaved    (interleaved),
    .last_half      (last_half),
    .ext_valid      (ext_valid),
    .ext_step       (ext_step),
    .ext_window_end (ext_window_end),
    .ext_data       (ext_data),
    .ext_changed    (ext_changed),
    .active         (extrinsic_active)
  );

  always_ff @(posedge unit_clk) begin
    if (rst || subblock_start) begin
      ext_window <= '0;
    end else if (ext_valid & ext_window_end) begin
      ext_window <= ext_window + 6'd1;
    end
  end

  assert property (@(posedge unit_clk) rst || !(subblock_start && turbo_out.busy))
    else $error("a sub-block started before the previous half-iteration drained");

  // RESULTS
  assign turbo_out.ext_valid = ext_valid;
  assign turbo_out.ext_step = {ext_window, ext_step};
  assign turbo_out.ext_data = ext_data;
  assign turbo_out.ext_changed = ext_changed;
  assign turbo_out.boundary_beta_valid = boundary_beta_valid;
  assign turbo_out.boundary_window = boundary_window;
  assign turbo_out.boundary_beta = boundary_beta;
  assign turbo_out.boundary_alpha_valid = boundary_alpha_valid;
  assign turbo_out.boundary_alpha = boundary_alpha;
  assign turbo_out.busy = |forward_valid | alpha_end | boundary_alpha_valid | reader_active | pending
                          | |read_valid | beta_end | boundary_beta_valid | extrinsic_active;

endmodule
