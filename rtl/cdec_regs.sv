// Register port, its crossing into the decoder clock, and the decoder-side registers.
module cdec_regs (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        block_done,      // last beat of a block transfers
  input  logic [15:0] block_status
);

  localparam logic [31:0] IDENTIFIER = 32'h4344_4543;

  // PORT STATE
  typedef enum logic [2:0] {
    IDLE,
    LOCAL,
    CROSS_WAIT,
    CROSS_REQUEST,
    ANSWER
  } port_state_t;

  port_state_t state;
  logic        start;
  logic        decoder_side;
  logic        cross_request;
  logic        ack_seen;
  logic        decoder_reset_seen;
  logic [31:0] cross_read_data;
  logic [31:0] local_read_data;
  logic [31:0] scratch;

  assign start = reg_req & (state == IDLE);
  assign decoder_side = (reg_addr[15:8] == 8'h01);

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      state <= IDLE;
      cross_request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      case (state)
        IDLE: begin
          if (start && decoder_side) begin
            state <= CROSS_WAIT;
          end else if (start) begin
            state <= LOCAL;
          end
        end
        LOCAL: begin
          reg_ack <= 1'b1;
          reg_rdata <= local_read_data;
          state <= ANSWER;
        end
        CROSS_WAIT: begin
          if (!ack_seen) begin
            cross_request <= 1'b1;
            state <= CROSS_REQUEST;
          end
        end
        CROSS_REQUEST: begin
          if (ack_seen && !decoder_reset_seen) begin
            cross_request <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= cross_read_data;
            state <= ANSWER;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // LOCAL REGISTERS
  logic scratch_write;
  logic scratch_clk;

  assign scratch_write = (state == LOCAL) & reg_we & (reg_addr[15:2] == 14'd1);

  always_comb begin
    local_read_data = '0;
    if (!reg_we && reg_addr[15:2] == 14'd0) begin
      local_read_data = IDENTIFIER;
    end
    if (!reg_we && reg_addr[15:2] == 14'd1) begin
      local_read_data = scratch;
    end
  end

  cdec_clock_gate u_scratch_gate (
    .clk       (reg_clk),
    .enable    (scratch_write),
    .rst       (reg_rst),
    .scan_en   (scan_en),
    .gated_clk (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (reg_rst) begin
      scratch <= '0;
    end else if (scratch_write) begin
      scratch <= reg_wdata;
    end
  end

  // HELD ACCESS
  // Plain load enable and no reset: a clock gate would open during reg_rst and
  // change an access that the decoder side may still be performing.
  logic        cross_write;
  logic [5:0]  cross_word;
  logic [31:0] cross_data;

  always_ff @(posedge reg_clk) begin
    if (start && decoder_side) begin
      cross_write <= reg_we;
      cross_word <= reg_addr[7:2];
      cross_data <= reg_wdata;
    end
  end

  // RETURN SYNCHRONIZERS
  // The acknowledge synchronizer is not reset, so that after reg_rst the port
  // still waits for an abandoned handshake to fall.
  logic cross_ack;

  cdec_sync u_ack_sync (
    .clk      (reg_clk),
    .rst      (1'b0),
    .async_in (cross_ack),
    .sync_out (ack_seen)
  );

  cdec_sync u_decoder_reset_sync (
    .clk      (reg_clk),
    .rst      (reg_rst),
    .async_in (rst),
    .sync_out (decoder_reset_seen)
  );

  // DECODER-SIDE HANDSHAKE
  // The request synchronizer and the acknowledge survive rst, so that an access
  // performed before a decoder reset is not performed again after it, and one
  // not yet performed is performed once the reset ends.
  logic request_seen;
  logic perform;

  cdec_sync u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (cross_request),
    .sync_out (request_seen)
  );

  assign perform = request_seen & ~cross_ack & ~rst;

  always_ff @(posedge clk) begin
    cross_ack <= request_seen & (cross_ack | ~rst);
  end

  // DECODER-SIDE REGISTERS
  logic        access_write;
  logic        access_clk;
  logic        statistics_clk;
  logic [31:0] dec_scratch;
  logic [31:0] dec_writes;
  logic [31:0] blocks;
  logic [31:0] failures;
  logic [31:0] errors;
  logic [15:0] last_status;
  logic [31:0] read_value;

  assign access_write = perform & cross_write;

  cdec_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (access_write),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (rst) begin
      dec_scratch <= '0;
      dec_writes <= '0;
    end else if (access_write) begin
      dec_writes <= dec_writes + 32'd1;
      if (cross_word == 6'd0) begin
        dec_scratch <= cross_data;
      end
    end
  end

  cdec_clock_gate u_statistics_gate (
    .clk       (clk),
    .enable    (block_done),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (statistics_clk)
  );

  always_ff @(posedge statistics_clk) begin
    if (rst) begin
      blocks <= '0;
      failures <= '0;
      errors <= '0;
      last_status <= '0;
    end else if (block_done) begin
      blocks <= blocks + 32'd1;
      failures <= failures + 32'(block_status[14]);
      errors <= errors + 32'(block_status[15]);
      last_status <= block_status;
    end
  end

  // DECODER-SIDE READ
  always_comb begin
    case (cross_word)
      6'd0: read_value = dec_scratch;
      6'd1: read_value = dec_writes;
      6'd2: read_value = blocks;
      6'd3: read_value = failures;
      6'd4: read_value = errors;
      6'd5: read_value = {16'd0, last_status};
      default: read_value = '0;
    endcase
  end

  // Held for the register side with a plain load enable, for the same reason
  // as the held access.
  always_ff @(posedge clk) begin
    if (perform) begin
      cross_read_data <= cross_write ? 32'd0 : read_value;
    end
  end

endmodule
