// Random requests against the register file wrapper's read and write timing.
module cdec_rf_64x64_tb;

  logic clk = 1'b0;
  cdec_pkg::bank_request_t request;
  logic [63:0] read_data;

  cdec_rf_64x64 dut (
    .clk       (clk),
    .request   (request),
    .read_data (read_data)
  );

  always #1 clk = ~clk;

  // REFERENCE
  logic [63:0] shadow [64];
  logic [63:0] pending_data [$];
  int          pending_cycle [$];
  logic [63:0] current;
  logic        current_valid = 1'b0;
  int          errors = 0;
  int          reads = 0;

  // Requests change at the falling edge, away from the sampling edge.
  initial begin
    request = '0;

    // Fill every word
    for (int i = 0; i < 64; i++) begin
      @(negedge clk);
      request = '0;
      request.write_enable = 1'b1;
      request.write_address = 6'(i);
      request.write_data = {$urandom, $urandom};
      request.write_mask = '1;
      shadow[i] = request.write_data;
    end

    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(negedge clk);

      // Check the output of this cycle
      while (pending_cycle.size() > 0 && pending_cycle[0] <= cycle - 3) begin
        current = pending_data.pop_front();
        void'(pending_cycle.pop_front());
        current_valid = 1'b1;
        reads++;
      end
      if (current_valid && read_data !== current) begin
        errors++;
        if (errors < 10) begin
          $display("cycle %0d: read_data %h, expected %h", cycle, read_data, current);
        end
      end

      // New request; a read never meets a write of its own word
      request.read_enable = 1'($urandom % 2);
      request.read_address = 6'($urandom % 8);
      request.write_enable = 1'($urandom % 2);
      request.write_address = 6'($urandom % 8);
      if (request.read_enable && request.write_address == request.read_address) begin
        request.write_address = request.read_address ^ 6'd1;
      end
      request.write_data = {$urandom, $urandom};
      request.write_mask = {$urandom, $urandom};
      if (request.read_enable) begin
        pending_data.push_back(shadow[request.read_address]);
        pending_cycle.push_back(cycle);
      end
      if (request.write_enable) begin
        shadow[request.write_address] = (shadow[request.write_address] & ~request.write_mask)
                                      | (request.write_data & request.write_mask);
      end
    end

    // The model must stop the run on a read that meets a write of its word
    if ($test$plusargs("collide")) begin
      @(negedge clk);
      request = '0;
      request.read_enable = 1'b1;
      request.read_address = 6'd5;
      request.write_enable = 1'b1;
      request.write_address = 6'd5;
      request.write_mask = '1;
      repeat (4) @(negedge clk);
      $fatal(1, "FAIL cdec_rf_64x64: a read and a write of word 5 in one cycle went unreported");
      $finish;
    end

    if (errors == 0 && reads > 1000) begin
      $display("PASS cdec_rf_64x64 (%0d reads)", reads);
    end else begin
      $fatal(1, "FAIL cdec_rf_64x64 (%0d errors, %0d reads)", errors, reads);
    end
    $finish;
  end

endmodule
