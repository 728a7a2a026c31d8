// Layered LDPC decoding: bank reads and write-backs, check-message words and the layer barrier.
module cdec_ldpc_ctrl
  import cdec_pkg::*;
  import cdec_ldpc_pkg::check_in_t;
  import cdec_ldpc_pkg::check_out_t;
  import cdec_ldpc_pkg::message_t;
  import cdec_ldpc_pkg::MESSAGE_W;
  import cdec_ldpc_pkg::MESSAGES_PER_WORD;
  import cdec_ldpc_pkg::wrap_group;
#(
  parameter int UNITS = 4
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        start,
  input  logic [1:0]                  code_size,
  input  logic [1:0]                  code_rate,
  input  logic [3:0]                  iterations,
  output logic                        done,
  output logic                        failure,

  output ch_request_t [1:0]           ch_request,
  input  logic [1:0][255:0]           ch_read_data,
  output bank_request_t [7:0]         bank_request,
  input  logic [7:0][63:0]            bank_read_data,

  output check_in_t [UNITS-1:0]       check_in,
  input  check_out_t [UNITS-1:0]      check_out
);

  localparam int ROWS = (UNITS == 4) ? 27 : 9;
  localparam int POSITIONS = ROWS / 9 + 1;
  localparam int SECOND_FIRST_ROW = LANES * UNITS / 2;                 // first row kept in CH1
  localparam int FIRST_WORDS = (SECOND_FIRST_ROW + MESSAGES_PER_WORD - 1) / MESSAGES_PER_WORD;
  localparam int SECOND_WORDS = (ROWS - SECOND_FIRST_ROW + MESSAGES_PER_WORD - 1) / MESSAGES_PER_WORD;
  localparam int WORDS = FIRST_WORDS;                                  // the larger of the two
  localparam int PASS_STRIDE = (UNITS == 4) ? 4 : 2;                   // CH words set aside for one pass

  localparam int NET_DELAY = 3;        // read presented to read data at the bank wrapper
  localparam int FILL_DELAY = 5;       // read presented to APP at the lanes
  localparam int DRAIN_DELAY = 6;      // last read of a pass to the cycle before its first drain
  localparam int MESSAGE_READ_DELAY = 3;  // first read of a pass to the first old message read

  // LAYER SEQUENCER
  logic       next_layer;
  logic       drain_start;
  logic       read_valid;
  logic       read_first;
  logic       read_last;
  logic [4:0] read_edge;
  logic [4:0] read_column;
  logic [3:0] read_group;
  logic [3:0] read_slot;
  logic [6:0] read_pass;
  logic       read_layer_end;
  logic       read_iteration_end;
  logic       read_first_iteration;
  logic       read_last_iteration;
  logic       write_valid;
  logic       write_first;
  logic       write_last;
  logic [4:0] write_edge;
  logic [4:0] write_column;
  logic [3:0] write_group;
  logic [3:0] write_slot;
  logic [6:0] write_pass;
  logic       write_layer_end;
  logic       write_iteration_end;
  logic       write_last_iteration;
  logic [4:0] last_edge;
  logic [1:0] size;

  cdec_layer_seq #(.UNITS(UNITS)) u_layer_seq (
    .clk                  (clk),
    .rst                  (rst),
    .start                (start),
    .code_size            (code_size),
    .code_rate            (code_rate),
    .iterations           (iterations),
    .next_layer           (next_layer),
    .drain_start          (drain_start),
    .read_valid           (read_valid),
    .read_first           (read_first),
    .read_last            (read_last),
    .read_edge            (read_edge),
    .read_column          (read_column),
    .read_group           (read_group),
    .read_slot            (read_slot),
    .read_pass            (read_pass),
    .read_layer_end       (read_layer_end),
    .read_iteration_end   (read_iteration_end),
    .read_first_iteration (read_first_iteration),
    .read_last_iteration  (read_last_iteration),
    .write_valid          (write_valid),
    .write_first          (write_first),
    .write_last           (write_last),
    .write_edge           (write_edge),
    .write_column         (write_column),
    .write_group          (write_group),
    .write_slot           (write_slot),
    .write_pass           (write_pass),
    .write_layer_end      (write_layer_end),
    .write_iteration_end  (write_iteration_end),
    .write_last_iteration (write_last_iteration),
    .last_edge            (last_edge),
    .size                 (size)
  );

  // LANE SIGNALS
  logic [ROWS-1:0][6:0] lane_app;
  logic [ROWS-1:0][6:0] lane_result;
  logic [ROWS-1:0]      lane_changed;
  logic [7:0]           net_write_enable;
  logic [7:0][62:0]     net_write_data;
  logic [7:0][8:0]      net_write_slots;
  logic [UNITS-1:0][LANES-1:0][6:0] unit_app;
  logic [UNITS-1:0][LANES-1:0]      unit_message_load;
  message_t [UNITS-1:0][LANES-1:0]  unit_message_in;
  logic [UNITS-1:0][LANES-1:0][6:0] unit_result;
  logic [UNITS-1:0][LANES-1:0]      unit_changed;
  message_t [UNITS-1:0][LANES-1:0]  unit_message;

  // READ EDGE, LOOKUP STAGE
  logic                      read_lookup_valid;
  logic                      read_lookup_first;
  logic                      read_lookup_last;
  logic [4:0]                read_lookup_edge;
  logic [4:0]                read_lookup_column;
  logic [3:0]                read_lookup_group;
  logic [3:0]                read_lookup_slot;
  logic [6:0]                read_lookup_pass;
  logic                      read_lookup_layer_end;
  logic                      read_lookup_iteration_end;
  logic                      read_lookup_first_iteration;
  logic                      read_lookup_last_iteration;

  always_ff @(posedge clk) begin
    read_lookup_first <= read_first;
    read_lookup_last <= read_last;
    read_lookup_edge <= read_edge;
    read_lookup_column <= read_column;
    read_lookup_group <= read_group;
    read_lookup_slot <= read_slot;
    read_lookup_pass <= read_pass;
    read_lookup_layer_end <= read_layer_end;
    read_lookup_iteration_end <= read_iteration_end;
    read_lookup_first_iteration <= read_first_iteration;
    read_lookup_last_iteration <= read_last_iteration;
    if (rst) begin
      read_lookup_valid <= 1'b0;
    end else begin
      read_lookup_valid <= read_valid;
    end
  end

  // Group 8 of a column block shares bank 4 with group 4 at the odd word.
  // Four cyclically consecutive groups never hold both.
  logic [POSITIONS-1:0][2:0] read_lookup_bank;
  logic [7:0]                read_lookup_enable;
  logic [7:0]                read_lookup_odd;

  always_comb begin
    read_lookup_enable = '0;
    read_lookup_odd = '0;
    for (int k = 0; k < POSITIONS; k++) begin
      logic [3:0] group;
      group = wrap_group({1'b0, read_lookup_group} + 5'(k), size);
      read_lookup_bank[k] = (group == 4'd8) ? 3'd4 : group[2:0];
      for (int b = 0; b < 8; b++) begin
        if (read_lookup_bank[k] == 3'(b)) begin
          read_lookup_enable[b] = read_lookup_valid;
        end
      end
      if (group == 4'd8) begin
        read_lookup_odd[4] = 1'b1;
      end
    end
  end

  // READ REQUEST
  logic [7:0]                read_request_enable;
  logic [7:0][5:0]           read_request_address;
  logic                      read_request_valid;
  logic                      read_request_first;
  logic                      read_request_last;
  logic [4:0]                read_request_edge;
  logic                      read_request_layer_end;
  logic                      read_request_first_iteration;
  logic [POSITIONS-1:0][2:0] read_request_bank;
  logic [3:0]                read_request_slot;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      read_request_address[b] <= {read_lookup_column, read_lookup_odd[b]};
    end
    read_request_first <= read_lookup_first;
    read_request_last <= read_lookup_last;
    read_request_edge <= read_lookup_edge;
    read_request_layer_end <= read_lookup_layer_end;
    read_request_first_iteration <= read_lookup_first_iteration;
    read_request_bank <= read_lookup_bank;
    read_request_slot <= read_lookup_slot;
    if (rst) begin
      read_request_enable <= '0;
      read_request_valid <= 1'b0;
    end else begin
      read_request_enable <= read_lookup_enable;
      read_request_valid <= read_lookup_valid;
    end
  end

  // ROTATION CONTROL AT THE READ DATA
  logic [NET_DELAY-2:0][POSITIONS-1:0][2:0] net_bank_delay;
  logic [NET_DELAY-2:0][3:0]                net_slot_delay;
  logic [POSITIONS-1:0][2:0]                net_read_bank;
  logic [3:0]                               net_read_slot;

  always_ff @(posedge clk) begin
    net_bank_delay[0] <= read_request_bank;
    net_slot_delay[0] <= read_request_slot;
    for (int i = 1; i < NET_DELAY - 1; i++) begin
      net_bank_delay[i] <= net_bank_delay[i-1];
      net_slot_delay[i] <= net_slot_delay[i-1];
    end
    net_read_bank <= net_bank_delay[NET_DELAY-2];
    net_read_slot <= net_slot_delay[NET_DELAY-2];
  end

  // FILL CONTROL AT THE LANES
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic [4:0] edge_index;
    logic       first_iteration;
  } fill_t;

  fill_t [FILL_DELAY-1:0] fill_delay;
  fill_t                  fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_delay <= '0;
    end else begin
      fill_delay[0].valid <= read_request_valid;
      fill_delay[0].first <= read_request_first;
      fill_delay[0].last <= read_request_last;
      fill_delay[0].edge_index <= read_request_edge;
      fill_delay[0].first_iteration <= read_request_first_iteration;
      for (int i = 1; i < FILL_DELAY; i++) begin
        fill_delay[i] <= fill_delay[i-1];
      end
    end
  end

  assign fill = fill_delay[FILL_DELAY-1];

  // OLD MESSAGE READS
  // The words of the next pass are read in the fourth to sixth cycle of a
  // pass. The words of a finished pass are written in the second to fourth
  // cycle of its drain, which are the eighth to tenth cycle of the pass that
  // follows and spill into the first cycles of the one after it when rows are
  // short. Rows have at least seven edges, so reads and writes never meet.
  logic                                        message_read_start;
  logic [6:0]                                  message_read_pass;
  logic [MESSAGE_READ_DELAY+WORDS+2:0]         message_read_delay;
  logic [WORDS-1:0]                            message_read;
  logic [WORDS-1:0]                            message_arrival;

  assign message_read_start = read_lookup_valid && read_lookup_first
                              && !(read_lookup_iteration_end && read_lookup_last_iteration)
                              && (!read_lookup_first_iteration || read_lookup_iteration_end);

  always_ff @(posedge clk) begin
    if (message_read_start) begin
      message_read_pass <= read_lookup_iteration_end ? 7'd0 : read_lookup_pass + 7'd1;
    end
    if (rst) begin
      message_read_delay <= '0;
    end else begin
      message_read_delay <= {message_read_delay[MESSAGE_READ_DELAY+WORDS+1:0], message_read_start};
    end
  end

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      message_read[w] = message_read_delay[MESSAGE_READ_DELAY + w];
      message_arrival[w] = message_read_delay[MESSAGE_READ_DELAY + w + 3];
    end
  end

  // CHECK MESSAGE WORDS
  logic [WORDS-1:0]                 message_write_word;   // one-hot, the word written in this cycle
  logic [6:0]                       message_write_pass;
  logic [1:0]                       message_write;
  logic [WORDS-1:0][255:0]          first_words;
  logic [WORDS-1:0][255:0]          second_words;

  always_ff @(posedge clk) begin
    if (write_valid && write_first) begin
      message_write_pass <= write_pass;
    end
    if (rst) begin
      message_write_word <= '0;
    end else begin
      message_write_word <= {message_write_word[WORDS-2:0], write_valid && write_first && !write_last_iteration};
    end
  end

  assign message_write[0] = |message_write_word[FIRST_WORDS-1:0];
  assign message_write[1] = |message_write_word[SECOND_WORDS-1:0];

  for (genvar j = 0; j < WORDS * MESSAGES_PER_WORD; j++) begin : g_message_slot
    localparam int FIRST_ROW = j;
    localparam int SECOND_ROW = SECOND_FIRST_ROW + j;

    if (FIRST_ROW < SECOND_FIRST_ROW) begin : g_first
      assign first_words[j / MESSAGES_PER_WORD][MESSAGE_W * (j % MESSAGES_PER_WORD) +: MESSAGE_W] = unit_message[FIRST_ROW / LANES][FIRST_ROW % LANES];
    end else begin : g_first_unused
      assign first_words[j / MESSAGES_PER_WORD][MESSAGE_W * (j % MESSAGES_PER_WORD) +: MESSAGE_W] = '0;
    end

    if (SECOND_ROW < ROWS) begin : g_second
      assign second_words[j / MESSAGES_PER_WORD][MESSAGE_W * (j % MESSAGES_PER_WORD) +: MESSAGE_W] = unit_message[SECOND_ROW / LANES][SECOND_ROW % LANES];
    end else begin : g_second_unused
      assign second_words[j / MESSAGES_PER_WORD][MESSAGE_W * (j % MESSAGES_PER_WORD) +: MESSAGE_W] = '0;
    end
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_message_word
    assign first_words[w][255:MESSAGES_PER_WORD * MESSAGE_W] = '0;
    assign second_words[w][255:MESSAGES_PER_WORD * MESSAGE_W] = '0;
  end

  for (genvar m = 0; m < 2; m++) begin : g_memory
    localparam int MEMORY_WORDS = (m == 0) ? FIRST_WORDS : SECOND_WORDS;

    always_comb begin
      ch_request[m] = '0;
      for (int w = 0; w < MEMORY_WORDS; w++) begin
        if (message_read[w]) begin
          ch_request[m].enable = 1'b1;
          ch_request[m].address = 8'(PASS_STRIDE * message_read_pass + w);
        end
      end
      if (message_write[m]) begin
        ch_request[m].enable = 1'b1;
        ch_request[m].write_enable = 1'b1;
      end
      for (int w = 0; w < MEMORY_WORDS; w++) begin
        if (message_write_word[w]) begin
          ch_request[m].address = 8'(PASS_STRIDE * message_write_pass + w);
          ch_request[m].write_data = (m == 0) ? first_words[w] : second_words[w];
        end
      end
    end
  end

  // LANE INPUTS
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      localparam int ROW = LANES * u + l;
      localparam int MEMORY = (ROW < SECOND_FIRST_ROW) ? 0 : 1;
      localparam int MEMORY_ROW = ROW - MEMORY * SECOND_FIRST_ROW;

      if (ROW < ROWS) begin : g_used
        assign unit_app[u][l] = lane_app[ROW];
        assign unit_message_load[u][l] = message_arrival[MEMORY_ROW / MESSAGES_PER_WORD];
        assign unit_message_in[u][l] = ch_read_data[MEMORY][MESSAGE_W * (MEMORY_ROW % MESSAGES_PER_WORD) +: MESSAGE_W];
        assign lane_result[ROW] = unit_result[u][l];
        assign lane_changed[ROW] = unit_changed[u][l];
      end else begin : g_unused
        assign unit_app[u][l] = '0;
        assign unit_message_load[u][l] = 1'b0;
        assign unit_message_in[u][l] = '0;
      end
    end

    assign check_in[u].fill_valid = fill.valid;
    assign check_in[u].fill_first = fill.first;
    assign check_in[u].fill_last = fill.last;
    assign check_in[u].fill_edge = fill.edge_index;
    assign check_in[u].pass_last_edge = last_edge;
    assign check_in[u].first_iteration = fill.first_iteration;
    assign check_in[u].app = unit_app[u];
    assign check_in[u].message_load = unit_message_load[u];
    assign check_in[u].message_in = unit_message_in[u];
    assign check_in[u].drain_valid = write_valid;
    assign check_in[u].drain_edge = write_edge;
    assign unit_result[u] = check_out[u].app;
    assign unit_changed[u] = check_out[u].changed;
    assign unit_message[u] = check_out[u].message;
  end

  // DRAIN START
  logic [DRAIN_DELAY-1:0] drain_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_delay <= '0;
    end else begin
      drain_delay <= {drain_delay[DRAIN_DELAY-2:0], read_request_valid && read_request_last};
    end
  end

  assign drain_start = drain_delay[DRAIN_DELAY-1];

  // WRITE EDGE, LOOKUP STAGE
  logic       write_lookup_valid;
  logic       write_lookup_first;
  logic       write_lookup_last;
  logic [4:0] write_lookup_column;
  logic [3:0] write_lookup_group;
  logic [3:0] write_lookup_slot;
  logic       write_lookup_layer_end;
  logic       write_lookup_iteration_end;
  logic       write_lookup_last_iteration;

  always_ff @(posedge clk) begin
    write_lookup_first <= write_first;
    write_lookup_last <= write_last;
    write_lookup_column <= write_column;
    write_lookup_group <= write_group;
    write_lookup_slot <= write_slot;
    write_lookup_layer_end <= write_layer_end;
    write_lookup_iteration_end <= write_iteration_end;
    write_lookup_last_iteration <= write_last_iteration;
    if (rst) begin
      write_lookup_valid <= 1'b0;
    end else begin
      write_lookup_valid <= write_valid;
    end
  end

  logic [POSITIONS-1:0][2:0] write_lookup_bank;
  logic                      write_lookup_odd;

  always_comb begin
    write_lookup_odd = 1'b0;
    for (int k = 0; k < POSITIONS; k++) begin
      logic [3:0] group;
      group = wrap_group({1'b0, write_lookup_group} + 5'(k), size);
      write_lookup_bank[k] = (group == 4'd8) ? 3'd4 : group[2:0];
      if (group == 4'd8) begin
        write_lookup_odd = 1'b1;
      end
    end
  end

  // WRITE EDGE AT THE LANE RESULTS
  logic                      write_result_valid;
  logic                      write_result_first;
  logic                      write_result_last;
  logic [4:0]                write_result_column;
  logic                      write_result_odd;
  logic [POSITIONS-1:0][2:0] write_result_bank;
  logic [3:0]                write_result_slot;
  logic                      write_result_layer_end;
  logic                      write_result_iteration_end;
  logic                      write_result_last_iteration;

  always_ff @(posedge clk) begin
    write_result_first <= write_lookup_first;
    write_result_last <= write_lookup_last;
    write_result_column <= write_lookup_column;
    write_result_odd <= write_lookup_odd;
    write_result_bank <= write_lookup_bank;
    write_result_slot <= write_lookup_slot;
    write_result_layer_end <= write_lookup_layer_end;
    write_result_iteration_end <= write_lookup_iteration_end;
    write_result_last_iteration <= write_lookup_last_iteration;
    if (rst) begin
      write_result_valid <= 1'b0;
    end else begin
      write_result_valid <= write_lookup_valid;
    end
  end

  // SHIFT NETWORK

  cdec_shift_net #(.UNITS(UNITS)) u_shift_net (
    .clk               (clk),
    .rst               (rst),
    .bank_read_data    (bank_read_data),
    .read_bank         (net_read_bank),
    .read_offset       (net_read_slot),
    .lane_app          (lane_app),
    .write_valid       (write_result_valid),
    .lane_result       (lane_result),
    .write_bank        (write_result_bank),
    .write_offset      (write_result_slot),
    .bank_write_enable (net_write_enable),
    .bank_write_data   (net_write_data),
    .bank_write_slots  (net_write_slots)
  );

  // WRITE ADDRESS
  logic [4:0] write_request_column;
  logic       write_request_odd;

  always_ff @(posedge clk) begin
    write_request_column <= write_result_column;
    write_request_odd <= write_result_odd;
  end

  // BANK REQUESTS
  function automatic logic [63:0] slot_mask(input logic [8:0] slots);
    logic [63:0] mask;
    mask = '0;
    for (int i = 0; i < 9; i++) begin
      mask[7 * i +: 7] = {7{slots[i]}};
    end
    return mask;
  endfunction

  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign bank_request[b].read_enable = read_request_enable[b];
    assign bank_request[b].read_address = read_request_address[b];
    assign bank_request[b].write_enable = net_write_enable[b];
    assign bank_request[b].write_address = {write_request_column, write_request_odd && (b == 4)};
    assign bank_request[b].write_data = {1'b0, net_write_data[b]};
    assign bank_request[b].write_mask = slot_mask(net_write_slots[b]);
  end

  // LAYER BARRIER AND COMPLETION
  // The sequencer issues the next layer four cycles before its first read
  // reaches the banks, which is then one cycle after this layer's last write.
  logic       final_pass_end;
  logic [1:0] done_delay;

  assign next_layer = write_last && write_layer_end && !(write_iteration_end && write_last_iteration);
  assign final_pass_end = write_result_valid && write_result_last && write_result_iteration_end && write_result_last_iteration;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_delay <= '0;
      failure <= 1'b0;
    end else begin
      done_delay <= {done_delay[0], final_pass_end};
      if (start) begin
        failure <= 1'b0;
      end else if (write_result_valid && write_result_last_iteration && |lane_changed) begin
        failure <= 1'b1;
      end
    end
  end

  assign done = done_delay[1];

  // WRITE-BACK BOUND
  // Cycles since the last read of the two most recent passes, kept only for
  // the assertion below.
  logic       read_parity;
  logic       write_parity;
  logic       first_write_presented;
  logic [1:0][3:0] since_last_read;


  always_ff @(posedge clk) begin
    if (rst) begin
      read_parity <= 1'b0;
      write_parity <= 1'b0;
      first_write_presented <= 1'b0;
      since_last_read <= '1;
    end else begin
      first_write_presented <= write_result_valid && write_result_first;
      for (int p = 0; p < 2; p++) begin
        if (read_request_valid && read_request_last && read_parity == 1'(p)) begin
          since_last_read[p] <= 4'd1;
        end else if (since_last_read[p] != 4'hF) begin
          since_last_read[p] <= since_last_read[p] + 4'd1;
        end
      end
      if (read_request_valid && read_request_last) begin
        read_parity <= !read_parity;
      end
      if (first_write_presented) begin
        write_parity <= !write_parity;
      end
    end
  end

  assert property (@(posedge clk) rst || !first_write_presented || since_last_read[write_parity] <= 4'd12)
    else $error("first APP write of a pass %0d cycles after its last read", since_last_read[write_parity]);

  // LAYER BARRIER CHECK
  // Set by a layer's last read and cleared once its last write has been
  // presented; no read may be presented while it is set.
  logic       layer_end_written;
  logic       layer_writes_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      layer_end_written <= 1'b0;
      layer_writes_pending <= 1'b0;
    end else begin
      layer_end_written <= write_result_valid && write_result_last && write_result_layer_end;
      if (read_request_valid && read_request_last && read_request_layer_end) begin
        layer_writes_pending <= 1'b1;
      end else if (layer_end_written) begin
        layer_writes_pending <= 1'b0;
      end
    end
  end

  assert property (@(posedge clk) rst || !(read_request_valid && layer_writes_pending))
    else $error("a layer's first read comes before the previous layer's last write");

  assert property (@(posedge clk) rst || !(message_write[0] && |message_read) && !(message_write[1] && |message_read))
    else $error("check-message read and write meet on one port");

  // BANK WORD CHECK
  // Pass q writes edge e d_c + 9 cycles after it read it, and pass q + k
  // reads edge e k d_c cycles after pass q, so a read and a write of one word
  // could meet only if (k - 1) d_c = 9. No 802.11 row has 9 edges and the
  // layer barrier keeps layers apart, so the reads need no hold.
  logic [7:0] bank_word_shared;

  for (genvar b = 0; b < 8; b++) begin : g_bank_check
    assign bank_word_shared[b] = bank_request[b].read_enable && bank_request[b].write_enable
                              && (bank_request[b].read_address == bank_request[b].write_address);
  end

  assert property (@(posedge clk) rst || !(|bank_word_shared))
    else $error("a bank read meets a write of the same word");

endmodule
