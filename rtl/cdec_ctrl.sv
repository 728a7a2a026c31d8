// Block sequencing from load through decode to output, and memory ownership.
module cdec_ctrl (
  input  logic        clk,
  input  logic        rst,

  input  logic        load_request,
  input  logic        loading,
  input  logic        loaded,
  input  logic [45:0] load_descriptor,
  input  logic        load_rejected,
  output logic        load_grant,
  output logic        loaded_taken,

  output logic [45:0] decode_descriptor,
  output logic        turbo_start,
  input  logic        turbo_done,
  input  logic        turbo_failure,
  output logic        ldpc_start,
  input  logic        ldpc_done,
  input  logic        ldpc_failure,
  output logic        unit_enable,
  output logic        ldpc_mode,

  output logic        output_start,
  output logic        output_rejected,
  output logic        output_failure,
  input  logic        output_busy,

  output logic [2:0]  ch_owner,
  output logic [2:0]  bank_owner
);

  // Owner codes of the memory muxes in the top
  localparam logic [2:0] OWNER_NONE = 3'd0;
  localparam logic [2:0] OWNER_INPUT = 3'd1;
  localparam logic [2:0] OWNER_OUTPUT = 3'd2;
  localparam logic [2:0] OWNER_TURBO = 3'd3;
  localparam logic [2:0] OWNER_LDPC = 3'd4;

  // DECODE SLOT
  typedef enum logic [1:0] {
    EMPTY,
    WAITING,
    RUNNING
  } slot_state_t;

  slot_state_t slot;
  logic        slot_rejected;
  logic        decode_done;
  logic        load_ldpc;

  assign ldpc_mode = (decode_descriptor[1:0] == 2'd1);
  assign load_ldpc = (load_descriptor[1:0] == 2'd1);
  assign decode_done = ldpc_mode ? ldpc_done : turbo_done;

  // A turbo load needs only the channel memories. An LDPC load writes the
  // banks, which stay with the output until its last beat.
  assign load_grant = load_request & (slot == EMPTY) & (~load_ldpc | ~output_busy);
  assign loaded_taken = loaded & (slot == EMPTY);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= EMPTY;
      slot_rejected <= 1'b0;
    end else begin
      case (slot)
        EMPTY: begin
          if (loaded_taken) begin
            slot <= WAITING;
            slot_rejected <= load_rejected;
          end
        end
        WAITING: begin
          if (!output_busy) begin
            if (slot_rejected) begin
              slot <= EMPTY;
            end else begin
              slot <= RUNNING;
            end
          end
        end
        default: begin
          if (decode_done) begin
            slot <= EMPTY;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (loaded_taken) begin
      decode_descriptor <= load_descriptor;
    end
  end

  assign turbo_start = (slot == WAITING) & ~output_busy & ~slot_rejected & ~ldpc_mode;
  assign ldpc_start = (slot == WAITING) & ~output_busy & ~slot_rejected & ldpc_mode;

  // OUTPUT HAND-OVER
  assign output_start = ((slot == WAITING) & ~output_busy & slot_rejected)
                      | ((slot == RUNNING) & decode_done);
  assign output_rejected = (slot == WAITING);
  assign output_failure = ldpc_mode ? ldpc_failure : turbo_failure;

  // UNIT CLOCK ENABLE
  // The units keep their clock for a few cycles after done, so that no
  // pipeline valid bit is frozen behind the gate.
  logic [3:0] drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= '0;
      unit_enable <= 1'b0;
    end else begin
      if (slot == RUNNING) begin
        drain <= '1;
      end else if (drain != 4'd0) begin
        drain <= drain - 4'd1;
      end
      unit_enable <= (slot == RUNNING) | (drain != 4'd0) | turbo_start | ldpc_start;
    end
  end

  // MEMORY OWNERS
  always_comb begin
    ch_owner = OWNER_NONE;
    bank_owner = OWNER_NONE;
    if (slot == RUNNING) begin
      ch_owner = ldpc_mode ? OWNER_LDPC : OWNER_TURBO;
      bank_owner = ldpc_mode ? OWNER_LDPC : OWNER_TURBO;
    end else begin
      if (loading && !load_ldpc) begin
        ch_owner = OWNER_INPUT;
      end
      if (loading && load_ldpc) begin
        bank_owner = OWNER_INPUT;
      end else if (output_busy) begin
        bank_owner = OWNER_OUTPUT;
      end
    end
  end

endmodule
