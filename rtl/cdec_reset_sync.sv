// Reset synchronizer with asynchronous assertion and synchronous release.
module cdec_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  // These two flops are the only ones with an asynchronous input. No kit scan
  // flop has one, so they stay plain flops and off the scan chains.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      second_stage <= first_stage;
    end
  end

  // Scan bypass
  assign rst = test_mode ? ~rst_n_in : second_stage;

endmodule
