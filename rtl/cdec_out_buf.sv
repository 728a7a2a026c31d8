// Hard decisions from the banks into output beats with the status word.
module cdec_out_buf (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          start,        // one-cycle pulse, the fields below valid with it
  input  logic [45:0]                   descriptor,
  input  logic                          rejected,
  input  logic                          failure,
  output logic                          busy,

  output cdec_pkg::bank_request_t [7:0] bank_request,
  input  logic [7:0][63:0]              bank_read_data,

  output logic                          hd_valid,
  output logic [63:0]                   hd_data,
  output logic                          hd_last,
  output logic [15:0]                   hd_status,
  input  logic                          hd_ready,
  output logic                          block_done,   // last beat transfers
  output logic [15:0]                   block_status
);

  localparam int DEPTH = 4;     // chunk buffer, covers the bank read latency

  // BLOCK REGISTERS
  logic        ldpc;
  logic [12:0] block_size;
  logic [1:0]  code_size;
  logic [1:0]  code_rate;
  logic [15:0] status;

  always_ff @(posedge clk) begin
    if (start) begin
      ldpc <= (descriptor[1:0] == 2'd1);
      block_size <= descriptor[26:14];
      code_size <= descriptor[15:14];
      code_rate <= descriptor[17:16];
      status[7:0] <= descriptor[13:6];
      status[9:8] <= descriptor[1:0];
      status[13:10] <= rejected ? 4'd0 : descriptor[5:2];
      status[14] <= failure & ~rejected;
      status[15] <= rejected;
    end
  end

  // READ SEQUENCE
  // Turbo: word w of bank pair 2q, 2q+1 gives 24 decisions in natural order.
  // LDPC: triple t of column block c gives groups 3t to 3t+2, 27 bits.
  typedef enum logic [1:0] {
    IDLE,
    READ,
    ZERO,
    DRAIN
  } read_state_t;

  read_state_t state;
  logic [1:0]  pair;
  logic [5:0]  word;
  logic [9:0]  slots_left;      // values left in each bank of the pair
  logic [9:0]  slots_per_bank;
  logic [4:0]  column;
  logic [1:0]  triple;
  logic [1:0]  last_triple;
  logic [4:0]  last_column;
  logic [2:0]  reserved;        // chunks issued and not yet taken by the packer
  logic        issue;
  logic        issue_last;
  logic [4:0]  issue_length;
  logic        chunk_pop;

  assign slots_per_bank = block_size[12:3];

  always_comb begin
    case (code_size)
      2'd0: last_triple = 2'd0;
      2'd1: last_triple = 2'd1;
      default: last_triple = 2'd2;
    endcase
    case (code_rate)
      2'd0: last_column = 5'd11;
      2'd1: last_column = 5'd15;
      2'd2: last_column = 5'd17;
      default: last_column = 5'd19;
    endcase
  end

  assign issue = (state == READ) & (reserved != 3'(DEPTH));

  always_comb begin
    if (ldpc) begin
      issue_length = 5'd27;
      issue_last = (column == last_column) & (triple == last_triple);
    end else begin
      issue_length = (slots_left > 10'd12) ? 5'd24 : {slots_left[3:0], 1'b0};
      issue_last = (pair == 2'd3) & (slots_left <= 10'd12);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      busy <= 1'b0;
      reserved <= '0;
    end else begin
      reserved <= reserved + 3'(issue) - 3'(chunk_pop);
      case (state)
        IDLE: begin
          if (start) begin
            busy <= 1'b1;
            if (rejected) begin
              state <= ZERO;
            end else begin
              state <= READ;
            end
          end
        end
        READ: begin
          if (issue && issue_last) begin
            state <= DRAIN;
          end
        end
        ZERO: begin
          state <= DRAIN;
        end
        default: begin
          if (block_done) begin
            busy <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pair <= '0;
      word <= '0;
      slots_left <= descriptor[26:17];
      column <= '0;
      triple <= '0;
    end else if (issue && ldpc) begin
      if (triple == last_triple) begin
        triple <= '0;
        column <= column + 5'd1;
      end else begin
        triple <= triple + 2'd1;
      end
    end else if (issue) begin
      if (slots_left <= 10'd12) begin
        pair <= pair + 2'd1;
        word <= '0;
        slots_left <= slots_per_bank;
      end else begin
        word <= word + 6'd1;
        slots_left <= slots_left - 10'd12;
      end
    end
  end

  // Group 8 of a column block sits in bank 4 at the odd word.
  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic ldpc_read;
    logic ninth_group;

    assign ninth_group = (k == 4) & (triple == 2'd2);
    assign ldpc_read = (triple == 2'(k / 3)) | ninth_group;

    always_comb begin
      bank_request[k] = '0;
      if (ldpc) begin
        bank_request[k].read_enable = issue & ldpc_read;
        bank_request[k].read_address = {column, ninth_group};
      end else begin
        bank_request[k].read_enable = issue & (pair == 2'(k / 2));
        bank_request[k].read_address = word;
      end
    end
  end

  // READ RETURN
  logic [2:0]       return_valid;
  logic [2:0][1:0]  return_select;   // pair, or triple
  logic [2:0][4:0]  return_length;
  logic [2:0]       return_last;
  logic [26:0]      chunk;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    return_select <= {return_select[1:0], ldpc ? triple : pair};
    return_length <= {return_length[1:0], issue_length};
    return_last <= {return_last[1:0], issue_last};
  end

  // Decision bits of each bank word: bit 0 of each 5-bit slot, or the sign of
  // each 7-bit slot
  logic [7:0][11:0] turbo_bits;
  logic [7:0][8:0]  ldpc_bits;
  logic [23:0]      turbo_chunk;
  logic [26:0]      ldpc_chunk;

  for (genvar k = 0; k < 8; k++) begin : g_bits
    for (genvar i = 0; i < 12; i++) begin : g_value
      assign turbo_bits[k][i] = bank_read_data[k][5 * i];
    end
    for (genvar i = 0; i < 9; i++) begin : g_app
      assign ldpc_bits[k][i] = bank_read_data[k][7 * i + 6];
    end
  end

  always_comb begin
    logic [11:0] even;
    logic [11:0] odd;
    case (return_select[2])
      2'd0: {odd, even} = {turbo_bits[1], turbo_bits[0]};
      2'd1: {odd, even} = {turbo_bits[3], turbo_bits[2]};
      2'd2: {odd, even} = {turbo_bits[5], turbo_bits[4]};
      default: {odd, even} = {turbo_bits[7], turbo_bits[6]};
    endcase
    for (int i = 0; i < 12; i++) begin
      turbo_chunk[2 * i] = even[i];
      turbo_chunk[2 * i + 1] = odd[i];
    end
    case (return_select[2])
      2'd0: ldpc_chunk = {ldpc_bits[2], ldpc_bits[1], ldpc_bits[0]};
      2'd1: ldpc_chunk = {ldpc_bits[5], ldpc_bits[4], ldpc_bits[3]};
      default: ldpc_chunk = {ldpc_bits[4], ldpc_bits[7], ldpc_bits[6]};
    endcase
  end

  always_comb begin
    chunk = ldpc ? ldpc_chunk : {3'd0, turbo_chunk};
    for (int i = 0; i < 27; i++) begin
      if (5'(i) >= return_length[2]) begin
        chunk[i] = 1'b0;
      end
    end
  end

  // CHUNK BUFFER
  logic [DEPTH-1:0][26:0] chunk_data;
  logic [DEPTH-1:0][4:0]  chunk_length;
  logic [DEPTH-1:0]       chunk_last;
  logic [1:0]             chunk_write;
  logic [1:0]             chunk_read;
  logic [2:0]             chunk_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_write <= '0;
      chunk_read <= '0;
      chunk_count <= '0;
    end else begin
      chunk_write <= chunk_write + 2'(return_valid[2]);
      chunk_read <= chunk_read + 2'(chunk_pop);
      chunk_count <= chunk_count + 3'(return_valid[2]) - 3'(chunk_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid[2]) begin
      chunk_data[chunk_write] <= chunk;
      chunk_length[chunk_write] <= return_length[2];
      chunk_last[chunk_write] <= return_last[2];
    end
  end

  // BEAT PACKER
  logic [63:0] packed_bits;
  logic [6:0]  fill;
  logic        flush_last;      // the block's last bits wait in packed_bits
  logic        zero_pending;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_ready;
  logic [90:0] joined;
  logic [7:0]  joined_fill;

  assign joined = {27'd0, packed_bits} | ({64'd0, chunk_data[chunk_read]} << fill);
  assign joined_fill = {1'b0, fill} + {3'd0, chunk_length[chunk_read]};
  assign chunk_pop = beat_ready & ~flush_last & ~zero_pending & (chunk_count != 3'd0);

  always_comb begin
    beat_valid = 1'b0;
    beat_data = joined[63:0];
    beat_last = 1'b0;
    if (flush_last || zero_pending) begin
      beat_valid = beat_ready;
      beat_data = packed_bits;
      beat_last = 1'b1;
    end else if (chunk_pop) begin
      beat_valid = (joined_fill >= 8'd64) | chunk_last[chunk_read];
      beat_last = chunk_last[chunk_read] & (joined_fill <= 8'd64);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packed_bits <= '0;
      fill <= '0;
      flush_last <= 1'b0;
      zero_pending <= 1'b0;
    end else if (start) begin
      packed_bits <= '0;
      fill <= '0;
      zero_pending <= rejected;
    end else if (beat_ready && (flush_last || zero_pending)) begin
      packed_bits <= '0;
      fill <= '0;
      flush_last <= 1'b0;
      zero_pending <= 1'b0;
    end else if (chunk_pop) begin
      if (joined_fill >= 8'd64) begin
        packed_bits <= {37'd0, joined[90:64]};
        fill <= joined_fill[6:0] - 7'd64;
        flush_last <= chunk_last[chunk_read] & (joined_fill > 8'd64);
      end else if (chunk_last[chunk_read]) begin
        packed_bits <= '0;
        fill <= '0;
      end else begin
        packed_bits <= joined[63:0];
        fill <= joined_fill[6:0];
      end
    end
  end

  // OUTPUT REGISTERS
  // A skid entry in front of the port registers keeps hd_ready out of the
  // packer.
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;

  assign beat_ready = ~skid_valid & (state != IDLE);
  assign block_done = hd_valid & hd_ready & hd_last;
  assign block_status = hd_status;

  always_ff @(posedge clk) begin
    if (rst) begin
      hd_valid <= 1'b0;
      hd_last <= 1'b0;
      hd_status <= '0;
      skid_valid <= 1'b0;
    end else if (!hd_valid || hd_ready) begin
      if (skid_valid) begin
        hd_valid <= 1'b1;
        hd_last <= skid_last;
        hd_status <= skid_last ? status : 16'd0;
        skid_valid <= 1'b0;
      end else begin
        hd_valid <= beat_valid;
        hd_last <= beat_valid & beat_last;
        hd_status <= (beat_valid && beat_last) ? status : 16'd0;
      end
    end else if (beat_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((!hd_valid || hd_ready) && skid_valid) begin
      hd_data <= skid_data;
    end else if (!hd_valid || hd_ready) begin
      hd_data <= beat_data;
    end
    if (beat_valid && hd_valid && !hd_ready) begin
      skid_data <= beat_data;
      skid_last <= beat_last;
    end
  end

endmodule
