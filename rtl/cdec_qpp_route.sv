// Turbo routing of bank values to the SISO units and of their results back to the banks.
module cdec_qpp_route #(
  parameter int UNITS = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       reversal,         // f1 mod 4 = 3 in the interleaved half
  input  logic [1:0][3:0]            read_slot,        // even, odd; with the bank read request
  input  logic [1:0][1:0]            read_quarter,     // with the bank read request
  input  logic [7:0][63:0]           bank_read_data,
  output logic [UNITS-1:0][1:0][4:0] read_value,       // five cycles after the request
  input  logic                       write_valid,
  input  logic [UNITS-1:0][1:0][4:0] write_value,
  input  logic [1:0][5:0]            write_word,       // three cycles after write_valid
  input  logic [1:0][3:0]            write_slot,
  input  logic [1:0][1:0]            write_quarter,
  output logic [7:0]                 bank_write_enable,
  output logic [7:0]                 bank_write_enable_next,  // bank_write_enable of the next cycle
  output logic [7:0][5:0]            bank_write_address,
  output logic [7:0][63:0]           bank_write_data,
  output logic [7:0][63:0]           bank_write_mask,
  output logic                       write_busy
);

  localparam int SPACING = 4 / UNITS;  // sub-blocks of K/4 between neighbouring units

  // UNIT ROTATION
  // Unit u sits u f1 sub-blocks after unit 0, and f1 is odd, so only the
  // sign of the step depends on f1.
  logic [UNITS-1:0][1:0] offset;

  for (genvar u = 0; u < UNITS; u++) begin : g_offset
    assign offset[u] = reversal ? 2'(-(u * SPACING)) : 2'(u * SPACING);
  end

  // READ ALIGNMENT
  logic [2:0][1:0][3:0] read_slot_delay;
  logic [3:0][1:0][1:0] read_quarter_delay;

  always_ff @(posedge clk) begin
    read_slot_delay <= {read_slot_delay[1:0], read_slot};
    read_quarter_delay <= {read_quarter_delay[2:0], read_quarter};
  end

  // SLOT SELECTION, BANK SIDE
  logic [1:0][3:0][4:0] selected;  // parity, sub-block

  for (genvar q = 0; q < 4; q++) begin : g_select
    for (genvar p = 0; p < 2; p++) begin : g_parity
      always_ff @(posedge clk) begin
        selected[p][q] <= bank_read_data[2 * q + p][5 * read_slot_delay[2][p] +: 5];
      end
    end
  end

  // READ PERMUTERS, UNIT SIDE
  for (genvar u = 0; u < UNITS; u++) begin : g_read
    for (genvar p = 0; p < 2; p++) begin : g_parity
      always_ff @(posedge clk) begin
        read_value[u][p] <= selected[p][2'(read_quarter_delay[3][p] + offset[u])];
      end
    end
  end

  // WRITE ALIGNMENT, UNIT SIDE
  logic [2:0]                       write_valid_delay;
  logic [2:0][UNITS-1:0][1:0][4:0] write_value_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_delay <= '0;
    end else begin
      write_valid_delay <= {write_valid_delay[1:0], write_valid};
    end
  end

  always_ff @(posedge clk) begin
    write_value_delay <= {write_value_delay[1:0], write_value};
  end

  // WRITE PERMUTERS, BANK SIDE
  // The value goes to every slot, and the mask picks one.
  for (genvar q = 0; q < 4; q++) begin : g_write
    for (genvar p = 0; p < 2; p++) begin : g_parity
      logic                  found;
      logic [4:0]            value;
      logic [UNITS-1:0]      source;
      logic [UNITS-1:0][4:0] candidate;

      for (genvar u = 0; u < UNITS; u++) begin : g_unit
        assign source[u] = 2'(write_quarter[p] + offset[u]) == 2'(q);
        assign candidate[u] = write_value_delay[2][u][p];
      end

      always_comb begin
        found = 1'b0;
        value = '0;
        for (int u = 0; u < UNITS; u++) begin
          if (source[u]) begin
            found = 1'b1;
            value = candidate[u];
          end
        end
      end

      assign bank_write_enable_next[2 * q + p] = write_valid_delay[2] & found;

      always_ff @(posedge clk) begin
        if (rst) begin
          bank_write_enable[2 * q + p] <= 1'b0;
        end else begin
          bank_write_enable[2 * q + p] <= bank_write_enable_next[2 * q + p];
        end
      end

      always_ff @(posedge clk) begin
        bank_write_address[2 * q + p] <= write_word[p];
        bank_write_data[2 * q + p] <= {4'b0, {12{value}}};
      end

      for (genvar s = 0; s < 12; s++) begin : g_slot
        always_ff @(posedge clk) begin
          bank_write_mask[2 * q + p][5 * s +: 5] <= {5{write_slot[p] == 4'(s)}};
        end
      end

      assign bank_write_mask[2 * q + p][63:60] = '0;
    end
  end

  assign write_busy = (|write_valid_delay) | (|bank_write_enable);

endmodule
