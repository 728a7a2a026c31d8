// Every turbo bank access of the QPP generators and route against a direct computation of pi.
module cdec_qpp_route_tb #(
  parameter int UNITS = 4
);

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // DESIGN
  logic [12:0]                block_size;
  logic [8:0]                 f1;
  logic [9:0]                 f2;
  logic                       natural;
  logic                       load;
  logic                       forward_advance;
  logic                       forward_window_end;
  logic                       backward_advance;
  logic                       backward_window_end;
  logic [1:0][5:0]            forward_word;
  logic [1:0][3:0]            forward_slot;
  logic [1:0][1:0]            forward_quarter;
  logic [1:0][5:0]            backward_word;
  logic [1:0][3:0]            backward_slot;
  logic [1:0][1:0]            backward_quarter;
  logic [7:0][63:0]           bank_read_data;
  logic [UNITS-1:0][1:0][4:0] read_value;
  logic                       write_valid;
  logic [UNITS-1:0][1:0][4:0] write_value;
  logic [7:0]                 bank_write_enable;
  logic [7:0][5:0]            bank_write_address;
  logic [7:0][63:0]           bank_write_data;
  logic [7:0][63:0]           bank_write_mask;
  logic                       write_busy;

  cdec_qpp u_qpp (
    .clk                 (clk),
    .rst                 (rst),
    .block_size          (block_size),
    .f1                  (f1),
    .f2                  (f2),
    .natural             (natural),
    .load                (load),
    .forward_advance     (forward_advance),
    .forward_window_end  (forward_window_end),
    .forward_hold        (1'b0),
    .backward_advance    (backward_advance),
    .backward_window_end (backward_window_end),
    .forward_word        (forward_word),
    .forward_slot        (forward_slot),
    .forward_quarter     (forward_quarter),
    .forward_word_next   (),
    .forward_quarter_next (),
    .backward_word       (backward_word),
    .backward_slot       (backward_slot),
    .backward_quarter    (backward_quarter)
  );

  cdec_qpp_route #(
    .UNITS (UNITS)
  ) u_qpp_route (
    .clk                (clk),
    .rst                (rst),
    .reversal           (~natural & f1[1]),
    .read_slot          (forward_slot),
    .read_quarter       (forward_quarter),
    .bank_read_data     (bank_read_data),
    .read_value         (read_value),
    .write_valid        (write_valid),
    .write_value        (write_value),
    .write_word         (backward_word),
    .write_slot         (backward_slot),
    .write_quarter      (backward_quarter),
    .bank_write_enable  (bank_write_enable),
    .bank_write_enable_next (),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .bank_write_mask    (bank_write_mask),
    .write_busy         (write_busy)
  );

  // REFERENCE
  int errors = 0;
  int reads_checked = 0;
  int writes_checked = 0;

  function automatic int position(input int k, input int f1_value, input int f2_value, input int index, input bit in_order);
    longint product;
    if (in_order) begin
      return index;
    end
    product = (longint'(f1_value) * index + longint'(f2_value) * index * index) % k;
    return int'(product);
  endfunction

  // Bank, word and slot of natural position p
  function automatic int bank_of(input int k, input int p);
    return 2 * (p / (k / 4)) + p % 2;
  endfunction

  function automatic int word_of(input int k, input int p);
    return ((p % (k / 4)) / 2) / 12;
  endfunction

  function automatic int slot_of(input int k, input int p);
    return ((p % (k / 4)) / 2) % 12;
  endfunction

  // Distinct across the four banks of one parity and across neighbouring slots
  function automatic logic [4:0] content(input int bank, input int word, input int slot);
    return 5'(7 * bank + 3 * word + slot);
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("ERROR %s", text);
    end
  endfunction

  // ONE HALF-ITERATION
  // The backward pass of window w starts a fixed delay after its last
  // forward step, or after window w-1's, with random gaps between writes
  // that never hold it more than 16 cycles behind.
  task automatic run_half(input int k, input int f1_value, input int f2_value, input bit in_order,
                          input int delay, input int gap_percent);
    int length;
    int steps;
    int windows;
    int cycles;
    int write_cycle [];
    int write_step [];
    int writes;
    int next_start;
    int window_end;
    int presented [][2];
    logic [4:0] values [][UNITS][2];
    bit written [];
    int p;
    int i;

    length = k / UNITS;
    steps = length / 2;
    windows = (steps + 31) / 32;
    write_cycle = new[steps];
    write_step = new[steps];
    values = new[steps];
    written = new[k];

    // Write schedule
    writes = 0;
    next_start = 0;
    for (int w = 0; w < windows; w++) begin
      int first;
      int last;
      int cycle;
      first = 32 * w;
      last = (32 * w + 31 < steps) ? 32 * w + 31 : steps - 1;
      cycle = (last + delay > next_start) ? last + delay : next_start;
      for (int m = last; m >= first; m--) begin
        while ($urandom_range(99) < gap_percent && cycle < last + delay + 16) begin
          cycle++;
        end
        write_cycle[writes] = cycle;
        write_step[writes] = m;
        writes++;
        cycle++;
      end
      next_start = cycle;
    end
    cycles = write_cycle[steps - 1] + 12;
    presented = new[cycles];

    block_size = 13'(k);
    f1 = 9'(f1_value);
    f2 = 10'(f2_value);
    natural = in_order;

    // Constants settle before the first step
    for (int n = 0; n < 8; n++) begin
      @(negedge clk);
    end
    load = 1'b1;
    @(negedge clk);
    load = 1'b0;

    writes = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Outputs of this cycle
      if (cycle >= 2 && cycle - 2 < steps) begin
        int t;
        t = cycle - 2;
        for (int b = 0; b < 2; b++) begin
          p = position(k, f1_value, f2_value, 2 * t + b, in_order);
          if (forward_quarter[b] != 2'(p / (k / 4)) || forward_word[b] != 6'(word_of(k, p)) || forward_slot[b] != 4'(slot_of(k, p))) begin
            fail($sformatf("K %0d step %0d bit %0d: forward sub-block %0d word %0d slot %0d, expected %0d %0d %0d", k, t, b,
                           forward_quarter[b], forward_word[b], forward_slot[b], p / (k / 4), word_of(k, p), slot_of(k, p)));
          end
        end
        presented[cycle][0] = int'(forward_word[0]);
        presented[cycle][1] = int'(forward_word[1]);
      end else begin
        presented[cycle][0] = -1;
      end
      if (cycle >= 7 && cycle - 7 < steps) begin
        int t;
        t = cycle - 7;
        for (int u = 0; u < UNITS; u++) begin
          for (int b = 0; b < 2; b++) begin
            i = u * length + 2 * t + b;
            p = position(k, f1_value, f2_value, i, in_order);
            if (read_value[u][b] !== content(bank_of(k, p), word_of(k, p), slot_of(k, p))) begin
              fail($sformatf("K %0d step %0d unit %0d bit %0d: read %0d, expected %0d from bank %0d word %0d slot %0d", k, t, u, b,
                             read_value[u][b], content(bank_of(k, p), word_of(k, p), slot_of(k, p)), bank_of(k, p),
                             word_of(k, p), slot_of(k, p)));
            end
            reads_checked++;
          end
        end
      end
      for (int n = 0; n < steps; n++) begin
        if (write_cycle[n] + 4 == cycle) begin
          int m;
          logic [7:0] expected_enable;
          m = write_step[n];
          expected_enable = '0;
          for (int u = 0; u < UNITS; u++) begin
            for (int b = 0; b < 2; b++) begin
              int bank;
              int slot;
              i = u * length + 2 * m + b;
              p = position(k, f1_value, f2_value, i, in_order);
              bank = bank_of(k, p);
              slot = slot_of(k, p);
              expected_enable[bank] = 1'b1;
              if (written[p]) begin
                fail($sformatf("K %0d: position %0d written twice", k, p));
              end
              written[p] = 1'b1;
              if (bank_write_address[bank] != 6'(word_of(k, p)) || bank_write_mask[bank] != (64'h1f << (5 * slot))
                  || bank_write_data[bank][5 * slot +: 5] !== values[m][u][b]) begin
                fail($sformatf("K %0d step %0d unit %0d bit %0d: bank %0d word %0d mask %h data %h, expected word %0d slot %0d value %0d",
                               k, m, u, b, bank, bank_write_address[bank], bank_write_mask[bank], bank_write_data[bank],
                               word_of(k, p), slot, values[m][u][b]));
              end
              writes_checked++;
            end
          end
          if (bank_write_enable !== expected_enable) begin
            fail($sformatf("K %0d step %0d: write enables %b, expected %b", k, m, bank_write_enable, expected_enable));
          end
        end
      end

      // Bank read data from the requests presented three cycles ago
      for (int bank = 0; bank < 8; bank++) begin
        bank_read_data[bank] = 'x;
      end
      if (cycle >= 3 && presented[cycle - 3][0] >= 0) begin
        for (int bank = 0; bank < 8; bank++) begin
          for (int slot = 0; slot < 12; slot++) begin
            bank_read_data[bank][5 * slot +: 5] = content(bank, presented[cycle - 3][bank % 2], slot);
          end
        end
      end

      // Inputs of this cycle
      forward_advance = cycle < steps;
      forward_window_end = (cycle % 32 == 31) || (cycle == steps - 1);
      write_valid = 1'b0;
      backward_advance = 1'b0;
      backward_window_end = 1'b0;
      for (int n = 0; n < steps; n++) begin
        if (write_cycle[n] == cycle) begin
          write_valid = 1'b1;
          for (int u = 0; u < UNITS; u++) begin
            for (int b = 0; b < 2; b++) begin
              values[write_step[n]][u][b] = 5'($urandom);
              write_value[u][b] = values[write_step[n]][u][b];
            end
          end
        end
        if (write_cycle[n] + 1 == cycle) begin
          backward_advance = 1'b1;
          backward_window_end = write_step[n] % 32 == 0;
        end
      end
      @(negedge clk);
    end

    for (int n = 0; n < k; n++) begin
      if (!written[n]) begin
        fail($sformatf("K %0d: position %0d never written", k, n));
      end
    end
  endtask

  // RUNS
  initial begin
    int sizes [3][3];
    sizes = '{'{40, 3, 10}, '{512, 31, 64}, '{6144, 263, 480}};
    load = 1'b0;
    forward_advance = 1'b0;
    forward_window_end = 1'b0;
    backward_advance = 1'b0;
    backward_window_end = 1'b0;
    write_valid = 1'b0;
    write_value = '0;
    natural = 1'b1;
    block_size = 13'd40;
    f1 = 9'd3;
    f2 = 10'd10;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int n = 0; n < 3; n++) begin
      for (int in_order = 0; in_order < 2; in_order++) begin
        run_half(sizes[n][0], sizes[n][1], sizes[n][2], in_order[0], 1, 0);
        run_half(sizes[n][0], sizes[n][1], sizes[n][2], in_order[0], 9, 20);
        run_half(sizes[n][0], sizes[n][1], sizes[n][2], in_order[0], 40, 5);
      end
    end

    if (errors == 0) begin
      $display("PASS cdec_qpp_route, %0d units: %0d reads and %0d writes checked", UNITS, reads_checked, writes_checked);
    end else begin
      $fatal(1, "FAIL cdec_qpp_route, %0d units: %0d errors", UNITS, errors);
    end
    $finish;
  end

  initial begin
    #4000000;
    $fatal(1, "FAIL cdec_qpp_route: watchdog");
    $finish;
  end

endmodule
