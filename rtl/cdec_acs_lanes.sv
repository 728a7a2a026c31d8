// Eight radix-4 add-compare-select lanes, one trellis step a cycle.
module cdec_acs_lanes #(
  parameter bit BACKWARD = 1'b0
) (
  input  logic                 clk,
  input  logic                 step,            // gamma holds a step
  input  logic                 load,            // takes priority over step
  input  logic [7:0][11:0]     init,
  input  logic [15:0][8:0]     gamma,
  output logic [7:0][11:0]     metric,
  output logic [7:0][11:0]     next_metric
);

  import cdec_trellis_pkg::*;

  // LANES
  // Forward lane t takes the four branches into state t, backward lane s the
  // four branches out of state s.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [3:0][11:0] candidate;

    for (genvar k = 0; k < 4; k++) begin : g_branch
      localparam int unsigned BRANCH = branch_into(lane, k);
      localparam int unsigned SOURCE = BACKWARD ? pair_next(lane, k) : BRANCH / 4;
      localparam int unsigned INDEX = BACKWARD ? branch_index(lane, k) : branch_index(BRANCH / 4, BRANCH % 4);

      assign candidate[k] = metric[SOURCE] + 12'($signed(gamma[INDEX]));
    end

    assign next_metric[lane] = maximum4(candidate);
  end

  // METRIC REGISTER
  always_ff @(posedge clk) begin
    if (load) begin
      metric <= init;
    end else if (step) begin
      metric <= next_metric;
    end
  end

endmodule
