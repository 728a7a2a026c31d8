// Flip-flop buffer of one window's turbo inputs, one write and one registered read a cycle.
module cdec_window_buffer #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             write_enable,
  input  logic [4:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic [4:0]       read_address,
  output logic [WIDTH-1:0] read_data
);

  // ENTRIES
  logic [WIDTH-1:0] entry [32];

  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    cdec_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable && (write_address == 5'(i))),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entry[i] = value;
  end

  // READ PORT
  // A read returns the entry as it was before a write in the same cycle.
  always_ff @(posedge clk) begin
    read_data <= entry[read_address];
  end

endmodule
