// Min-sum update of one check row, one edge a cycle in and one edge a cycle out.
module cdec_check_lane
  import cdec_ldpc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   fill_first,
  input  logic [EDGE_W-1:0]      fill_edge,
  input  logic                   first_iteration,
  input  logic [APP_W-1:0]       app_in,
  input  logic                   message_load,
  input  message_t               message_in,

  input  logic                   update_valid,       // fill_valid one cycle later
  input  logic                   update_first,
  input  logic                   update_last,
  input  logic [EDGE_W-1:0]      update_edge,
  input  logic [MAX_DEGREE-1:0]  update_insert,      // entry of the pass's last edge, one-hot
  input  logic [MAX_DEGREE-1:0]  update_range,       // edges 0 to update_edge

  input  logic [EDGE_W-1:0]      drain_edge,
  input  logic                   result_valid,       // drain_valid one cycle later

  output logic [APP_W-1:0]       app_out,
  output logic                   changed,
  output message_t               message_out
);

  // OLD MESSAGE
  message_t                 staged;       // old message of the next pass
  message_t                 held;         // old message of this pass, signs shifted down one edge a cycle
  logic                     held_zero;
  message_t                 source;
  logic                     source_zero;
  logic [MAGNITUDE_W-1:0]   old_magnitude;
  logic signed [APP_W:0]    app_wide;
  logic signed [APP_W:0]    old_wide;
  logic signed [APP_W:0]    difference;

  assign source = fill_first ? staged : held;
  assign source_zero = fill_first ? first_iteration : held_zero;
  assign old_magnitude = (fill_edge == source.minimum_edge) ? source.second_minimum : source.minimum;

  always_comb begin
    app_wide = {app_in[APP_W-1], app_in};
    old_wide = {{(APP_W + 1 - MAGNITUDE_W){1'b0}}, old_magnitude};
    if (source_zero) begin
      difference = app_wide;
    end else if (source.signs[0]) begin
      difference = app_wide + old_wide;
    end else begin
      difference = app_wide - old_wide;
    end
  end

  always_ff @(posedge clk) begin
    if (message_load) begin
      staged <= message_in;
    end
    held.minimum <= source.minimum;
    held.second_minimum <= source.second_minimum;
    held.minimum_edge <= source.minimum_edge;
    held.signs <= source.signs >> 1;
    held_zero <= source_zero;
  end

  // EDGE VALUE T
  logic [APP_W-1:0] edge_value;
  logic             edge_decision;        // the APP read was negative

  always_ff @(posedge clk) begin
    edge_value <= saturate_app(difference);
    edge_decision <= app_in[APP_W-1];
  end

  // MINIMUM TRACKING
  logic                     edge_negative;
  logic [APP_W-1:0]         edge_absolute;
  logic [MAGNITUDE_W-1:0]   edge_magnitude;
  logic [MAGNITUDE_W-1:0]   minimum;
  logic [MAGNITUDE_W-1:0]   second_minimum;
  logic [EDGE_W-1:0]        minimum_edge;
  logic                     product;
  logic [MAGNITUDE_W-1:0]   next_minimum;
  logic [MAGNITUDE_W-1:0]   next_second_minimum;
  logic [EDGE_W-1:0]        next_minimum_edge;
  logic                     next_product;

  assign edge_negative = edge_value[APP_W-1];
  assign edge_absolute = edge_negative ? -edge_value : edge_value;
  assign edge_magnitude = (edge_absolute > APP_W'(MAGNITUDE_MAX)) ? MAGNITUDE_MAX : edge_absolute[MAGNITUDE_W-1:0];

  always_comb begin
    next_minimum = minimum;
    next_second_minimum = second_minimum;
    next_minimum_edge = minimum_edge;
    next_product = product ^ edge_negative;
    if (update_first) begin
      next_minimum = edge_magnitude;
      next_second_minimum = MAGNITUDE_MAX;
      next_minimum_edge = update_edge;
      next_product = edge_negative;
    end else if (edge_magnitude < minimum) begin
      next_minimum = edge_magnitude;
      next_second_minimum = minimum;
      next_minimum_edge = update_edge;
    end else if (edge_magnitude < second_minimum) begin
      next_second_minimum = edge_magnitude;
    end
  end

  always_ff @(posedge clk) begin
    minimum <= next_minimum;
    second_minimum <= next_second_minimum;
    minimum_edge <= next_minimum_edge;
    product <= next_product;
  end

  // EDGE DELAY LINE
  // Every edge waits exactly the pass's degree plus one cycle between its
  // subtraction and its write-back, so the buffer is a delay line. An edge
  // enters at the entry of the pass's last edge and leaves at entry 0, and the
  // next pass of the layer enters behind the one that leaves. Only entries
  // that end a row of some code take an edge directly.
  logic [APP_W:0]        entries [MAX_DEGREE];
  logic [MAX_DEGREE-1:0] entry_signs;

  always_ff @(posedge clk) begin
    for (int i = 0; i < MAX_DEGREE - 1; i++) begin
      entries[i] <= (LAST_EDGES[i] && update_insert[i]) ? {edge_decision, edge_value} : entries[i + 1];
    end
    entries[MAX_DEGREE - 1] <= {edge_decision, edge_value};
  end

  always_comb begin
    for (int i = 0; i < MAX_DEGREE - 1; i++) begin
      entry_signs[i] = (LAST_EDGES[i] && update_insert[i]) ? edge_negative : entries[i + 1][APP_W-1];
    end
    entry_signs[MAX_DEGREE - 1] = edge_negative;
  end

  // FINAL MESSAGE OF THE PASS
  message_t drained;
  logic     drained_product;

  always_ff @(posedge clk) begin
    if (update_valid && update_last) begin
      drained.minimum <= next_minimum;
      drained.second_minimum <= next_second_minimum;
      drained.minimum_edge <= next_minimum_edge;
      drained.signs <= (entry_signs ^ {MAX_DEGREE{next_product}}) & update_range;
      drained_product <= next_product;
    end
  end

  assign message_out = drained;

  // NEW MESSAGE
  logic [APP_W:0]           drain_entry;
  logic [MAGNITUDE_W-1:0]   new_magnitude;
  logic                     new_negative;
  logic signed [APP_W-1:0]  new_value;
  logic [APP_W-1:0]         result_edge_value;
  logic                     result_decision;

  assign drain_entry = entries[0];

  assign new_magnitude = (drain_edge == drained.minimum_edge) ? drained.second_minimum : drained.minimum;
  assign new_negative = drained_product ^ drain_entry[APP_W-1];

  always_ff @(posedge clk) begin
    new_value <= new_negative ? -{{(APP_W - MAGNITUDE_W){1'b0}}, new_magnitude} : {{(APP_W - MAGNITUDE_W){1'b0}}, new_magnitude};
    result_edge_value <= drain_entry[APP_W-1:0];
    result_decision <= drain_entry[APP_W];
  end

  // APP UPDATE
  logic signed [APP_W:0] sum;
  logic [APP_W-1:0]      next_app;

  assign sum = {result_edge_value[APP_W-1], result_edge_value} + {new_value[APP_W-1], new_value};
  assign next_app = saturate_app(sum);

  always_ff @(posedge clk) begin
    app_out <= next_app;
    if (rst) begin
      changed <= 1'b0;
    end else begin
      changed <= result_valid && (next_app[APP_W-1] != result_decision);
    end
  end

endmodule
