// Turbo decoding control: half-iterations, step streams, boundary metrics and extrinsic write-back.
module cdec_turbo_ctrl #(
  parameter int UNITS = 4
) (
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    start,
  input  logic [12:0]                             block_size,
  input  logic [8:0]                              f1,
  input  logic [9:0]                              f2,
  input  logic [3:0]                              iterations,
  input  logic [11:0][5:0]                        tail,
  output logic                                    done,
  output logic                                    failure,
  output cdec_pkg::ch_request_t [1:0]             ch_request,
  input  logic [1:0][255:0]                       ch_read_data,
  output cdec_pkg::bank_request_t [7:0]           bank_request,
  input  logic [7:0][63:0]                        bank_read_data,
  output cdec_pkg::turbo_in_t [UNITS-1:0]         unit_in,
  input  cdec_pkg::turbo_out_t [UNITS-1:0]        unit_out
);

  localparam int CH_UNITS = UNITS / 2;               // units that share one channel memory
  localparam int STEP_SHIFT = (UNITS == 4) ? 3 : 2;  // radix-4 steps of a sub-block = K >> STEP_SHIFT
  localparam int PAIR_SHIFT = (UNITS == 2) ? 1 : 0;  // two windows share a boundary word with two units
  localparam logic [7:0] SECOND_UNIT_WORD = 8'd110;
  localparam logic [7:0] NATURAL_BOUNDARY_WORD = 8'd220;
  localparam logic [7:0] INTERLEAVED_BOUNDARY_WORD = 8'd233;
  localparam logic [7:0] ALPHA_OFFSET = 8'd12;
  localparam logic [4:0] BETA_READ_STEP = 5'd8;     // window step that requests the next window's metrics

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    HALF_START,
    STREAM,
    DRAIN
  } state_t;

  typedef enum logic [2:0] {
    TAG_NONE,
    TAG_FIRST_UNIT,
    TAG_SECOND_UNIT,
    TAG_ALPHA,
    TAG_FIRST_BETA,
    TAG_NEXT_BETA
  } tag_t;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       subblock_first;
    logic       subblock_last;
    logic       last_window;
    logic [2:0] phase;           // step mod 7, the step's place in its channel word
  } step_t;

  // Stored metrics of states 1 to 7; state 0's is always 0
  typedef logic [cdec_pkg::STATES-1:1][cdec_pkg::STORED_W-1:0] metric_t;
  typedef logic [cdec_pkg::STATES-1:0][cdec_pkg::METRIC_W-1:0] metrics_t;

  localparam logic [cdec_pkg::STATES*cdec_pkg::METRIC_W-1:0] FIRST_ALPHA = {{7{12'hf80}}, 12'h000};  // -128 but state 0

  // BLOCK CONSTANTS
  logic [10:0] last_step;
  logic [5:0]  last_window;

  always_ff @(posedge clk) begin
    last_step <= 11'((block_size >> STEP_SHIFT) - 13'd1);
    last_window <= 6'(((block_size >> STEP_SHIFT) - 13'd1) >> 5);
  end

  // HALF-ITERATION SEQUENCE
  state_t     state;
  logic       interleaved;
  logic       last_half;
  logic       first_run;     // first iteration: no boundary metrics and no extrinsics yet
  logic [3:0] iteration;
  logic [10:0] step;
  logic       drained;
  logic       ext_valid;
  logic       ext_changed;
  logic       hold;          // the step at the bank read waits a cycle

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      interleaved <= 1'b0;
      last_half <= 1'b0;
      first_run <= 1'b1;
      iteration <= '0;
      done <= 1'b0;
      failure <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= PREPARE;
            interleaved <= 1'b0;
            last_half <= 1'b0;
            first_run <= 1'b1;
            iteration <= '0;
            failure <= 1'b0;
          end
        end
        PREPARE: begin
          state <= HALF_START;
        end
        HALF_START: begin
          state <= STREAM;
        end
        STREAM: begin
          if (step == last_step && !hold) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained && last_half) begin
            state <= IDLE;
            done <= 1'b1;
          end else if (drained) begin
            state <= HALF_START;
            interleaved <= ~interleaved;
            last_half <= ~interleaved && (iteration == iterations - 4'd1);
            if (interleaved) begin
              iteration <= iteration + 4'd1;
              first_run <= 1'b0;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (ext_valid && ext_changed && last_half) begin
        failure <= 1'b1;
      end
    end
  end

  // STEP STREAM
  logic [2:0] phase;
  step_t      issue;
  step_t [7:1] stage;

  always_ff @(posedge clk) begin
    if (rst || state == HALF_START) begin
      step <= '0;
      phase <= '0;
    end else if (state == STREAM && !hold) begin
      step <= step + 11'd1;
      phase <= (phase == 3'd6) ? 3'd0 : phase + 3'd1;
    end
  end

  always_comb begin
    issue = '0;
    if (state == STREAM) begin
      issue.valid = 1'b1;
      issue.first = step[4:0] == 5'd0;
      issue.last = (step[4:0] == 5'd31) || (step == last_step);
      issue.subblock_first = step == 11'd0;
      issue.subblock_last = step == last_step;
      issue.last_window = step[10:5] == last_window;
      issue.phase = phase;
    end
  end

  // A held step stays at the read stage and leaves a gap behind it. Stages
  // 3 to 7 never wait, so the channel words keep their fixed latency.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
    end else if (hold) begin
      stage <= {stage[6:3], step_t'('0), stage[2:1]};
    end else begin
      stage <= {stage[6:1], issue};
    end
  end

  // QPP GENERATORS
  logic [1:0][5:0] forward_word;
  logic [1:0][3:0] forward_slot;
  logic [1:0][1:0] forward_quarter;
  logic [1:0][5:0] forward_word_next;
  logic [1:0][1:0] forward_quarter_next;
  logic [1:0][5:0] backward_word;
  logic [1:0][3:0] backward_slot;
  logic [1:0][1:0] backward_quarter;
  logic [4:0]      ext_window_step;   // step of the result within its window

  cdec_qpp u_qpp (
    .clk                 (clk),
    .rst                 (rst),
    .block_size          (block_size),
    .f1                  (f1),
    .f2                  (f2),
    .natural             (~interleaved),
    .load                (state == HALF_START),
    .forward_advance     (issue.valid & ~hold),
    .forward_hold        (hold),
    .forward_window_end  (issue.last),
    .backward_advance    (ext_valid),
    .backward_window_end (ext_window_step == 5'd0),
    .forward_word        (forward_word),
    .forward_slot        (forward_slot),
    .forward_quarter     (forward_quarter),
    .forward_word_next   (forward_word_next),
    .forward_quarter_next (forward_quarter_next),
    .backward_word       (backward_word),
    .backward_slot       (backward_slot),
    .backward_quarter    (backward_quarter)
  );

  // BANK ROUTE
  logic [UNITS-1:0][1:0][4:0] bank_value;
  logic [UNITS-1:0][1:0][4:0] unit_ext_data;
  logic [7:0]                 bank_write_enable;
  logic [7:0]                 bank_write_enable_next;
  logic [7:0][5:0]            bank_write_address;
  logic [7:0][63:0]           bank_write_data;
  logic [7:0][63:0]           bank_write_mask;
  logic                       route_busy;
  logic                       read_values;

  for (genvar u = 0; u < UNITS; u++) begin : g_ext_data
    assign unit_ext_data[u] = unit_out[u].ext_data;
  end

  cdec_qpp_route #(
    .UNITS (UNITS)
  ) u_qpp_route (
    .clk                (clk),
    .rst                (rst),
    .reversal           (interleaved & f1[1]),
    .read_slot          (forward_slot),
    .read_quarter       (forward_quarter),
    .bank_read_data     (bank_read_data),
    .read_value         (bank_value),
    .write_valid        (unit_out[0].ext_valid),
    .write_value        (unit_ext_data),
    .write_word         (backward_word),
    .write_slot         (backward_slot),
    .write_quarter      (backward_quarter),
    .bank_write_enable  (bank_write_enable),
    .bank_write_enable_next (bank_write_enable_next),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .bank_write_mask    (bank_write_mask),
    .write_busy         (route_busy)
  );

  // The first natural half reads no extrinsics, since the banks hold none yet.
  assign read_values = interleaved | ~first_run;

  // READ HOLD
  // The macro leaves the read data undefined when a read meets a write of the
  // same word, so the read waits while a bank that it needs writes that word.
  // The write-back runs on regardless and soon leaves the word. Two units
  // need only two sub-blocks of each parity, the step's quarter and the one
  // two quarters on, and the other banks are not read.
  //
  // The compare runs a cycle ahead on the next cycle's words, so that the
  // hold leaves a flop before it reaches the bank read enables, which cross
  // to the banks, and the stream's enables.
  logic [7:0] bank_read;
  logic [7:0] bank_read_next;
  logic [7:0] collision;         // this cycle's compare, for the check below
  logic [7:0] collision_next;
  logic       read_next;

  assign read_next = hold ? stage[2].valid : stage[1].valid;

  for (genvar b = 0; b < 8; b++) begin : g_collision
    if (UNITS == 4) begin : g_every_bank
      assign bank_read[b] = 1'b1;
      assign bank_read_next[b] = 1'b1;
    end else begin : g_half_of_banks
      assign bank_read[b] = forward_quarter[b % 2][0] == 1'((b / 2) % 2);
      assign bank_read_next[b] = forward_quarter_next[b % 2][0] == 1'((b / 2) % 2);
    end

    assign collision[b] = bank_read[b] && bank_write_enable[b] && (bank_write_address[b] == forward_word[b % 2]);
    assign collision_next[b] = bank_read_next[b] && bank_write_enable_next[b] && (backward_word[b % 2] == forward_word_next[b % 2]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
    end else begin
      hold <= read_next & read_values & (|collision_next);
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank_request
    cdec_pkg::bank_request_t request;

    always_comb begin
      request.read_enable = stage[2].valid & read_values & bank_read[b] & ~hold;
      request.read_address = forward_word[b % 2];
      request.write_enable = bank_write_enable[b];
      request.write_address = bank_write_address[b];
      request.write_data = bank_write_data[b];
      request.write_mask = bank_write_mask[b];
    end

    assign bank_request[b] = request;
  end

  // UNIT RESULTS
  logic [UNITS-1:0]    unit_busy;
  logic [UNITS-1:0]    unit_busy_now;
  logic [UNITS-1:0]    unit_changed;
  logic                beta_arrival;
  logic [5:0]          beta_window;
  logic                alpha_arrival;
  metric_t [UNITS-1:0] arriving_beta;
  metric_t [UNITS-1:0] arriving_alpha;

  assign beta_arrival = unit_out[0].boundary_beta_valid;
  assign beta_window = unit_out[0].boundary_window;
  assign alpha_arrival = unit_out[0].boundary_alpha_valid;

  for (genvar u = 0; u < UNITS; u++) begin : g_result
    assign unit_changed[u] = unit_out[u].ext_valid & unit_out[u].ext_changed;
    assign unit_busy_now[u] = unit_out[u].busy;
    assign arriving_beta[u] = unit_out[u].boundary_beta[cdec_pkg::STATES-1:1];
    assign arriving_alpha[u] = unit_out[u].boundary_alpha[cdec_pkg::STATES-1:1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ext_valid <= 1'b0;
      ext_changed <= 1'b0;
      unit_busy <= '0;
    end else begin
      ext_valid <= unit_out[0].ext_valid;
      ext_changed <= |unit_changed;
      unit_busy <= unit_busy_now;
    end
  end

  always_ff @(posedge clk) begin
    ext_window_step <= unit_out[0].ext_step[4:0];
  end

  // BOUNDARY WORDS
  // Betas go to the channel memory in the cycle after they arrive unless
  // channel reads hold the port, which happens only while steps stream in
  // and windows are full. Back-to-back betas of a short last window
  // therefore never meet a waiting one. The alpha word also carries the
  // previous run's alphas from the start of a half to its first step.
  metric_t [3:0]          beta_word;
  metric_t [UNITS-1:0]    alpha_word;
  logic                   beta_complete;
  logic [1:0]             beta_slot_base;
  logic [5:0]             beta_group;
  logic                   beta_pending;
  logic                   beta_pending_ch;
  logic [7:0]             beta_pending_address;
  logic                   beta_ready;
  logic                   beta_ready_ch;
  logic [7:0]             beta_ready_address;
  logic                   alpha_pending;
  logic [7:0]             boundary_word;

  assign boundary_word = interleaved ? INTERLEAVED_BOUNDARY_WORD : NATURAL_BOUNDARY_WORD;
  assign beta_group = beta_window >> PAIR_SHIFT;
  assign beta_slot_base = (UNITS == 2) ? {beta_window[0], 1'b0} : 2'd0;
  assign beta_complete = beta_arrival && ((UNITS == 4) || beta_window[0] || (beta_window == last_window));
  assign beta_ready = beta_pending | beta_complete;
  assign beta_ready_ch = beta_pending ? beta_pending_ch : beta_group[0];
  assign beta_ready_address = beta_pending ? beta_pending_address : boundary_word + 8'(beta_group[5:1]);

  always_ff @(posedge clk) begin
    if (beta_arrival) begin
      for (int u = 0; u < UNITS; u++) begin
        beta_word[beta_slot_base + 2'(u)] <= arriving_beta[u];
      end
    end
  end

  // CHANNEL MEMORY ACCESS
  // Per memory and cycle, in order: channel word of the first unit, of the
  // second unit, beta write, alpha write, metric reads.
  logic                 channel_first;
  logic                 channel_second;
  logic [7:0]           channel_group;
  logic                 alpha_read_pending;
  logic                 first_beta_read_pending;
  logic                 next_beta_read_pending;
  logic                 next_beta_read_ch;
  logic [7:0]           next_beta_read_address;
  logic [1:0]           next_beta_read_base;
  logic [1:0]           request_enable;
  logic [1:0]           request_write;
  logic [1:0][7:0]      request_address;
  tag_t [1:0]           request_tag;
  logic [1:0]           beta_taken;
  logic                 alpha_taken;
  logic                 alpha_read_taken;
  logic                 first_beta_read_taken;
  logic                 next_beta_read_taken;
  logic [1:0]           write_alpha;
  tag_t [1:0][3:0]      tag;
  logic [1:0]           presented_enable;
  logic [1:0]           presented_write;
  logic [1:0][7:0]      presented_address;

  // Both memories read their channel words in the same cycles
  assign channel_first = stage[2].valid && (stage[2].phase == 3'd0) && !hold;
  assign channel_second = (UNITS == 4) && stage[3].valid && (stage[3].phase == 3'd0);

  always_comb begin
    request_enable = '0;
    request_write = '0;
    request_address = '0;
    request_tag = {TAG_NONE, TAG_NONE};
    beta_taken = '0;
    alpha_taken = 1'b0;
    alpha_read_taken = 1'b0;
    first_beta_read_taken = 1'b0;
    next_beta_read_taken = 1'b0;
    for (int c = 0; c < 2; c++) begin
      if (channel_first) begin
        request_enable[c] = 1'b1;
        request_address[c] = channel_group;
        request_tag[c] = TAG_FIRST_UNIT;
      end else if (channel_second) begin
        request_enable[c] = 1'b1;
        request_address[c] = SECOND_UNIT_WORD + channel_group;
        request_tag[c] = TAG_SECOND_UNIT;
      end else if (beta_ready && (beta_ready_ch == 1'(c))) begin
        request_enable[c] = 1'b1;
        request_write[c] = 1'b1;
        request_address[c] = beta_ready_address;
        beta_taken[c] = 1'b1;
      end else if (alpha_pending && (c == 0)) begin
        request_enable[c] = 1'b1;
        request_write[c] = 1'b1;
        request_address[c] = boundary_word + ALPHA_OFFSET;
        alpha_taken = 1'b1;
      end else if (alpha_read_pending && (c == 0)) begin
        request_enable[c] = 1'b1;
        request_address[c] = boundary_word + ALPHA_OFFSET;
        request_tag[c] = TAG_ALPHA;
        alpha_read_taken = 1'b1;
      end else if (first_beta_read_pending && (c == 0)) begin
        request_enable[c] = 1'b1;
        request_address[c] = boundary_word;
        request_tag[c] = TAG_FIRST_BETA;
        first_beta_read_taken = 1'b1;
      end else if (next_beta_read_pending && (next_beta_read_ch == 1'(c))) begin
        request_enable[c] = 1'b1;
        request_address[c] = next_beta_read_address;
        request_tag[c] = TAG_NEXT_BETA;
        next_beta_read_taken = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      presented_enable <= '0;
      presented_write <= '0;
      write_alpha <= '0;
    end else begin
      presented_enable <= request_enable;
      presented_write <= request_write;
      write_alpha <= request_write & ~beta_taken;
    end
  end

  always_ff @(posedge clk) begin
    presented_address <= request_address;
  end

  // Write data comes straight from the boundary words, which hold still
  // while their write is presented.
  for (genvar c = 0; c < 2; c++) begin : g_ch_request
    always_ff @(posedge clk) begin
      if (rst) begin
        tag[c] <= {TAG_NONE, TAG_NONE, TAG_NONE, TAG_NONE};
      end else begin
        tag[c] <= {tag[c][2:0], request_tag[c]};
      end
    end

    cdec_pkg::ch_request_t request;

    always_comb begin
      request.enable = presented_enable[c];
      request.write_enable = presented_write[c];
      request.address = presented_address[c];
      request.write_data = write_alpha[c] ? boundary_data(224'(alpha_word)) : boundary_data(beta_word);
    end

    assign ch_request[c] = request;
  end

  function automatic logic [255:0] boundary_data(input metric_t [3:0] metrics);
    logic [255:0] data;
    for (int k = 0; k < 4; k++) begin
      data[64 * k +: 64] = {metrics[k], 8'd0};
    end
    return data;
  endfunction

  always_ff @(posedge clk) begin
    if (rst || state == HALF_START) begin
      channel_group <= '0;
    end else if (stage[3].valid && (stage[3].phase == 3'd0)) begin
      channel_group <= channel_group + 8'd1;
    end
  end

  // PENDING BOUNDARY ACCESSES
  logic [5:0] read_window;

  assign read_window = step[10:5] + 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      beta_pending <= 1'b0;
      alpha_pending <= 1'b0;
      alpha_read_pending <= 1'b0;
      first_beta_read_pending <= 1'b0;
      next_beta_read_pending <= 1'b0;
    end else begin
      if (beta_complete && !(|beta_taken)) begin
        beta_pending <= 1'b1;
      end else if (|beta_taken) begin
        beta_pending <= 1'b0;
      end
      if (alpha_arrival) begin
        alpha_pending <= 1'b1;
      end else if (alpha_taken) begin
        alpha_pending <= 1'b0;
      end
      if (state == HALF_START) begin
        alpha_read_pending <= ~first_run;
        first_beta_read_pending <= ~first_run;
      end else begin
        alpha_read_pending <= alpha_read_pending & ~alpha_read_taken;
        first_beta_read_pending <= first_beta_read_pending & ~first_beta_read_taken;
      end
      if (issue.valid && !hold && (step[4:0] == BETA_READ_STEP) && !issue.last_window && !first_run) begin
        next_beta_read_pending <= 1'b1;
      end else if (next_beta_read_taken) begin
        next_beta_read_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beta_complete) begin
      beta_pending_ch <= beta_group[0];
      beta_pending_address <= boundary_word + 8'(beta_group[5:1]);
    end
    if (issue.valid && !hold && (step[4:0] == BETA_READ_STEP)) begin
      next_beta_read_ch <= read_window[PAIR_SHIFT];
      next_beta_read_address <= boundary_word + 8'(read_window >> (PAIR_SHIFT + 1));
      next_beta_read_base <= (UNITS == 2) ? {read_window[0], 1'b0} : 2'd0;
    end
  end

  // RETURNED WORDS
  logic [UNITS-1:0][13:0][5:0] held_first;   // x, or z' in the interleaved half
  logic [UNITS-1:0][13:0][5:0] held_second;  // z
  metric_t [UNITS-2:0]         first_beta_stored;  // window 0 of the next unit
  metric_t [UNITS-1:0]         next_beta_stored;   // next window of the unit

  logic [255:0] next_beta_word;
  logic         next_beta_returned;

  for (genvar u = 0; u < UNITS; u++) begin : g_held
    localparam int CH = u / CH_UNITS;
    localparam tag_t OWN_TAG = (u % CH_UNITS == 0) ? TAG_FIRST_UNIT : TAG_SECOND_UNIT;

    always_ff @(posedge clk) begin
      if (tag[CH][3] == OWN_TAG) begin
        held_first[u] <= channel_fields(ch_read_data[CH], interleaved ? 12 : 0);
        held_second[u] <= channel_fields(ch_read_data[CH], 6);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == HALF_START && first_run) begin
      alpha_word <= '0;
    end else if (alpha_arrival) begin
      alpha_word <= arriving_alpha;
    end else if (tag[0][3] == TAG_ALPHA) begin
      for (int u = 0; u < UNITS; u++) begin
        alpha_word[u] <= ch_read_data[0][64 * u + 8 +: 56];
      end
    end
  end

  assign next_beta_word = ch_read_data[next_beta_read_ch];
  assign next_beta_returned = next_beta_read_ch ? (tag[1][3] == TAG_NEXT_BETA) : (tag[0][3] == TAG_NEXT_BETA);

  always_ff @(posedge clk) begin
    if (state == HALF_START && first_run) begin
      first_beta_stored <= '0;
      next_beta_stored <= '0;
    end else begin
      for (int u = 0; u < UNITS; u++) begin
        if (tag[0][3] == TAG_FIRST_BETA && u < UNITS - 1) begin
          first_beta_stored[u] <= ch_read_data[0][64 * (u + 1) + 8 +: 56];
        end
        if (next_beta_returned) begin
          next_beta_stored[u] <= next_beta_word[64 * (32'(next_beta_read_base) + u) + 8 +: 56];
        end
      end
    end
  end

  function automatic logic [13:0][5:0] channel_fields(input logic [255:0] word, input int offset);
    logic [13:0][5:0] fields;
    for (int n = 0; n < 14; n++) begin
      fields[n] = word[18 * n + offset +: 6];
    end
    return fields;
  endfunction

  // TERMINATION METRIC
  logic [5:0][5:0]                  tail_selected;  // x and z of the three termination steps
  logic [cdec_pkg::STATES-1:0][8:0] termination;

  always_ff @(posedge clk) begin
    tail_selected <= interleaved ? tail[11:6] : tail[5:0];
    for (int s = 0; s < cdec_pkg::STATES; s++) begin
      termination[s] <= termination_of(tail_selected, 3'(s));
    end
  end

  // From state (s1 s2 s3) the termination inputs are s2^s3, s1^s2 and s1,
  // with parities s1^s3, s2 and s1.
  function automatic logic [8:0] termination_of(input logic [5:0][5:0] llr, input logic [2:0] origin);
    logic       s1;
    logic       s2;
    logic       s3;
    logic [5:0] zero_bit;  // tail bits that are 0 from this state
    logic [8:0] sum;
    s1 = origin[2];
    s2 = origin[1];
    s3 = origin[0];
    zero_bit = {~s1, ~s1, ~s2, ~(s1 ^ s2), ~(s1 ^ s3), ~(s2 ^ s3)};
    sum = '0;
    for (int n = 0; n < 6; n++) begin
      if (zero_bit[n]) begin
        sum = sum + 9'(signed'(llr[n]));
      end
    end
    return sum;
  endfunction

  // UNIT INPUTS
  logic                                    step_valid;
  logic                                    step_first;
  logic                                    step_last;
  logic                                    subblock_first;
  logic                                    subblock_last;
  logic                                    step_last_window;
  metrics_t                                termination_init;
  logic [UNITS-1:0][1:0][5:0]              systematic;
  logic [UNITS-1:0][1:0][4:0]              apriori;
  logic [UNITS-1:0][1:0][5:0]              parity;
  logic [UNITS-1:0][1:0][5:0]              picked_first;
  logic [UNITS-1:0][1:0][5:0]              picked_second;

  // The second unit of a memory gets its word in the cycle of its first
  // step, so that step comes straight from the read data.
  for (genvar u = 0; u < UNITS; u++) begin : g_pick
    for (genvar b = 0; b < 2; b++) begin : g_bit
      always_comb begin
        if ((u % CH_UNITS == 1) && (stage[7].phase == 3'd0)) begin
          picked_first[u][b] = ch_read_data[u / CH_UNITS][18 * b + (interleaved ? 12 : 0) +: 6];
          picked_second[u][b] = ch_read_data[u / CH_UNITS][18 * b + 6 +: 6];
        end else begin
          picked_first[u][b] = held_first[u][2 * stage[7].phase + b];
          picked_second[u][b] = held_second[u][2 * stage[7].phase + b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_last <= 1'b0;
      subblock_first <= 1'b0;
      subblock_last <= 1'b0;
      step_last_window <= 1'b0;
    end else begin
      step_valid <= stage[7].valid;
      step_first <= stage[7].first;
      step_last <= stage[7].last;
      subblock_first <= stage[7].subblock_first;
      subblock_last <= stage[7].subblock_last;
      step_last_window <= stage[7].last_window;
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_unit_in
    for (genvar b = 0; b < 2; b++) begin : g_bit
      always_ff @(posedge clk) begin
        if (interleaved) begin
          systematic[u][b] <= {bank_value[u][b][4], bank_value[u][b]};
          apriori[u][b] <= '0;
          parity[u][b] <= picked_first[u][b];
        end else begin
          systematic[u][b] <= picked_first[u][b];
          apriori[u][b] <= first_run ? 5'd0 : bank_value[u][b];
          parity[u][b] <= picked_second[u][b];
        end
      end
    end

    metrics_t alpha_init;
    metrics_t beta_init;

    // Unit 0 starts from the encoder's zero state
    if (u == 0) begin : g_first_unit
      assign alpha_init = FIRST_ALPHA;
    end else begin : g_other_unit
      assign alpha_init = expand(alpha_word[u - 1]);
    end

    if (u == UNITS - 1) begin : g_last_unit
      assign beta_init = step_last_window ? termination_init : expand(next_beta_stored[u]);
    end else begin : g_inner_unit
      assign beta_init = step_last_window ? expand(first_beta_stored[u]) : expand(next_beta_stored[u]);
    end

    cdec_pkg::turbo_in_t bundle;

    always_comb begin
      bundle.step_valid = step_valid;
      bundle.step_first = step_first;
      bundle.step_last = step_last;
      bundle.subblock_first = subblock_first;
      bundle.subblock_last = subblock_last;
      bundle.systematic = systematic[u];
      bundle.apriori = apriori[u];
      bundle.parity = parity[u];
      bundle.alpha_init = alpha_init;
      bundle.beta_init = beta_init;
      bundle.interleaved = interleaved;
      bundle.last_half = last_half;
    end

    assign unit_in[u] = bundle;
  end

  for (genvar s = 0; s < cdec_pkg::STATES; s++) begin : g_termination
    assign termination_init[s] = 12'(signed'(termination[s]));
  end

  function automatic metrics_t expand(input metric_t stored);
    metrics_t metrics;
    metrics[0] = '0;
    for (int s = 1; s < cdec_pkg::STATES; s++) begin
      metrics[s] = 12'(signed'(stored[s]));
    end
    return metrics;
  endfunction

  // COMPLETION
  logic [5:0] windows_written;
  logic [5:0] betas_stored;
  logic       alpha_arrived;

  always_ff @(posedge clk) begin
    if (rst || state == HALF_START) begin
      windows_written <= '0;
      betas_stored <= '0;
      alpha_arrived <= 1'b0;
    end else begin
      if (ext_valid && ext_window_step == 5'd0) begin
        windows_written <= windows_written + 6'd1;
      end
      if (beta_arrival) begin
        betas_stored <= betas_stored + 6'd1;
      end
      if (alpha_arrival) begin
        alpha_arrived <= 1'b1;
      end
    end
  end

  assign drained = (windows_written == last_window + 6'd1)
                && (betas_stored == last_window + 6'd1)
                && alpha_arrived
                && !beta_pending
                && !alpha_pending
                && !route_busy
                && !(|unit_busy);

  // CHECKS
  logic [UNITS-1:0] unit_agrees;

  for (genvar u = 0; u < UNITS; u++) begin : g_agree
    assign unit_agrees[u] = (unit_out[u].ext_valid == unit_out[0].ext_valid)
                         && (!unit_out[0].ext_valid || unit_out[u].ext_step == unit_out[0].ext_step)
                         && (unit_out[u].boundary_beta_valid == unit_out[0].boundary_beta_valid)
                         && (!unit_out[0].boundary_beta_valid || unit_out[u].boundary_window == unit_out[0].boundary_window)
                         && (unit_out[u].boundary_alpha_valid == unit_out[0].boundary_alpha_valid);
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (&unit_agrees) else $error("SISO units out of step");
      assert (!(beta_arrival && beta_pending)) else $error("beta arrived while the previous beta word waits");
      assert (!(alpha_arrival && alpha_pending)) else $error("alpha arrived while the previous alpha word waits");
      assert (!(unit_out[0].ext_valid && state != STREAM && state != DRAIN)) else $error("result outside a half-iteration");
      assert (hold == (stage[2].valid && read_values && |collision)) else $error("read hold differs from this cycle's compare");
    end
  end

endmodule
