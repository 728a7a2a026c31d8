// QPP interleaver address generators shared by all SISO units.
module cdec_qpp (
  input  logic            clk,
  input  logic            rst,
  input  logic [12:0]     block_size,
  input  logic [8:0]      f1,
  input  logic [9:0]      f2,
  input  logic            natural,              // static in a half-iteration
  input  logic            load,                 // first cycle of a half-iteration
  input  logic            forward_advance,
  input  logic            forward_window_end,   // with forward_advance: last step of a window
  input  logic            forward_hold,         // the forward outputs keep their values
  input  logic            backward_advance,
  input  logic            backward_window_end,  // with backward_advance: first step of a window
  output logic [1:0][5:0] forward_word,         // even, odd; two cycles after forward_advance
  output logic [1:0][3:0] forward_slot,
  output logic [1:0][1:0] forward_quarter,
  output logic [1:0][5:0] forward_word_next,    // forward_word of the next cycle
  output logic [1:0][1:0] forward_quarter_next,
  output logic [1:0][5:0] backward_word,        // two cycles after backward_advance
  output logic [1:0][3:0] backward_slot,
  output logic [1:0][1:0] backward_quarter
);

  typedef logic [12:0] position_t;

  function automatic position_t add_mod(input position_t a, input position_t b, input position_t modulus);
    logic [13:0] sum;
    logic [14:0] reduced;
    sum = {1'b0, a} + {1'b0, b};
    reduced = {1'b0, sum} - {2'b0, modulus};
    return reduced[14] ? sum[12:0] : reduced[12:0];
  endfunction

  function automatic position_t sub_mod(input position_t a, input position_t b, input position_t modulus);
    logic [13:0] difference;
    logic [13:0] restored;
    difference = {1'b0, a} - {1'b0, b};
    restored = difference + {1'b0, modulus};
    return difference[13] ? restored[12:0] : difference[12:0];
  endfunction

  // INTERLEAVER CONSTANTS
  // The chain settles four cycles after the block's fields change, well
  // before the first interleaved half-iteration.
  position_t double_f1;
  position_t double_f2;
  position_t quadruple_f2;
  position_t octuple_f2;
  position_t sum_f1_f2;
  position_t even_step_start;
  position_t odd_step_start;
  position_t quarter;
  position_t half;
  position_t three_quarters;

  always_ff @(posedge clk) begin
    double_f1 <= add_mod(13'(f1), 13'(f1), block_size);
    double_f2 <= add_mod(13'(f2), 13'(f2), block_size);
    quadruple_f2 <= add_mod(double_f2, double_f2, block_size);
    octuple_f2 <= add_mod(quadruple_f2, quadruple_f2, block_size);
    sum_f1_f2 <= add_mod(13'(f1), 13'(f2), block_size);
    even_step_start <= add_mod(double_f1, quadruple_f2, block_size);
    odd_step_start <= add_mod(double_f1, octuple_f2, block_size);
    three_quarters <= quarter + half;
  end

  assign quarter = {2'b0, block_size[12:2]};
  assign half = {1'b0, block_size[12:1]};

  // Natural order is the QPP with f1 = 1 and f2 = 0
  position_t increment;

  always_ff @(posedge clk) begin
    if (load) begin
      increment <= natural ? '0 : octuple_f2;
    end
  end

  // FORWARD PAIR
  position_t [1:0] forward_position;
  position_t [1:0] forward_step;
  position_t [1:0] forward_previous_step;  // step that led to the current position

  always_ff @(posedge clk) begin
    if (load) begin
      forward_position[0] <= '0;
      forward_position[1] <= natural ? 13'd1 : sum_f1_f2;
      forward_step[0] <= natural ? 13'd2 : even_step_start;
      forward_step[1] <= natural ? 13'd2 : odd_step_start;
    end else if (forward_advance) begin
      for (int p = 0; p < 2; p++) begin
        forward_position[p] <= add_mod(forward_position[p], forward_step[p], block_size);
        forward_step[p] <= add_mod(forward_step[p], increment, block_size);
        forward_previous_step[p] <= forward_step[p];
      end
    end
  end

  // WINDOW-END STATES
  // The state at the last step of each window waits here until the
  // write-back of that window begins. Two entries suffice while a unit
  // finishes each window's write-back within two windows of its last step.
  position_t [1:0][1:0] saved_position;
  position_t [1:0][1:0] saved_step;
  logic [1:0]           saved_count;
  logic                 save;
  logic                 restore;

  assign save = forward_advance & forward_window_end;

  always_ff @(posedge clk) begin
    if (rst || load) begin
      saved_count <= '0;
    end else begin
      saved_count <= saved_count + 2'(save) - 2'(restore);
    end
  end

  always_ff @(posedge clk) begin
    if (restore) begin
      saved_position[0] <= saved_position[1];
      saved_step[0] <= saved_step[1];
    end
    if (save) begin
      saved_position[saved_count - 2'(restore)] <= forward_position;
      saved_step[saved_count - 2'(restore)] <= forward_previous_step;
    end
  end

  // BACKWARD PAIR
  position_t [1:0] backward_position;
  position_t [1:0] backward_step;  // step down to the next lower position
  logic            backward_loaded;
  logic            backward_free;

  assign backward_free = ~backward_loaded | (backward_advance & backward_window_end);
  assign restore = backward_free & (saved_count != 2'd0);

  always_ff @(posedge clk) begin
    if (rst || load) begin
      backward_loaded <= 1'b0;
    end else if (backward_free) begin
      backward_loaded <= saved_count != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (restore) begin
      backward_position <= saved_position[0];
      backward_step <= saved_step[0];
    end else if (backward_advance) begin
      for (int p = 0; p < 2; p++) begin
        backward_position[p] <= sub_mod(backward_position[p], backward_step[p], block_size);
        backward_step[p] <= sub_mod(backward_step[p], increment, block_size);
      end
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (!rst && !load) begin
      assert (!(save && saved_count == 2'd2 && !restore)) else $error("window-end states overflow");
      assert (!(backward_advance && !backward_loaded)) else $error("write-back before its window ended");
    end
  end

  // BANK LOCATIONS
  logic [1:0][1:0] forward_pair_quarter;
  logic [1:0][9:0] forward_pair;
  logic [1:0][1:0] backward_pair_quarter;
  logic [1:0][9:0] backward_pair;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      forward_word_next[p] = forward_hold ? forward_word[p] : word_of(forward_pair[p]);
      forward_quarter_next[p] = forward_hold ? forward_quarter[p] : forward_pair_quarter[p];
    end
  end

  always_ff @(posedge clk) begin
    forward_word <= forward_word_next;
    forward_quarter <= forward_quarter_next;
    for (int p = 0; p < 2; p++) begin
      if (!forward_hold) begin
        {forward_pair_quarter[p], forward_pair[p]} <= locate(forward_position[p]);
        forward_slot[p] <= slot_of(forward_pair[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      {backward_pair_quarter[p], backward_pair[p]} <= locate(backward_position[p]);
      backward_quarter[p] <= backward_pair_quarter[p];
      backward_word[p] <= word_of(backward_pair[p]);
      backward_slot[p] <= slot_of(backward_pair[p]);
    end
  end

  // Sub-block of K/4 positions, and bit pair j = (position mod K/4) / 2
  function automatic logic [11:0] locate(input position_t position);
    logic [13:0] above_first;
    logic [13:0] above_second;
    logic [13:0] above_third;
    above_first = {1'b0, position} - {1'b0, quarter};
    above_second = {1'b0, position} - {1'b0, half};
    above_third = {1'b0, position} - {1'b0, three_quarters};
    if (!above_third[13]) begin
      return {2'd3, above_third[10:1]};
    end else if (!above_second[13]) begin
      return {2'd2, above_second[10:1]};
    end else if (!above_first[13]) begin
      return {2'd1, above_first[10:1]};
    end
    return {2'd0, position[10:1]};
  endfunction

  // j / 12 as (j / 4) / 3, with n / 3 = (171 n) >> 9 exact for n below 512
  function automatic logic [5:0] word_of(input logic [9:0] pair);
    logic [7:0]  group;
    logic [16:0] product;
    group = pair[9:2];
    product = (17'(group) << 7) + (17'(group) << 5) + (17'(group) << 3) + (17'(group) << 1) + 17'(group);
    return product[14:9];
  endfunction

  // j mod 12 as 4 ((j / 4) mod 3) + j mod 4; base-4 digits sum to n mod 3
  function automatic logic [3:0] slot_of(input logic [9:0] pair);
    logic [3:0] digits;
    logic [1:0] residue;
    digits = 4'(pair[3:2]) + 4'(pair[5:4]) + 4'(pair[7:6]) + 4'(pair[9:8]);
    residue = 2'(digits % 4'd3);
    return {residue, pair[1:0]};
  endfunction

endmodule
