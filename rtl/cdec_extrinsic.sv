// Extrinsic values and bank output of one radix-4 step, four register stages.
module cdec_extrinsic (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 valid,
  input  logic [4:0]           step,             // step in the window
  input  logic                 window_end,       // last step out of the window
  input  logic [7:0][7:0]      alpha,            // stored forward metric of the step
  input  logic [7:0][11:0]     beta,             // backward metric of the following step
  input  logic [3:0][7:0]      parity_term,
  input  logic [1:0][6:0]      lu,
  input  logic [1:0][5:0]      systematic,
  input  logic                 interleaved,
  input  logic                 last_half,
  output logic                 ext_valid,
  output logic [4:0]           ext_step,
  output logic                 ext_window_end,
  output logic [1:0][4:0]      ext_data,
  output logic                 ext_changed,
  output logic                 active
);

  import cdec_trellis_pkg::*;

  localparam int STAGES = 3;

  // STEP TAGS
  logic [STAGES-1:0]           valid_stage;
  logic [STAGES-1:0][4:0]      step_stage;
  logic [STAGES-1:0]           end_stage;
  logic [STAGES-1:0][1:0][5:0] systematic_stage;
  logic [1:0][1:0][6:0]        lu_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[STAGES-2:0], valid};
    end
  end

  always_ff @(posedge clk) begin
    step_stage <= {step_stage[STAGES-2:0], step};
    end_stage <= {end_stage[STAGES-2:0], window_end};
    systematic_stage <= {systematic_stage[STAGES-2:0], systematic};
    lu_stage <= {lu_stage[0], lu};
  end

  // PATH SUMS AND FIRST MAXIMUM
  // Pair is 2 u0 + u1. Each pair keeps the larger path of states 2i and 2i+1.
  logic [3:0][7:0][11:0] path;
  logic [3:0][3:0][11:0] path_quarter;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    for (genvar s = 0; s < 8; s++) begin : g_state
      localparam int unsigned PARITY = pair_parity(s, pair);
      localparam int unsigned TARGET = pair_next(s, pair);

      assign path[pair][s] = 12'($signed(alpha[s])) + 12'($signed(parity_term[PARITY])) + beta[TARGET];
    end

    for (genvar i = 0; i < 4; i++) begin : g_quarter
      always_ff @(posedge clk) begin
        path_quarter[pair][i] <= maximum2(path[pair][2 * i], path[pair][2 * i + 1]);
      end
    end
  end

  // MAXIMUM OVER STATES
  logic [3:0][11:0] path_max;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair_max
    logic [11:0] lower;
    logic [11:0] upper;

    assign lower = maximum2(path_quarter[pair][0], path_quarter[pair][1]);
    assign upper = maximum2(path_quarter[pair][2], path_quarter[pair][3]);

    always_ff @(posedge clk) begin
      path_max[pair] <= maximum2(lower, upper);
    end
  end

  // BIT METRICS
  // Index 0 and 1 are the 0 and 1 hypotheses of bit 2m, index 2 and 3 those of bit 2m+1.
  logic [11:0]      lu0;
  logic [11:0]      lu1;
  logic [3:0][11:0] bit_max;

  assign lu0 = 12'($signed(lu_stage[1][0]));
  assign lu1 = 12'($signed(lu_stage[1][1]));

  always_ff @(posedge clk) begin
    bit_max[0] <= maximum2(path_max[0] + lu1, path_max[1]);
    bit_max[1] <= maximum2(path_max[2] + lu1, path_max[3]);
    bit_max[2] <= maximum2(path_max[0] + lu0, path_max[2]);
    bit_max[3] <= maximum2(path_max[1] + lu0, path_max[3]);
  end

  // BANK VALUE
  // The natural half adds x, the last half adds V and keeps the sign, and the
  // interleaved half writes the extrinsic alone.
  logic [1:0][11:0] extrinsic;
  logic [1:0][5:0]  offset;
  logic [1:0][12:0] total;
  logic [1:0]       decision;
  logic [1:0]       changed;

  assign extrinsic[0] = bit_max[0] - bit_max[1];
  assign extrinsic[1] = bit_max[2] - bit_max[3];
  assign offset = (interleaved && !last_half) ? '0 : systematic_stage[STAGES-1];

  for (genvar b = 0; b < 2; b++) begin : g_bit
    assign total[b] = 13'($signed(extrinsic[b])) + 13'($signed(offset[b]));
    assign decision[b] = total[b][12];
    assign changed[b] = decision[b] ^ offset[b][5];

    always_ff @(posedge clk) begin
      if (last_half) begin
        ext_data[b] <= {4'b0, decision[b]};
      end else if ($signed(total[b]) > 13'sd15) begin
        ext_data[b] <= 5'sd15;
      end else if ($signed(total[b]) < -13'sd15) begin
        ext_data[b] <= -5'sd15;
      end else begin
        ext_data[b] <= total[b][4:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    ext_changed <= last_half & (|changed);
    ext_step <= step_stage[STAGES-1];
    ext_window_end <= end_stage[STAGES-1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ext_valid <= 1'b0;
    end else begin
      ext_valid <= valid_stage[STAGES-1];
    end
  end

  assign active = |valid_stage | ext_valid;

endmodule
