// Random passes through the eight check lanes of one unit against the min-sum steps.
module cdec_check_lanes_tb;

  import cdec_ldpc_pkg::*;

  localparam int CYCLES = 30000;
  localparam int LAYERS = 200;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  check_in_t  check_in;
  check_out_t check_out;

  cdec_check_lanes u_check (
    .clk       (clk),
    .rst       (rst),
    .check_in  (check_in),
    .check_out (check_out)
  );

  // SCHEDULE
  // Everything the lanes see, and everything they must return, by cycle.
  check_in_t                   stimulus [CYCLES];
  logic                        result_expected [CYCLES];
  logic [LANES-1:0][APP_W-1:0] result_app [CYCLES];
  logic [LANES-1:0]            result_changed [CYCLES];
  logic                        message_expected [CYCLES];
  message_t [LANES-1:0]        message_value [CYCLES];
  int                          last_cycle = 0;

  function automatic logic signed [7:0] saturate(input int value);
    if (value > 63) begin
      return 8'sd63;
    end
    if (value < -63) begin
      return -8'sd63;
    end
    return 8'(value);
  endfunction

  function automatic message_t random_message(input int degree);
    message_t message;
    message.minimum = MAGNITUDE_W'($urandom_range(0, int'(MAGNITUDE_MAX)));
    message.second_minimum = MAGNITUDE_W'($urandom_range(int'(message.minimum), int'(MAGNITUDE_MAX)));
    message.minimum_edge = 5'($urandom_range(0, degree - 1));
    message.signs = 22'($urandom) & 22'((1 << degree) - 1);
    return message;
  endfunction

  // Pass starting its fill at cycle fill, with its old message loaded at cycle load
  task automatic add_pass(input int fill, input int load, input int degree, input logic first_iteration);
    message_t [LANES-1:0] old_message;
    int                   app_in [LANES][MAX_DEGREE];
    int                   t [LANES][MAX_DEGREE];

    for (int l = 0; l < LANES; l++) begin
      old_message[l] = random_message(degree);
      stimulus[load].message_load[l] = 1'b1;
      stimulus[load].message_in[l] = old_message[l];
    end

    // Fill
    for (int e = 0; e < degree; e++) begin
      stimulus[fill + e].fill_valid = 1'b1;
      stimulus[fill + e].fill_first = (e == 0);
      stimulus[fill + e].fill_last = (e == degree - 1);
      stimulus[fill + e].fill_edge = 5'(e);
      stimulus[fill + e].pass_last_edge = 5'(degree - 1);
      stimulus[fill + e].first_iteration = first_iteration;
      for (int l = 0; l < LANES; l++) begin
        int old_value;
        app_in[l][e] = $urandom_range(0, 126) - 63;
        stimulus[fill + e].app[l] = 7'(app_in[l][e]);
        old_value = (e == old_message[l].minimum_edge) ? old_message[l].second_minimum : old_message[l].minimum;
        if (old_message[l].signs[e]) begin
          old_value = -old_value;
        end
        if (first_iteration) begin
          old_value = 0;
        end
        t[l][e] = saturate(app_in[l][e] - old_value);
      end
    end

    // Minimum search and write-back
    for (int l = 0; l < LANES; l++) begin
      int       m1;
      int       m2;
      int       x;
      logic     product;
      message_t message;
      m1 = int'(MAGNITUDE_MAX) + 1;
      m2 = int'(MAGNITUDE_MAX) + 1;
      x = 0;
      product = 1'b0;
      for (int e = 0; e < degree; e++) begin
        int magnitude;
        magnitude = (t[l][e] < 0) ? -t[l][e] : t[l][e];
        magnitude = (magnitude > int'(MAGNITUDE_MAX)) ? int'(MAGNITUDE_MAX) : magnitude;
        if (magnitude < m1) begin
          m2 = m1;
          m1 = magnitude;
          x = e;
        end else if (magnitude < m2) begin
          m2 = magnitude;
        end
        product = product ^ (t[l][e] < 0);
      end
      m2 = (m2 > int'(MAGNITUDE_MAX)) ? int'(MAGNITUDE_MAX) : m2;
      message.minimum = MAGNITUDE_W'(m1);
      message.second_minimum = MAGNITUDE_W'(m2);
      message.minimum_edge = 5'(x);
      message.signs = '0;
      for (int e = 0; e < degree; e++) begin
        int   new_value;
        int   app_out;
        logic negative;
        negative = product ^ (t[l][e] < 0);
        message.signs[e] = negative;
        new_value = (e == x) ? m2 : m1;
        if (negative) begin
          new_value = -new_value;
        end
        app_out = saturate(t[l][e] + new_value);
        result_expected[fill + degree + 3 + e] = 1'b1;
        result_app[fill + degree + 3 + e][l] = 7'(app_out);
        result_changed[fill + degree + 3 + e][l] = (app_out < 0) != (app_in[l][e] < 0);
      end
      message_expected[fill + degree + 1] = 1'b1;
      message_value[fill + degree + 1][l] = message;
    end

    // Drain
    for (int e = 0; e < degree; e++) begin
      stimulus[fill + degree + 1 + e].drain_valid = 1'b1;
      stimulus[fill + degree + 1 + e].drain_edge = 5'(e);
    end
    if (fill + 2 * degree + 4 > last_cycle) begin
      last_cycle = fill + 2 * degree + 4;
    end
  endtask

  // Layers of one to four back-to-back passes. The next layer's first fill
  // may start once this layer's last pass is fully read, and no earlier than
  // the point where its drain registers would be overwritten.
  task automatic build_schedule();
    int fill;
    int previous_fill;
    int previous_degree;
    fill = 4;
    previous_fill = 0;
    previous_degree = 0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      int   degree;
      int   passes;
      logic first_iteration;
      do begin
        degree = $urandom_range(7, MAX_DEGREE);
      end while (!LAST_EDGES[degree - 1]);
      passes = $urandom_range(1, 4);
      first_iteration = ($urandom_range(0, 3) == 0);
      if (layer > 0) begin
        int earliest;
        earliest = previous_fill + 2 * previous_degree - degree;
        fill = (earliest > previous_fill + previous_degree) ? earliest : previous_fill + previous_degree;
        fill = fill + $urandom_range(0, 3);
      end
      for (int p = 0; p < passes; p++) begin
        int load;
        load = (p == 0) ? fill - 1 - $urandom_range(0, 2) : $urandom_range(fill - degree, fill - 1);
        if (load < previous_fill) begin
          load = previous_fill;
        end
        add_pass(fill, load, degree, first_iteration);
        previous_fill = fill;
        previous_degree = degree;
        fill = fill + degree;
      end
    end
  endtask

  // RUN
  int errors = 0;
  int results = 0;

  initial begin
    for (int c = 0; c < CYCLES; c++) begin
      stimulus[c] = '0;
      result_expected[c] = 1'b0;
      message_expected[c] = 1'b0;
    end
    build_schedule();
    check_in = '0;

    repeat (3) @(negedge clk);
    rst = 1'b0;

    for (int c = 0; c <= last_cycle; c++) begin
      check_in = stimulus[c];
      if (message_expected[c] && check_out.message !== message_value[c]) begin
        $error("cycle %0d: message %h, expected %h", c, check_out.message, message_value[c]);
        errors++;
      end
      if (result_expected[c]) begin
        results++;
        if (check_out.app !== result_app[c] || check_out.changed !== result_changed[c]) begin
          $error("cycle %0d: APP %h changed %b, expected %h %b", c, check_out.app, check_out.changed,
                 result_app[c], result_changed[c]);
          errors++;
        end
      end else if (check_out.changed !== '0) begin
        $error("cycle %0d: changed %b without a result", c, check_out.changed);
        errors++;
      end
      @(negedge clk);
    end

    if (errors == 0) begin
      $display("PASS: %0d edge results over %0d cycles", results * LANES, last_cycle);
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
