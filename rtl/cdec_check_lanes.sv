// The eight check lanes of one unit and their shared control.
module cdec_check_lanes
  import cdec_ldpc_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  check_in_t  check_in,
  output check_out_t check_out
);

  // EDGE DECODE
  logic [MAX_DEGREE-1:0] fill_insert;
  logic [MAX_DEGREE-1:0] fill_range;

  always_comb begin
    for (int i = 0; i < MAX_DEGREE; i++) begin
      fill_insert[i] = LAST_EDGES[i] && check_in.fill_valid && (check_in.pass_last_edge == EDGE_W'(i));
      fill_range[i] = (EDGE_W'(i) <= check_in.fill_edge);
    end
  end

  // SECOND FILL STAGE
  logic                  update_valid;
  logic                  update_first;
  logic                  update_last;
  logic [EDGE_W-1:0]     update_edge;
  logic [MAX_DEGREE-1:0] update_insert;
  logic [MAX_DEGREE-1:0] update_range;
  logic                  result_valid;

  always_ff @(posedge clk) begin
    update_first <= check_in.fill_first;
    update_last <= check_in.fill_last;
    update_edge <= check_in.fill_edge;
    update_range <= fill_range;
    if (rst) begin
      update_valid <= 1'b0;
      update_insert <= '0;
      result_valid <= 1'b0;
    end else begin
      update_valid <= check_in.fill_valid;
      update_insert <= fill_insert;
      result_valid <= check_in.drain_valid;
    end
  end

  // LANES
  logic [LANES-1:0][APP_W-1:0] app_in;
  logic [LANES-1:0]            message_load;
  message_t [LANES-1:0]        message_in;
  logic [LANES-1:0][APP_W-1:0] app_out;
  logic [LANES-1:0]            changed;
  message_t [LANES-1:0]        message_out;

  assign app_in = check_in.app;
  assign message_load = check_in.message_load;
  assign message_in = check_in.message_in;
  assign check_out.app = app_out;
  assign check_out.changed = changed;
  assign check_out.message = message_out;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    cdec_check_lane u_lane (
      .clk             (clk),
      .rst             (rst),
      .fill_first      (check_in.fill_first),
      .fill_edge       (check_in.fill_edge),
      .first_iteration (check_in.first_iteration),
      .app_in          (app_in[l]),
      .message_load    (message_load[l]),
      .message_in      (message_in[l]),
      .update_valid    (update_valid),
      .update_first    (update_first),
      .update_last     (update_last),
      .update_edge     (update_edge),
      .update_insert   (update_insert),
      .update_range    (update_range),
      .drain_edge      (check_in.drain_edge),
      .result_valid    (result_valid),
      .app_out         (app_out[l]),
      .changed         (changed[l]),
      .message_out     (message_out[l])
    );
  end

endmodule
