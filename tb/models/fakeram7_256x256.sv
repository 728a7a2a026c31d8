// Simulation model of the kit's 256 x 256 single-port SRAM.
module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [256];

  // A write cycle also reads the old word. An unknown control spoils the
  // whole array, as on silicon.
  always @(posedge clk) begin
    if ((^ce_in === 1'bx) || (ce_in && ((^we_in === 1'bx) || (^addr_in === 1'bx)))) begin
      for (int i = 0; i < 256; i++) begin
        mem[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
