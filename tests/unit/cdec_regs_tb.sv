// Register port, crossing and per-domain resets of the register block.
`timescale 1ns/1ps
module cdec_regs_tb;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] SCRATCH = 16'h0004;
  localparam logic [15:0] DEC_SCRATCH = 16'h0100;
  localparam logic [15:0] DEC_WRITES = 16'h0104;
  localparam logic [15:0] BLOCKS = 16'h0108;
  localparam logic [15:0] FAILURES = 16'h010C;
  localparam logic [15:0] ERRORS = 16'h0110;
  localparam logic [15:0] LAST_STATUS = 16'h0114;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        block_done = 1'b0;
  logic [15:0] block_status = '0;

  always #0.625 clk = ~clk;
  always #5.005 reg_clk = ~reg_clk;

  // DEVICE, WIRED AS IN THE TOP
  logic        rst;
  logic        reg_rst;
  logic        port_close;
  logic        reg_port_close;
  logic        register_closed;
  logic        ack_q;
  logic [31:0] rdata_q;

  cdec_reset_sync u_reset_sync (.clk(clk), .rst_n_in(rst_n), .test_mode(1'b0), .port_close(port_close), .rst(rst));
  cdec_reset_sync u_reg_reset_sync (.clk(reg_clk), .rst_n_in(reg_rst_n), .test_mode(1'b0),
                                    .port_close(reg_port_close), .rst(reg_rst));

  assign register_closed = reg_port_close | reg_rst;

  cdec_regs dut (
    .reg_clk      (reg_clk),
    .reg_rst      (reg_rst),
    .reg_req      (reg_req & ~register_closed),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (ack_q),
    .reg_rdata    (rdata_q),
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .block_done   (block_done),
    .block_status (block_status)
  );

  assign reg_ack = ack_q & ~register_closed;
  assign reg_rdata = rdata_q & {32{reg_ack}};

  // PORT RULES
  int errors = 0;
  int outcomes [4];               // decoder reset: before, after; register reset: lost, performed

  // The port is sampled half a cycle before each edge, so that no check or host
  // step sees a value that the edge itself sets.
  logic        ack_sampled = 1'b0;
  logic [31:0] rdata_sampled = '0;

  always @(negedge reg_clk) begin
    ack_sampled = reg_ack;
    rdata_sampled = reg_rdata;
  end

  // Edges are counted from the first one at which reg_rst_n has its new level.
  int fall_edges = 0;
  int rise_edges = 0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      fall_edges++;
      rise_edges = 0;
    end else begin
      fall_edges = 0;
      rise_edges++;
    end
    if (ack_sampled && (fall_edges >= 3 || (rise_edges >= 1 && rise_edges <= 3))) begin
      $display("ERROR %0t: reg_ack high at edge %0d after reg_rst_n fell or %0d after it rose", $time,
               fall_edges, rise_edges);
      errors++;
    end
    if (!ack_sampled && rdata_sampled != 0) begin
      $display("ERROR %0t: reg_rdata not zero without reg_ack", $time);
      errors++;
    end
  end

  // HOST
  // An access returns 0 when a register reset abandoned it.
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output int completed);
    int cycles;
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    cycles = 0;
    completed = 0;
    read_data = '0;
    forever begin
      @(posedge reg_clk);
      cycles++;
      if (!reg_rst_n) begin
        break;
      end
      if (ack_sampled) begin
        read_data = rdata_sampled;
        completed = 1;
        break;
      end
      if (cycles > 400) begin
        $display("ERROR %0t: access to %h never answered", $time, address);
        errors++;
        break;
      end
    end
    #2;
    reg_req <= 1'b0;
    reg_we <= 1'b0;
    reg_addr <= 16'hFFFF;
    reg_wdata <= 32'hDEAD_BEEF;
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    int completed;
    access(1'b0, address, '0, value, completed);
    if (value !== expected) begin
      $display("ERROR %0t: %s: read %h, expected %h", $time, what, value, expected);
      errors++;
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    int completed;
    access(1'b1, address, data, value, completed);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] value);
    int completed;
    access(1'b0, address, '0, value, completed);
  endtask

  task automatic block(input logic [15:0] status);
    @(posedge clk);
    #0.3;
    block_done = 1'b1;
    block_status = status;
    @(posedge clk);
    #0.3;
    block_done = 1'b0;
    block_status = '0;
  endtask

  // DECODER RESET WHILE A WRITE CROSSES
  // The write must be performed exactly once: before the reset, where the
  // reset then clears it, or after it.
  task automatic decoder_reset_during_write(input int delay_ps, input logic [31:0] value);
    logic [31:0] writes;
    logic [31:0] scratch;
    logic [31:0] unused;
    int completed;
    fork
      access(1'b1, DEC_SCRATCH, value, unused, completed);
      begin
        #(delay_ps * 1ps);
        rst_n = 1'b0;
        #(23.3);
        rst_n = 1'b1;
      end
    join
    if (completed == 0) begin
      $display("ERROR %0t: write abandoned by a decoder reset", $time);
      errors++;
    end
    read(DEC_WRITES, writes);
    read(DEC_SCRATCH, scratch);
    outcomes[writes == 1 ? 1 : 0]++;
    if (!((writes == 0 && scratch == 0) || (writes == 1 && scratch == value))) begin
      $display("ERROR %0t: decoder reset at %0d ps: DEC_WRITES %0d, DEC_SCRATCH %h",
               $time, delay_ps, writes, scratch);
      errors++;
    end
  endtask

  // REGISTER RESET WHILE A WRITE CROSSES
  // The write is performed once or not at all, and never repeated.
  task automatic register_reset_during_write(input int delay_ps, input logic [31:0] value);
    logic [31:0] previous;
    logic [31:0] writes;
    logic [31:0] scratch;
    logic [31:0] unused;
    int completed;
    read(DEC_WRITES, previous);
    write(DEC_SCRATCH, 32'h0);
    fork
      begin
        if (delay_ps < 0) begin
          #(-delay_ps * 1ps);
        end
        access(1'b1, DEC_SCRATCH, value, unused, completed);
      end
      begin
        if (delay_ps > 0) begin
          #(delay_ps * 1ps);
        end
        reg_rst_n = 1'b0;
        #(35.0);
        reg_rst_n = 1'b1;
      end
    join
    wait (reg_rst_n);
    @(posedge reg_clk);
    @(posedge reg_clk);
    #2;
    read_check(SCRATCH, 32'h0, "SCRATCH after register reset");
    repeat (20) @(posedge reg_clk);
    read(DEC_WRITES, writes);
    read(DEC_SCRATCH, scratch);
    outcomes[writes == previous + 2 ? 3 : 2]++;
    if (!((writes == previous + 1 && scratch == 0) || (writes == previous + 2 && scratch == value))) begin
      $display("ERROR %0t: register reset at %0d ps: DEC_WRITES %0d after %0d, DEC_SCRATCH %h",
               $time, delay_ps, writes, previous, scratch);
      errors++;
    end
  endtask

  // DECODER RESET IN EACH PHASE OF A CROSSING ACCESS
  // Phase 0: from the host's request, before and after the crossing request
  // rises. Phase 1: performed, acknowledge not yet seen by the register side.
  // Phase 2: acknowledge seen.
  localparam int ANSWER_LIMIT = 17;      // reg_clk edges from the rise of rst_n to reg_ack
  int phase_outcomes [3][2];             // performed before the reset, after it
  int slowest_answer = 0;
  realtime last_ack_time = 0.0;
  int performs = 0;

  always @(posedge reg_clk) begin
    if (ack_sampled) begin
      last_ack_time = $realtime;
    end
  end

  always @(posedge clk) begin
    if (dut.perform) begin
      performs++;
    end
  end

  task automatic decoder_reset_in_phase(input int phase, input logic write_access, input int delay_ps,
                                        input int width_ps);
    logic [31:0] marker;
    logic [31:0] value;
    logic [31:0] read_data;
    logic [31:0] writes;
    logic [31:0] scratch;
    logic        earlier;
    int          completed;
    int          answer;
    realtime     release_time;
    string       what;

    what = $sformatf("%s, phase %0d, %0d ps after it, %0d ps pulse", write_access ? "write" : "read", phase,
                     delay_ps, width_ps);
    marker = 32'h5A00_0000 + 32'(phase * 100000 + delay_ps);
    value = 32'hC300_0000 + 32'(phase * 100000 + delay_ps);

    // clear the decoder side, then leave one write behind so that a missed reset shows
    rst_n = 1'b0;
    #7;
    rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    #2;
    write(DEC_SCRATCH, marker);

    performs = 0;
    fork
      access(write_access, DEC_SCRATCH, value, read_data, completed);
      begin
        case (phase)
          0: ;
          1: @(posedge dut.cross_ack);
          default: @(posedge dut.ack_seen);
        endcase
        #(delay_ps * 1ps);
        rst_n = 1'b0;
        #(width_ps * 1ps);
        rst_n = 1'b1;
        release_time = $realtime;
      end
    join

    if (completed == 0) begin
      $display("ERROR %0t: %s: never acknowledged", $time, what);
      errors++;
    end
    if (performs != 1) begin
      $display("ERROR %0t: %s: performed %0d times", $time, what, performs);
      errors++;
    end
    answer = last_ack_time > release_time ? int'((last_ack_time - release_time) / 10.01 + 0.5) : 0;
    if (answer > slowest_answer) begin
      slowest_answer = answer;
    end
    if (answer > ANSWER_LIMIT) begin
      $display("ERROR %0t: %s: acknowledged %0d reg_clk cycles after the reset", $time, what, answer);
      errors++;
    end

    read(DEC_WRITES, writes);
    read(DEC_SCRATCH, scratch);
    if (write_access) begin
      earlier = (writes == 0 && scratch == 0);
      if (!earlier && !(writes == 1 && scratch == value)) begin
        $display("ERROR %0t: %s: DEC_WRITES %0d, DEC_SCRATCH %h", $time, what, writes, scratch);
        errors++;
      end
    end else begin
      earlier = (read_data == marker);
      if (!(writes == 0 && scratch == 0 && (earlier || read_data == 0))) begin
        $display("ERROR %0t: %s: read %h, then DEC_WRITES %0d, DEC_SCRATCH %h", $time, what, read_data, writes,
                 scratch);
        errors++;
      end
    end
    phase_outcomes[phase][earlier ? 0 : 1]++;
  endtask

  initial begin
    logic [31:0] value;

    // Both resets
    repeat (4) @(posedge reg_clk);
    #1.1;
    reg_rst_n = 1'b1;
    #3.7;
    rst_n = 1'b1;
    @(posedge reg_clk);
    @(posedge reg_clk);
    #2;

    // Reset values and plain accesses
    read_check(ID, 32'h4344_4543, "ID");
    read_check(SCRATCH, 32'h0, "SCRATCH");
    read_check(DEC_SCRATCH, 32'h0, "DEC_SCRATCH");
    read_check(DEC_WRITES, 32'h0, "DEC_WRITES");
    read_check(LAST_STATUS, 32'h0, "LAST_STATUS");
    write(SCRATCH, 32'h1234_5678);
    read_check(SCRATCH, 32'h1234_5678, "SCRATCH written");
    write(ID, 32'h0);
    read_check(ID, 32'h4344_4543, "ID after a write");
    write(DEC_SCRATCH, 32'hCAFE_F00D);
    read_check(DEC_SCRATCH, 32'hCAFE_F00D, "DEC_SCRATCH written");
    write(DEC_WRITES, 32'h55);
    read_check(DEC_WRITES, 32'd2, "DEC_WRITES counts every write");
    read_check(16'h0008, 32'h0, "unmapped register side");
    read_check(16'h0118, 32'h0, "unmapped decoder side");
    read_check(16'h0200, 32'h0, "unmapped above");
    write(16'h0300, 32'h1);
    read_check(16'h0104, 32'd2, "DEC_WRITES ignores writes above 0x01FF");

    // Counters
    block(16'h4000);
    block(16'h8000);
    block(16'hC123);
    block(16'h0042);
    read_check(BLOCKS, 32'd4, "BLOCKS");
    read_check(FAILURES, 32'd2, "FAILURES");
    read_check(ERRORS, 32'd2, "ERRORS");
    read_check(LAST_STATUS, 32'h0042, "LAST_STATUS");

    // Decoder reset alone clears the decoder side only
    rst_n = 1'b0;
    #17.1;
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    read_check(BLOCKS, 32'd0, "BLOCKS after decoder reset");
    read_check(DEC_SCRATCH, 32'd0, "DEC_SCRATCH after decoder reset");
    read_check(SCRATCH, 32'h1234_5678, "SCRATCH kept through decoder reset");

    // Decoder reset at every point of a crossing write
    for (int delay = 0; delay < 60000; delay += 733) begin
      rst_n = 1'b0;
      #7;
      rst_n = 1'b1;
      repeat (4) @(posedge reg_clk);
      #2;
      decoder_reset_during_write(delay, 32'hA000_0000 + delay);
    end

    // Access in the first cycle after a decoder reset
    rst_n = 1'b0;
    #13;
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #0.1;
    block(16'h4001);
    read_check(BLOCKS, 32'd1, "BLOCKS counted in the first cycle after decoder reset");

    // Decoder reset of 4 ns and of two clk cycles in each phase of a read and a write
    for (int phase = 0; phase < 3; phase++) begin
      for (int delay = 0; delay < (phase == 2 ? 6000 : 24000); delay += (phase == 2 ? 450 : 1100)) begin
        decoder_reset_in_phase(phase, 1'b1, delay, 4000);
        decoder_reset_in_phase(phase, 1'b0, delay, 4000);
        decoder_reset_in_phase(phase, 1'b1, delay, 2500);
        decoder_reset_in_phase(phase, 1'b0, delay, 2500);
      end
    end
    $display("decoder reset in phase 0, 1, 2: performed before %0d %0d %0d, after %0d %0d %0d; slowest answer %0d cycles",
             phase_outcomes[0][0], phase_outcomes[1][0], phase_outcomes[2][0],
             phase_outcomes[0][1], phase_outcomes[1][1], phase_outcomes[2][1], slowest_answer);
    if (phase_outcomes[0][1] == 0 || phase_outcomes[1][0] == 0 || phase_outcomes[2][0] == 0) begin
      $display("ERROR: the phase sweep missed an outcome");
      errors++;
    end

    // Register reset at every point of a crossing write, from before its request rises. Once the
    // request has been taken, the crossing starts before the logic reset can stop it, so only a
    // request that rises after the ports close is lost.
    for (int delay = -34000; delay < 60000; delay += 1111) begin
      register_reset_during_write(delay, 32'hB000_0000 + delay);
    end

    // Access at the second edge after the register reset
    reg_rst_n = 1'b0;
    #31;
    @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
    #2;
    write(SCRATCH, 32'h7777_0001);
    read_check(SCRATCH, 32'h7777_0001, "SCRATCH written right after register reset");

    $display("decoder reset: %0d writes performed before it, %0d after", outcomes[0], outcomes[1]);
    $display("register reset: %0d writes lost, %0d performed", outcomes[2], outcomes[3]);
    if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0 || outcomes[3] == 0) begin
      $display("ERROR: a reset sweep missed one of its outcomes");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS cdec_regs");
    end else begin
      $fatal(1, "FAIL cdec_regs (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL cdec_regs (watchdog)");
  end

endmodule
