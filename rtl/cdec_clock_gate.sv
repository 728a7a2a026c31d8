// Clock gate on the kit's integrated clock-gating cell.
module cdec_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic scan_en,
  output logic gated_clk
);

  // The reset opens the gate so that synchronous resets behind it take effect.
  logic open;

  assign open = enable | rst;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
