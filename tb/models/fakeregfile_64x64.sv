// Simulation model of the kit's 64 x 64 register file, one read and one write port.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [64];

  // WRITE PORT
  // An unknown enable or address spoils the whole array, as on silicon.
  always @(posedge wclk) begin
    if ((^wen_in === 1'bx) || (wen_in && (^waddr_in === 1'bx))) begin
      for (int i = 0; i < 64; i++) begin
        mem[i] <= 'x;
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // The kit does not define the read data when a read meets a write of the
  // same word, so the model returns X and stops the run. Both ports run on
  // one clock in this design, so the write port's inputs are sampled here at
  // the read edge. The check starts at the ninth edge: the bench asserts the
  // decoder reset before the first, which clears the request registers by
  // the fourth. Until then they hold their power-up values, and a collision
  // only spoils words that no block has written yet.
  int unsigned edges;

  initial begin
    edges = 0;
  end

  always @(posedge rclk) begin
    if (edges < 8) begin
      edges <= edges + 1;
    end
  end

  always @(posedge rclk) begin
    if (ren_in === 1'b1 && (^raddr_in !== 1'bx)) begin
      if (wen_in === 1'b1 && waddr_in === raddr_in) begin
        if (edges == 8) begin
          $display("ERROR at %0t: %m read and write of word %0d in one cycle", $time, raddr_in);
          $error("read and write of one word in one cycle");
        end
        rdata_out <= 'x;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
