// Radix-4 branch metrics of one trellis step, two register stages.
module cdec_branch_metrics (
  input  logic                 clk,
  input  logic [1:0][5:0]      systematic,
  input  logic [1:0][4:0]      apriori,
  input  logic [1:0][5:0]      parity,
  output logic [15:0][8:0]     gamma,            // index 8 u0 + 4 u1 + 2 p0 + p1
  output logic [1:0][6:0]      lu,               // systematic plus a-priori, with gamma
  output logic [3:0][7:0]      parity_term,      // index 2 p0 + p1, Lp of each parity bit that is 0
  output logic [1:0][5:0]      systematic_out
);

  // SYSTEMATIC PLUS A-PRIORI
  logic [1:0][6:0] lu_stage;
  logic [1:0][5:0] lp_stage;
  logic [1:0][5:0] systematic_stage;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      lu_stage[b] <= 7'($signed(systematic[b])) + 7'($signed(apriori[b]));
    end
    lp_stage <= parity;
    systematic_stage <= systematic;
  end

  // PAIR SUMS
  // A branch adds Lu of each input bit that is 0 and Lp of each parity bit that is 0.
  logic [3:0][7:0] input_sum;
  logic [3:0][7:0] parity_sum;

  assign input_sum[0] = 8'($signed(lu_stage[0])) + 8'($signed(lu_stage[1]));
  assign input_sum[1] = 8'($signed(lu_stage[0]));
  assign input_sum[2] = 8'($signed(lu_stage[1]));
  assign input_sum[3] = '0;
  assign parity_sum[0] = 8'($signed(lp_stage[0])) + 8'($signed(lp_stage[1]));
  assign parity_sum[1] = 8'($signed(lp_stage[0]));
  assign parity_sum[2] = 8'($signed(lp_stage[1]));
  assign parity_sum[3] = '0;

  // BRANCH METRICS
  for (genvar u = 0; u < 4; u++) begin : g_input
    for (genvar p = 0; p < 4; p++) begin : g_parity
      always_ff @(posedge clk) begin
        gamma[4 * u + p] <= 9'($signed(input_sum[u])) + 9'($signed(parity_sum[p]));
      end
    end
  end

  always_ff @(posedge clk) begin
    lu <= lu_stage;
    parity_term <= parity_sum;
    systematic_out <= systematic_stage;
  end

endmodule
