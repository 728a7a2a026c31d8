// Descriptor register and check, and the packing of LLR beats into the memories.
module cdec_in_buf #(
  parameter int UNITS = 4
) (
  input  logic                            clk,
  input  logic                            rst,

  input  logic                            desc_valid,
  input  logic [63:0]                     desc_data,
  output logic                            desc_ready,
  input  logic                            llr_valid,
  input  logic [191:0]                    llr_data,
  output logic                            llr_ready,

  output logic                            load_request,   // checked block waits for its memories
  input  logic                            load_grant,
  output logic                            loaded,         // every beat taken and written
  input  logic                            loaded_taken,
  output logic [45:0]                     descriptor,
  output logic                            rejected,
  output logic                            loading,        // memory writes in progress

  output cdec_pkg::ch_request_t [1:0]     ch_request,
  output cdec_pkg::bank_request_t [7:0]   bank_request,
  output logic [11:0][5:0]                tail
);

  localparam int SLOTS = 42;   // LLRs in a channel word, and rotator width

  // DESCRIPTOR FIELDS
  logic [1:0]  mode;
  logic [3:0]  iterations;
  logic [12:0] block_size;
  logic [1:0]  code_size;
  logic [8:0]  f1;
  logic [9:0]  f2;
  logic [9:0]  beats;              // LLR beats that follow the descriptor

  assign mode = descriptor[1:0];
  assign iterations = descriptor[5:2];
  assign block_size = descriptor[26:14];
  assign code_size = descriptor[15:14];
  assign f1 = descriptor[35:27];
  assign f2 = descriptor[45:36];

  // DESCRIPTOR CHECK
  logic size_valid;
  logic turbo_valid;
  logic accepted;
  logic [15:0] turbo_llrs;
  logic [10:0] turbo_beats;
  logic [10:0] code_beats;         // beats that a valid code needs
  logic        beats_match;

  always_comb begin
    size_valid = 1'b0;
    if (block_size >= 13'd40 && block_size <= 13'd512 && block_size[2:0] == 3'd0) begin
      size_valid = 1'b1;
    end
    if (block_size >= 13'd528 && block_size <= 13'd1024 && block_size[3:0] == 4'd0) begin
      size_valid = 1'b1;
    end
    if (block_size >= 13'd1056 && block_size <= 13'd2048 && block_size[4:0] == 5'd0) begin
      size_valid = 1'b1;
    end
    if (block_size >= 13'd2112 && block_size <= 13'd6144 && block_size[5:0] == 6'd0) begin
      size_valid = 1'b1;
    end
  end

  assign turbo_valid = size_valid
                     & f1[0]
                     & ({4'd0, f1} < block_size)
                     & ~f2[0]
                     & ({3'd0, f2} < block_size);

  assign turbo_llrs = {3'd0, block_size} + {2'd0, block_size, 1'b0} + 16'd43;
  assign turbo_beats = turbo_llrs[15:5];

  always_comb begin
    case (code_size)
      2'd0: code_beats = 11'd21;
      2'd1: code_beats = 11'd41;
      default: code_beats = 11'd61;
    endcase
    if (mode == 2'd0) begin
      code_beats = turbo_beats;
    end
  end

  assign beats_match = ({1'b0, beats} == code_beats);

  always_comb begin
    case (mode)
      2'd0: accepted = turbo_valid;
      2'd1: accepted = (code_size != 2'd3);
      default: accepted = 1'b0;
    endcase
    if (iterations == 4'd0 || !beats_match) begin
      accepted = 1'b0;
    end
  end

  // BLOCK STATE
  typedef enum logic [3:0] {
    EMPTY,
    CHECK,
    DECIDE,
    WAIT_GRANT,
    LOAD,
    DROP,
    FINISH,
    LOADED
  } load_state_t;

  load_state_t state;
  load_state_t state_next;
  logic [10:0] beats_left;        // beats still to accept
  logic [10:0] beats_left_next;
  logic        ldpc;              // block is LDPC, static from CHECK on
  logic        load_finished;     // last memory write issued this cycle
  logic        desc_take;
  logic        llr_take;
  logic        fifo_pop;
  logic [1:0]  fifo_count;        // beats in the buffer
  logic [1:0]  fifo_count_next;
  logic        flush_pending;     // a region's last part word still to write

  assign desc_take = desc_valid & desc_ready;
  assign llr_take = llr_valid & llr_ready;

  always_comb begin
    state_next = state;
    case (state)
      EMPTY: begin
        if (desc_take) begin
          state_next = CHECK;
        end
      end
      CHECK: begin
        state_next = DECIDE;
      end
      DECIDE: begin
        if (!rejected) begin
          state_next = WAIT_GRANT;
        end else if (beats_left == 11'd0) begin
          state_next = LOADED;
        end else begin
          state_next = DROP;
        end
      end
      WAIT_GRANT: begin
        if (load_grant) begin
          state_next = LOAD;
        end
      end
      LOAD: begin
        if (load_finished) begin
          state_next = FINISH;
        end
      end
      DROP: begin
        if (beats_left == 11'd0 && fifo_count == 2'd0) begin
          state_next = LOADED;
        end
      end
      FINISH: begin
        state_next = LOADED;
      end
      default: begin
        if (loaded_taken) begin
          state_next = EMPTY;
        end
      end
    endcase
  end

  // Every block takes the beats its descriptor gives, and a rejected one
  // drops them, so that the stream stays aligned whatever the fault.
  always_comb begin
    beats_left_next = beats_left;
    if (state == CHECK) begin
      beats_left_next = {1'b0, beats};
    end else if (llr_take) begin
      beats_left_next = beats_left - 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= EMPTY;
      desc_ready <= 1'b0;
      beats_left <= '0;
      rejected <= 1'b0;
      ldpc <= 1'b0;
    end else begin
      state <= state_next;
      desc_ready <= (state_next == EMPTY);
      beats_left <= beats_left_next;
      if (state == CHECK) begin
        rejected <= ~accepted;
        ldpc <= (mode == 2'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (desc_take) begin
      descriptor <= desc_data[45:0];
      beats <= desc_data[55:46];
    end
  end

  assign load_request = (state == WAIT_GRANT);
  assign loaded = (state == LOADED);
  assign loading = (state == LOAD) | (state == FINISH);

  // LLR BEAT BUFFER
  // Two entries, so that llr_ready can come from a flop and still take a beat
  // every cycle.
  logic               fifo_head;
  logic [1:0][191:0]  fifo_data;
  logic [191:0]       beat;           // head of the buffer

  assign fifo_count_next = fifo_count + {1'b0, llr_take} - {1'b0, fifo_pop};
  assign beat = fifo_data[fifo_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
      fifo_head <= 1'b0;
      llr_ready <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      fifo_head <= fifo_head ^ fifo_pop;
      llr_ready <= (state == LOAD || state == DROP)
                 & (llr_take ? (beats_left > 11'd1) : (beats_left != 11'd0))
                 & (fifo_count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (llr_take) begin
      fifo_data[fifo_head ^ fifo_count[0]] <= llr_data;
    end
  end

  // PASS CONTROL
  // Each cycle one pass takes LLRs of the head beat into the rotator, and the
  // writes are formed from its registered output one cycle later.
  logic       beat_ready;
  logic       flush_go;
  logic [5:0] rotation;

  assign beat_ready = (state == LOAD) & (fifo_count != 2'd0) & ~flush_pending;
  assign flush_go = (state == LOAD) & flush_pending;

  // Turbo: a pass ends at the end of the beat or of a region, which is one
  // unit's channel words or the tail
  logic [2:0]  segment;          // unit, or UNITS for the tail
  logic [13:0] segment_left;     // LLRs left in the region
  logic        segment_short;    // segment_left is 32 or less
  logic [13:0] segment_next;     // region length after this one
  logic [5:0]  fill;             // slots filled in the word register
  logic [5:0]  offset;           // LLRs of the head beat already taken
  logic [7:0]  word;             // word of the region
  logic [12:0] unit_bits;
  logic [13:0] unit_llrs;
  logic [5:0]  available;
  logic [5:0]  take;
  logic [6:0]  fill_end;
  logic        segment_end;
  logic        word_full;
  logic [6:0]  fill_rest;

  assign unit_bits = (UNITS == 4) ? {2'd0, block_size[12:2]} : {1'b0, block_size[12:1]};
  assign unit_llrs = {1'b0, unit_bits} + {unit_bits, 1'b0};
  assign segment_next = (segment + 3'd1 == 3'(UNITS)) ? 14'd12 : unit_llrs;
  // Both outcomes of the region end are formed before the compare selects one.
  logic [13:0] segment_rest;
  logic [6:0]  fill_beat_end;
  logic [6:0]  fill_segment_end;

  assign available = 6'd32 - offset;
  assign segment_end = segment_short & (available >= segment_left[5:0]);
  assign take = segment_end ? segment_left[5:0] : available;
  assign segment_rest = segment_left - {8'd0, available};
  assign fill_beat_end = {1'b0, fill} + {1'b0, available};
  assign fill_segment_end = {1'b0, fill} + {1'b0, segment_left[5:0]};
  assign fill_end = segment_end ? fill_segment_end : fill_beat_end;
  assign word_full = (fill_end >= 7'(SLOTS));
  assign fill_rest = fill_end - 7'(SLOTS);

  // LDPC: a pass writes the groups of nine LLRs at positions j and j + 1 of
  // the head beat. Two consecutive groups never share a bank.
  logic [3:0]  groups_per_column;
  logic [3:0]  beat_slot;        // slot of the head beat's first LLR in its group
  logic [2:0]  group_count;      // groups that the head beat touches
  logic [2:0]  position;         // j
  logic [3:0]  group;            // group at position j in its column block
  logic [4:0]  column;
  logic [10:0] llrs_left;        // LLRs of the codeword not yet taken
  logic [3:0]  next_group;       // group at position j + 1
  logic [4:0]  next_column;
  logic [3:0]  after_group;      // group at position j + 2
  logic [4:0]  after_column;
  logic        second;           // position j + 1 is in the beat
  logic        beat_done;
  logic [3:0]  last_group;
  logic [4:0]  last_column;
  logic [3:0]  following_slot;
  logic [10:0] following_left;
  logic [2:0]  following_count;
  logic [5:0]  slot_end;

  function automatic logic [2:0] groups_touched(input logic [3:0] slot, input logic [10:0] left);
    logic [5:0] last_slot;
    last_slot = {2'd0, slot} + ((left > 11'd32) ? 6'd31 : left[5:0] - 6'd1);
    if (last_slot >= 6'd36) begin
      return 3'd5;
    end else if (last_slot >= 6'd27) begin
      return 3'd4;
    end else if (last_slot >= 6'd18) begin
      return 3'd3;
    end else if (last_slot >= 6'd9) begin
      return 3'd2;
    end
    return 3'd1;
  endfunction

  always_comb begin
    if (group + 4'd1 == groups_per_column) begin
      next_group = 4'd0;
      next_column = column + 5'd1;
    end else begin
      next_group = group + 4'd1;
      next_column = column;
    end
    if (next_group + 4'd1 == groups_per_column) begin
      after_group = 4'd0;
      after_column = next_column + 5'd1;
    end else begin
      after_group = next_group + 4'd1;
      after_column = next_column;
    end
  end

  assign second = (position + 3'd1 < group_count);
  assign beat_done = (position + 3'd2 >= group_count);
  assign slot_end = {2'd0, beat_slot} + ((llrs_left > 11'd32) ? 6'd32 : llrs_left[5:0]);

  // The next beat starts in the beat's last group, unless that group ends with
  // the beat (first slot 4).
  always_comb begin
    last_group = second ? next_group : group;
    last_column = second ? next_column : column;
    if (beat_slot == 4'd4) begin
      last_group = second ? after_group : next_group;
      last_column = second ? after_column : next_column;
    end
  end

  assign following_slot = (beat_slot >= 4'd4) ? beat_slot - 4'd4 : beat_slot + 4'd5;
  assign following_left = llrs_left - 11'd32;
  assign following_count = groups_touched(following_slot, following_left);

  always_comb begin
    fifo_pop = 1'b0;
    load_finished = 1'b0;
    if (state == DROP) begin
      fifo_pop = (fifo_count != 2'd0);
    end else if (beat_ready && ldpc) begin
      fifo_pop = beat_done;
      load_finished = beat_done & (llrs_left <= 11'd32);
    end else if (beat_ready) begin
      load_finished = segment_end & (segment == 3'(UNITS));
      fifo_pop = ~segment_end | (segment_left[5:0] == available) | load_finished;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      case (code_size)
        2'd0: groups_per_column <= 4'd3;
        2'd1: groups_per_column <= 4'd6;
        default: groups_per_column <= 4'd9;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT_GRANT) begin
      segment <= '0;
      segment_left <= unit_llrs;
      segment_short <= (unit_llrs <= 14'd32);
      fill <= '0;
      offset <= '0;
      word <= '0;
      flush_pending <= 1'b0;
      beat_slot <= '0;
      group_count <= 3'd4;
      position <= '0;
      group <= '0;
      column <= '0;
      llrs_left <= (code_size == 2'd0) ? 11'd648 : (code_size == 2'd1) ? 11'd1296 : 11'd1944;
    end else if (beat_ready && ldpc) begin
      if (beat_done) begin
        beat_slot <= following_slot;
        group_count <= following_count;
        position <= '0;
        group <= last_group;
        column <= last_column;
        llrs_left <= following_left;
      end else begin
        position <= position + 3'd2;
        group <= after_group;
        column <= after_column;
      end
    end else if (flush_go) begin
      flush_pending <= 1'b0;
      segment <= segment + 3'd1;
      segment_left <= segment_next;
      segment_short <= (segment_next <= 14'd32);
      fill <= '0;
      word <= '0;
    end else if (beat_ready) begin
      offset <= fifo_pop ? 6'd0 : offset + take;
      if (segment_end && word_full && fill_rest != 7'd0) begin
        flush_pending <= 1'b1;
        word <= word + 8'd1;
        fill <= fill_rest[5:0];
      end else if (segment_end) begin
        segment <= segment + 3'd1;
        segment_left <= segment_next;
      segment_short <= (segment_next <= 14'd32);
        fill <= '0;
        word <= '0;
      end else begin
        segment_left <= segment_rest;
        segment_short <= (segment_rest <= 14'd32);
        fill <= word_full ? fill_rest[5:0] : fill_end[5:0];
        word <= word + {7'd0, word_full};
      end
    end
  end

  // ROTATOR
  // Slot i receives beat LLR (i - rotation) mod 42. In LDPC mode this aligns
  // the beat to its groups of nine.
  logic [SLOTS-1:0][5:0] beat_slots;
  logic [SLOTS-1:0][5:0] rotated;

  assign rotation = ldpc ? {2'd0, beat_slot}
                         : ((fill >= offset) ? fill - offset : fill + 6'(SLOTS) - offset);

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      beat_slots[i] = (i < 32) ? beat[6 * i +: 6] : 6'd0;
    end
  end

  always_comb begin
    logic [SLOTS-1:0][5:0] stage;
    logic [SLOTS-1:0][5:0] shifted;
    stage = beat_slots;
    for (int k = 0; k < 6; k++) begin
      for (int i = 0; i < SLOTS; i++) begin
        shifted[i] = stage[(i + SLOTS - ((1 << k) % SLOTS)) % SLOTS];
      end
      if (rotation[k]) begin
        stage = shifted;
      end
    end
    rotated = stage;
  end

  // SLOT MASKS AND GROUPS
  logic [SLOTS+8:0]     valid_mask;     // aligned slots that hold LLRs of the codeword
  logic [1:0][8:0][5:0] group_data;     // groups at positions j and j + 1
  logic [1:0][8:0]      group_valid;

  always_comb begin
    for (int i = 0; i < SLOTS + 9; i++) begin
      valid_mask[i] = (i < SLOTS) & (6'(i) >= {2'd0, beat_slot}) & (6'(i) < slot_end);
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_group
    logic [8:0][5:0] data;
    logic [8:0]      valid;

    always_comb begin
      data = '0;
      valid = '0;
      for (int j = 0; j < 5; j++) begin
        if (position + 3'(h) == 3'(j)) begin
          for (int i = 0; i < 9; i++) begin
            if (9 * j + i < SLOTS) begin
              data[i] = rotated[9 * j + i];
            end
            valid[i] = valid_mask[9 * j + i];
          end
        end
      end
    end

    assign group_data[h] = data;
    assign group_valid[h] = valid;
  end

  // WRITE STAGE REGISTERS
  typedef enum logic [1:0] {
    NO_WRITE,
    WORD_WRITE,
    FLUSH_WRITE,
    TAIL_WRITE
  } write_kind_t;

  write_kind_t           write_kind;
  logic                  write_channel;
  logic [7:0]            write_address;
  logic [SLOTS-1:0][5:0] rotated_q;      // rotated beat, or the two LDPC groups
  logic [5:0]            fill_q;
  logic [6:0]            fill_end_q;
  logic                  word_full_q;
  logic [SLOTS-1:0]      merge_mask;     // write word slots taken from the rotated beat
  logic [SLOTS-1:0]      load_mask;      // word register slots loaded from the rotated beat
  logic                  word_load;
  logic [SLOTS-1:0][5:0] word_q;
  logic                  bank_write;
  logic                  second_q;
  logic [1:0][2:0]       group_bank;
  logic [1:0][5:0]       group_address;
  logic [1:0][8:0]       group_valid_q;
  logic                  unit_half;

  assign unit_half = (UNITS == 4) ? segment[0] : 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_kind <= NO_WRITE;
      word_load <= 1'b0;
      bank_write <= 1'b0;
    end else begin
      write_kind <= NO_WRITE;
      word_load <= 1'b0;
      bank_write <= beat_ready & ldpc;
      if (flush_go) begin
        write_kind <= FLUSH_WRITE;
      end else if (beat_ready && !ldpc) begin
        word_load <= 1'b1;
        if (segment == 3'(UNITS)) begin
          if (segment_end) begin
            write_kind <= TAIL_WRITE;
          end
        end else if (word_full || segment_end) begin
          write_kind <= WORD_WRITE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_ready || flush_go) begin
      if (ldpc) begin
        rotated_q <= {{(SLOTS - 18){6'd0}}, group_data};
      end else begin
        rotated_q <= rotated;
      end
      fill_q <= fill;
      fill_end_q <= fill_end;
      word_full_q <= word_full;
      write_channel <= (UNITS == 4) ? segment[1] : segment[0];
      write_address <= (unit_half ? 8'd110 : 8'd0) + word;
      second_q <= second;
      group_bank[0] <= (group == 4'd8) ? 3'd4 : group[2:0];
      group_bank[1] <= (next_group == 4'd8) ? 3'd4 : next_group[2:0];
      group_address[0] <= {column, group == 4'd8};
      group_address[1] <= {next_column, next_group == 4'd8};
      group_valid_q <= group_valid;
    end
  end

  // WRITE STAGE
  logic [SLOTS-1:0][5:0] merged;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      merge_mask[i] = (6'(i) >= fill_q) & (word_full_q | (7'(i) < fill_end_q));
      load_mask[i] = word_full_q ? (7'(i + SLOTS) < fill_end_q) : merge_mask[i];
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    assign merged[i] = merge_mask[i] ? rotated_q[i] : word_q[i];

    always_ff @(posedge clk) begin
      if (word_load && load_mask[i]) begin
        word_q[i] <= rotated_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_kind == TAIL_WRITE) begin
      for (int t = 0; t < 12; t++) begin
        tail[t] <= merged[t];
      end
    end
  end

  logic [255:0] channel_word;

  assign channel_word = {4'd0, (write_kind == FLUSH_WRITE) ? word_q : merged};

  for (genvar c = 0; c < 2; c++) begin : g_channel
    assign ch_request[c].enable = (write_kind == WORD_WRITE || write_kind == FLUSH_WRITE)
                                & (write_channel == 1'(c));
    assign ch_request[c].write_enable = 1'b1;
    assign ch_request[c].address = write_address;
    assign ch_request[c].write_data = channel_word;
  end

  // APP values are the LLRs sign-extended to seven bits.
  logic [1:0][62:0] group_app;

  for (genvar h = 0; h < 2; h++) begin : g_app
    for (genvar i = 0; i < 9; i++) begin : g_slot
      assign group_app[h][7 * i +: 7] = {rotated_q[9 * h + i][5], rotated_q[9 * h + i]};
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic        first_hit;
    logic        second_hit;
    logic [62:0] group_mask;

    assign first_hit = (group_bank[0] == 3'(k));
    assign second_hit = second_q & (group_bank[1] == 3'(k));

    always_comb begin
      for (int i = 0; i < 9; i++) begin
        group_mask[7 * i +: 7] = {7{first_hit ? group_valid_q[0][i] : group_valid_q[1][i]}};
      end
    end

    assign bank_request[k].read_enable = 1'b0;
    assign bank_request[k].read_address = '0;
    assign bank_request[k].write_enable = bank_write & (first_hit | second_hit);
    assign bank_request[k].write_address = first_hit ? group_address[0] : group_address[1];
    assign bank_request[k].write_data = {1'b0, first_hit ? group_app[0] : group_app[1]};
    assign bank_request[k].write_mask = {1'b0, group_mask};
  end

endmodule
