// SABINE-CDEC, the LDPC and turbo channel decoder slice.
module cdec #(
  parameter int SISO_UNITS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,
  input  logic         llr_valid,
  output logic         llr_ready,
  input  logic [191:0] llr_data,

  output logic         hd_valid,
  input  logic         hd_ready,
  output logic [63:0]  hd_data,
  output logic         hd_last,
  output logic [15:0]  hd_status,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  import cdec_pkg::*;

  if (SISO_UNITS != 2 && SISO_UNITS != 4) begin : g_units_check
    $error("SISO_UNITS must be 2 or 4");
  end

  // Owner codes of the memory muxes, as cdec_ctrl drives them
  localparam logic [2:0] OWNER_INPUT = 3'd1;
  localparam logic [2:0] OWNER_OUTPUT = 3'd2;
  localparam logic [2:0] OWNER_TURBO = 3'd3;
  localparam logic [2:0] OWNER_LDPC = 3'd4;

  // Chains are stitched by the flow after placement.
  assign scan_out = '0;

  // RESETS
  logic rst;
  logic reg_rst;
  logic port_close;
  logic reg_port_close;

  cdec_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .port_close (port_close),
    .rst        (rst)
  );

  cdec_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_n_in   (reg_rst_n),
    .test_mode  (test_mode),
    .port_close (reg_port_close),
    .rst        (reg_rst)
  );

  // PORT HANDSHAKES
  // A handshake closes one edge before its logic is reset and opens at the edge
  // that releases it. Both gating terms are flops of the port's own clock, so
  // the ports change only at its edges, and the inputs are masked with them so
  // that the logic counts exactly the transfers that the neighbour sees.
  logic        decoder_closed;
  logic        register_closed;
  logic        desc_valid_open;
  logic        llr_valid_open;
  logic        hd_ready_open;
  logic        reg_req_open;
  logic        desc_ready_q;
  logic        llr_ready_q;
  logic        hd_valid_q;
  logic        hd_last_q;
  logic [15:0] hd_status_q;
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;

  assign decoder_closed = port_close | rst;
  assign register_closed = reg_port_close | reg_rst;

  assign desc_ready = desc_ready_q & ~decoder_closed;
  assign llr_ready = llr_ready_q & ~decoder_closed;
  assign hd_valid = hd_valid_q & ~decoder_closed;
  assign hd_last = hd_last_q & hd_valid;
  assign hd_status = hd_status_q & {16{hd_valid}};
  assign reg_ack = reg_ack_q & ~register_closed;
  assign reg_rdata = reg_rdata_q & {32{reg_ack}};

  assign desc_valid_open = desc_valid & ~decoder_closed;
  assign llr_valid_open = llr_valid & ~decoder_closed;
  assign hd_ready_open = hd_ready & ~decoder_closed;
  assign reg_req_open = reg_req & ~register_closed;

  // BLOCK CONTROL
  logic        load_request;
  logic        load_grant;
  logic        loading;
  logic        loaded;
  logic        loaded_taken;
  logic [45:0] load_descriptor;
  logic        load_rejected;
  logic [45:0] decode_descriptor;
  logic        turbo_start;
  logic        turbo_done;
  logic        turbo_failure;
  logic        ldpc_start;
  logic        ldpc_done;
  logic        ldpc_failure;
  logic        unit_enable;
  logic        ldpc_mode;
  logic        output_start;
  logic        output_rejected;
  logic        output_failure;
  logic        output_busy;
  logic [2:0]  ch_owner;
  logic [2:0]  bank_owner;
  logic        block_done;
  logic [15:0] block_status;

  cdec_ctrl u_ctrl (
    .clk               (clk),
    .rst               (rst),
    .load_request      (load_request),
    .loading           (loading),
    .loaded            (loaded),
    .load_descriptor   (load_descriptor),
    .load_rejected     (load_rejected),
    .load_grant        (load_grant),
    .loaded_taken      (loaded_taken),
    .decode_descriptor (decode_descriptor),
    .turbo_start       (turbo_start),
    .turbo_done        (turbo_done),
    .turbo_failure     (turbo_failure),
    .ldpc_start        (ldpc_start),
    .ldpc_done         (ldpc_done),
    .ldpc_failure      (ldpc_failure),
    .unit_enable       (unit_enable),
    .ldpc_mode         (ldpc_mode),
    .output_start      (output_start),
    .output_rejected   (output_rejected),
    .output_failure    (output_failure),
    .output_busy       (output_busy),
    .ch_owner          (ch_owner),
    .bank_owner        (bank_owner)
  );

  // INPUT AND OUTPUT BUFFERS
  ch_request_t [1:0]   input_ch_request;
  bank_request_t [7:0] input_bank_request;
  bank_request_t [7:0] output_bank_request;
  logic [11:0][5:0]    tail;
  logic [1:0][255:0]   ch_read_data;
  logic [7:0][63:0]    bank_read_data;

  cdec_in_buf #(
    .UNITS (SISO_UNITS)
  ) u_in_buf (
    .clk          (clk),
    .rst          (rst),
    .desc_valid   (desc_valid_open),
    .desc_data    (desc_data),
    .desc_ready   (desc_ready_q),
    .llr_valid    (llr_valid_open),
    .llr_data     (llr_data),
    .llr_ready    (llr_ready_q),
    .load_request (load_request),
    .load_grant   (load_grant),
    .loaded       (loaded),
    .loaded_taken (loaded_taken),
    .descriptor   (load_descriptor),
    .rejected     (load_rejected),
    .loading      (loading),
    .ch_request   (input_ch_request),
    .bank_request (input_bank_request),
    .tail         (tail)
  );

  cdec_out_buf u_out_buf (
    .clk            (clk),
    .rst            (rst),
    .start          (output_start),
    .descriptor     (decode_descriptor),
    .rejected       (output_rejected),
    .failure        (output_failure),
    .busy           (output_busy),
    .bank_request   (output_bank_request),
    .bank_read_data (bank_read_data),
    .hd_valid       (hd_valid_q),
    .hd_data        (hd_data),
    .hd_last        (hd_last_q),
    .hd_status      (hd_status_q),
    .hd_ready       (hd_ready_open),
    .block_done     (block_done),
    .block_status   (block_status)
  );

  // REGISTERS
  cdec_regs u_regs (
    .reg_clk      (reg_clk),
    .reg_rst      (reg_rst),
    .reg_req      (reg_req_open),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack_q),
    .reg_rdata    (reg_rdata_q),
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .block_done   (block_done),
    .block_status (block_status)
  );

  // DECODE CONTROLLERS
  ch_request_t [1:0]                      turbo_ch_request;
  bank_request_t [7:0]                    turbo_bank_request;
  ch_request_t [1:0]                      ldpc_ch_request;
  bank_request_t [7:0]                    ldpc_bank_request;
  turbo_in_t [SISO_UNITS-1:0]             unit_in;
  turbo_out_t [SISO_UNITS-1:0]            unit_out;
  cdec_ldpc_pkg::check_in_t [SISO_UNITS-1:0]  check_in;
  cdec_ldpc_pkg::check_out_t [SISO_UNITS-1:0] check_out;

  cdec_turbo_ctrl #(
    .UNITS (SISO_UNITS)
  ) u_turbo_ctrl (
    .clk            (clk),
    .rst            (rst),
    .start          (turbo_start),
    .block_size     (decode_descriptor[26:14]),
    .f1             (decode_descriptor[35:27]),
    .f2             (decode_descriptor[45:36]),
    .iterations     (decode_descriptor[5:2]),
    .tail           (tail),
    .done           (turbo_done),
    .failure        (turbo_failure),
    .ch_request     (turbo_ch_request),
    .ch_read_data   (ch_read_data),
    .bank_request   (turbo_bank_request),
    .bank_read_data (bank_read_data),
    .unit_in        (unit_in),
    .unit_out       (unit_out)
  );

  cdec_ldpc_ctrl #(
    .UNITS (SISO_UNITS)
  ) u_ldpc_ctrl (
    .clk            (clk),
    .rst            (rst),
    .start          (ldpc_start),
    .code_size      (decode_descriptor[15:14]),
    .code_rate      (decode_descriptor[17:16]),
    .iterations     (decode_descriptor[5:2]),
    .done           (ldpc_done),
    .failure        (ldpc_failure),
    .ch_request     (ldpc_ch_request),
    .ch_read_data   (ch_read_data),
    .bank_request   (ldpc_bank_request),
    .bank_read_data (bank_read_data),
    .check_in       (check_in),
    .check_out      (check_out)
  );

  // SISO UNITS
  for (genvar u = 0; u < SISO_UNITS; u++) begin : g_unit
    cdec_siso u_siso (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .unit_enable (unit_enable),
      .ldpc_mode   (ldpc_mode),
      .turbo_in    (unit_in[u]),
      .turbo_out   (unit_out[u]),
      .check_in    (check_in[u]),
      .check_out   (check_out[u])
    );
  end

  // MEMORY OWNERSHIP
  ch_request_t [1:0]   ch_request;
  bank_request_t [7:0] bank_request;

  always_comb begin
    case (ch_owner)
      OWNER_INPUT: ch_request = input_ch_request;
      OWNER_TURBO: ch_request = turbo_ch_request;
      OWNER_LDPC: ch_request = ldpc_ch_request;
      default: ch_request = '0;
    endcase
    case (bank_owner)
      OWNER_INPUT: bank_request = input_bank_request;
      OWNER_OUTPUT: bank_request = output_bank_request;
      OWNER_TURBO: bank_request = turbo_bank_request;
      OWNER_LDPC: bank_request = ldpc_bank_request;
      default: bank_request = '0;
    endcase
  end

  // MEMORIES
  cdec_sram_256x256 u_ch0 (
    .clk       (clk),
    .request   (ch_request[0]),
    .read_data (ch_read_data[0])
  );

  cdec_sram_256x256 u_ch1 (
    .clk       (clk),
    .request   (ch_request[1]),
    .read_data (ch_read_data[1])
  );

  for (genvar i = 0; i < 8; i++) begin : g_bank
    cdec_rf_64x64 u_bank (
      .clk       (clk),
      .request   (bank_request[i]),
      .read_data (bank_read_data[i])
    );
  end

endmodule
