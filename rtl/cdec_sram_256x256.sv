// One 256 x 256 single-port SRAM macro with registered request and read data.
module cdec_sram_256x256 (
  input  logic                  clk,
  input  cdec_pkg::ch_request_t request,
  output logic [255:0]          read_data
);

  // REQUEST REGISTERS
  logic         enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [255:0] write_data;

  always_ff @(posedge clk) begin
    enable <= request.enable;
    write_enable <= request.write_enable;
    address <= request.address;
    write_data <= request.write_data;
  end

  // MACRO
  logic [255:0] macro_data;

  fakeram7_256x256 u_mem (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (macro_data)
  );

  // READ DATA REGISTER
  logic read_returned;  // macro output holds a new word

  always_ff @(posedge clk) begin
    read_returned <= enable & ~write_enable;
  end

  always_ff @(posedge clk) begin
    if (read_returned) begin
      read_data <= macro_data;
    end
  end

endmodule
