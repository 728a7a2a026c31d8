// Random requests against the SRAM wrapper's read and write timing.
module cdec_sram_256x256_tb;

  logic clk = 1'b0;
  cdec_pkg::ch_request_t request;
  logic [255:0] read_data;

  cdec_sram_256x256 dut (
    .clk       (clk),
    .request   (request),
    .read_data (read_data)
  );

  always #1 clk = ~clk;

  // REFERENCE
  logic [255:0] shadow [256];
  logic [255:0] pending_data [$];
  int           pending_cycle [$];
  logic [255:0] current;
  logic         current_valid = 1'b0;
  int           errors = 0;
  int           reads = 0;

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32 * i +: 32] = $urandom;
    end
    return word;
  endfunction

  // Requests change at the falling edge, away from the sampling edge.
  initial begin
    request = '0;

    // Fill every word
    for (int i = 0; i < 256; i++) begin
      @(negedge clk);
      request.enable = 1'b1;
      request.write_enable = 1'b1;
      request.address = 8'(i);
      request.write_data = random_word();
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

      // New request
      request.enable = 1'($urandom % 4 != 0);
      request.write_enable = 1'($urandom % 2);
      request.address = 8'($urandom % 8);
      request.write_data = random_word();
      if (request.enable && !request.write_enable) begin
        pending_data.push_back(shadow[request.address]);
        pending_cycle.push_back(cycle);
      end
      if (request.enable && request.write_enable) begin
        shadow[request.address] = request.write_data;
      end
    end

    if (errors == 0 && reads > 1000) begin
      $display("PASS cdec_sram_256x256 (%0d reads)", reads);
    end else begin
      $fatal(1, "FAIL cdec_sram_256x256 (%0d errors, %0d reads)", errors, reads);
    end
    $finish;
  end

endmodule
