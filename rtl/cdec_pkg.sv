// Widths and the bundles that pass between the decoder's units.
package cdec_pkg;

  // SIZES
  localparam int MAX_UNITS = 4;
  localparam int LANES = 8;
  localparam int BANKS = 8;
  localparam int STATES = 8;
  localparam int LLR_W = 6;
  localparam int VALUE_W = 5;
  localparam int APP_W = 7;
  localparam int METRIC_W = 12;
  localparam int STORED_W = 8;
  localparam int STEP_W = 11;       // radix-4 step in a sub-block, up to 1535 with two units
  localparam int WINDOW_W = 6;      // window in a sub-block, up to 47 with two units

  // MEMORY REQUESTS
  typedef struct packed {
    logic        read_enable;
    logic [5:0]  read_address;
    logic        write_enable;
    logic [5:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;        // 1 writes the bit
  } bank_request_t;

  typedef struct packed {
    logic         enable;
    logic         write_enable;
    logic [7:0]   address;
    logic [255:0] write_data;
  } ch_request_t;

  // TURBO STEP STREAM INTO A SISO UNIT
  typedef struct packed {
    logic                                step_valid;
    logic                                step_first;      // first step of a window
    logic                                step_last;       // last step of a window
    logic                                subblock_first;  // with step_first: window 0, alpha_init valid
    logic                                subblock_last;   // with step_last: last window of the sub-block
    logic [1:0][LLR_W-1:0]               systematic;      // bits 2m, 2m+1: x, or V sign-extended
    logic [1:0][VALUE_W-1:0]             apriori;         // V in the natural half, else 0
    logic [1:0][LLR_W-1:0]               parity;
    logic [STATES-1:0][METRIC_W-1:0]     alpha_init;
    logic [STATES-1:0][METRIC_W-1:0]     beta_init;       // valid with step_last
    logic                                interleaved;     // static in a half-iteration
    logic                                last_half;       // static in a half-iteration
  } turbo_in_t;

  // TURBO RESULTS FROM A SISO UNIT
  typedef struct packed {
    logic                                ext_valid;
    logic [STEP_W-1:0]                   ext_step;        // reverse order inside a window
    logic [1:0][VALUE_W-1:0]             ext_data;        // bank values for bits 2m, 2m+1
    logic                                ext_changed;     // last half: a decision differs from its input sign
    logic                                boundary_beta_valid;
    logic [WINDOW_W-1:0]                 boundary_window;
    logic [STATES-1:0][STORED_W-1:0]     boundary_beta;   // stored metric at the window's first step
    logic                                boundary_alpha_valid;
    logic [STATES-1:0][STORED_W-1:0]     boundary_alpha;  // stored metric at the sub-block's end
    logic                                busy;
  } turbo_out_t;

endpackage
