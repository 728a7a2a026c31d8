// Reset synchronizer with synchronous assertion and release.
module cdec_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic port_close,   // closes the domain's handshakes
  output logic rst           // resets the logic, one cycle after port_close
);

  logic reset_seen;
  logic logic_reset;

  // Only the first stage of this synchronizer sees the raw input, so it is the
  // one flop kept off the scan chains.
  cdec_sync u_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (~rst_n_in),
    .sync_out (reset_seen)
  );

  always_ff @(posedge clk) begin
    logic_reset <= reset_seen;
  end

  // Scan bypass
  assign port_close = test_mode ? ~rst_n_in : reset_seen;
  assign rst = test_mode ? ~rst_n_in : logic_reset;

endmodule
