// One 64 x 64 register file macro with registered request and read data.
module cdec_rf_64x64 (
  input  logic                    clk,
  input  cdec_pkg::bank_request_t request,
  output logic [63:0]             read_data
);

  // REQUEST REGISTERS
  logic        read_enable;
  logic [5:0]  read_address;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  always_ff @(posedge clk) begin
    read_enable <= request.read_enable;
    read_address <= request.read_address;
    write_enable <= request.write_enable;
    write_address <= request.write_address;
    write_data <= request.write_data;
    write_mask <= request.write_mask;
  end

  // MACRO
  logic [63:0] macro_data;

  fakeregfile_64x64 u_mem (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // READ DATA REGISTER
  logic read_returned;  // macro output holds a new word

  always_ff @(posedge clk) begin
    read_returned <= read_enable;
  end

  always_ff @(posedge clk) begin
    if (read_returned) begin
      read_data <= macro_data;
    end
  end

endmodule
