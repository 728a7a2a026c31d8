// Behavioural model of the kit's clock gate for the unit benches.
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic latched;

  always_latch begin
    if (!CLK) latched = ENA | SE;
  end

  assign GCLK = CLK & latched;
endmodule
