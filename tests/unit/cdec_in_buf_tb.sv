// Input buffer fed with descriptor and LLR streams, checked at the memory writes.
module cdec_in_buf_tb #(
  parameter int UNITS = 2
);

  localparam int MAX_BLOCKS = 32;
  localparam int MAX_BEATS = 4096;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // DESIGN
  logic                           desc_valid = 1'b0;
  logic [63:0]                    desc_data = '0;
  logic                           desc_ready;
  logic                           llr_valid = 1'b0;
  logic [191:0]                   llr_data = '0;
  logic                           llr_ready;
  logic                           load_request;
  logic                           loaded;
  logic [45:0]                    descriptor;
  logic                           rejected;
  logic                           loading;
  cdec_pkg::ch_request_t [1:0]    ch_request;
  cdec_pkg::bank_request_t [7:0]  bank_request;
  logic [11:0][5:0]               tail;

  // The block controller's slot is always free here.
  cdec_in_buf #(
    .UNITS (UNITS)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .desc_ready   (desc_ready),
    .llr_valid    (llr_valid),
    .llr_data     (llr_data),
    .llr_ready    (llr_ready),
    .load_request (load_request),
    .load_grant   (load_request),
    .loaded       (loaded),
    .loaded_taken (loaded),
    .descriptor   (descriptor),
    .rejected     (rejected),
    .loading      (loading),
    .ch_request   (ch_request),
    .bank_request (bank_request),
    .tail         (tail)
  );

  // MEMORY IMAGES
  logic [255:0] channel [2][256];
  logic [63:0]  bank [8][64];

  task automatic clear_memories();
    for (int c = 0; c < 2; c++)
      for (int w = 0; w < 256; w++)
        channel[c][w] = {8{32'h5A5A_A5A5}};
    for (int b = 0; b < 8; b++)
      for (int w = 0; w < 64; w++)
        bank[b][w] = {2{32'h5A5A_A5A5}};
  endtask

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++)
      if (ch_request[c].enable && ch_request[c].write_enable)
        channel[c][ch_request[c].address] <= ch_request[c].write_data;
    for (int b = 0; b < 8; b++)
      if (bank_request[b].write_enable)
        bank[b][bank_request[b].write_address] <= (bank[b][bank_request[b].write_address] & ~bank_request[b].write_mask)
                                                | (bank_request[b].write_data & bank_request[b].write_mask);
  end

  // BLOCK LIST
  logic [63:0]  block_descriptor [MAX_BLOCKS];
  logic         block_rejected [MAX_BLOCKS];
  int           block_beats [MAX_BLOCKS];       // beats the demapper sends
  int           block_first [MAX_BLOCKS];       // first of them in the beat list
  int           block_count = 0;
  logic [191:0] beat_list [MAX_BEATS];
  int           beat_count = 0;

  function automatic logic [63:0] turbo_descriptor(input int k, input int f1, input int f2, input int iterations,
                                                   input int beats);
    logic [63:0] word;
    word = '0;
    word[5:2] = 4'(iterations);
    word[13:6] = 8'(block_count);
    word[26:14] = 13'(k);
    word[35:27] = 9'(f1);
    word[45:36] = 10'(f2);
    word[55:46] = 10'(beats);
    return word;
  endfunction

  function automatic logic [63:0] ldpc_descriptor(input int n_field, input int rate, input int iterations,
                                                  input int beats);
    logic [63:0] word;
    word = '0;
    word[1:0] = 2'd1;
    word[5:2] = 4'(iterations);
    word[13:6] = 8'(block_count);
    word[15:14] = 2'(n_field);
    word[17:16] = 2'(rate);
    word[55:46] = 10'(beats);
    return word;
  endfunction

  task automatic add_block(input logic [63:0] word, input logic reject);
    block_descriptor[block_count] = word;
    block_rejected[block_count] = reject;
    block_beats[block_count] = int'(word[55:46]);
    block_first[block_count] = beat_count;
    for (int i = 0; i < int'(word[55:46]); i++) begin
      beat_list[beat_count] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      beat_count++;
    end
    block_count++;
  endtask

  function automatic logic [5:0] block_llr(input int block, input int index);
    return beat_list[block_first[block] + index / 32][6 * (index % 32) +: 6];
  endfunction

  // STREAMS
  // Both streams run ahead with random bubbles, as the demapper may.
  int desc_next = 0;
  int llr_next = 0;
  int block_taken = -1;          // block of the last descriptor taken
  int beats_taken = 0;           // LLR beats taken since that descriptor
  int errors = 0;

  task automatic end_of_block();
    if (block_taken >= 0 && beats_taken != block_beats[block_taken]) begin
      $display("ERROR block %0d took %0d LLR beats, the demapper sent %0d", block_taken, beats_taken,
               block_beats[block_taken]);
      errors++;
    end
  endtask

  always @(posedge clk) begin
    logic desc_fire;
    logic llr_fire;
    desc_fire = !rst && desc_valid && desc_ready;
    llr_fire = !rst && llr_valid && llr_ready;
    if (desc_fire) begin
      end_of_block();
      block_taken = desc_next;
      beats_taken = 0;
      desc_next++;
    end
    if (llr_fire) begin
      beats_taken++;
      llr_next++;
    end

    #0.2;
    if (!desc_valid || desc_fire) begin
      desc_valid <= (desc_next < block_count) && ($urandom % 4 != 0);
      desc_data <= (desc_next < block_count) ? block_descriptor[desc_next] : '0;
    end
    if (!llr_valid || llr_fire) begin
      llr_valid <= (llr_next < beat_count) && ($urandom % 5 != 0);
      llr_data <= (llr_next < beat_count) ? beat_list[llr_next] : '0;
    end
  end

  // OUTCOMES
  int outcomes = 0;
  int llrs_checked = 0;

  task automatic check_ldpc(input int block);
    int z;
    int n;
    int group;
    int slot;
    int address;
    int bank_number;
    logic [6:0] stored;
    z = 27 * (int'(block_descriptor[block][15:14]) + 1);
    n = 24 * z;
    for (int bit_index = 0; bit_index < n; bit_index++) begin
      group = (bit_index % z) / 9;
      slot = (bit_index % z) % 9;
      bank_number = (group == 8) ? 4 : group;
      address = 2 * (bit_index / z) + (group == 8 ? 1 : 0);
      stored = bank[bank_number][address][7 * slot +: 7];
      if (stored != {block_llr(block, bit_index)[5], block_llr(block, bit_index)}) begin
        if (errors < 20)
          $display("ERROR block %0d LLR %0d: bank %0d word %0d slot %0d holds %h, expected %h", block, bit_index,
                   bank_number, address, slot, stored, block_llr(block, bit_index));
        errors++;
      end
      llrs_checked++;
    end
  endtask

  task automatic check_turbo(input int block);
    int k;
    int region;
    int index;
    int channel_number;
    int address;
    logic [5:0] stored;
    k = int'(block_descriptor[block][26:14]);
    region = 3 * k / UNITS;
    for (int u = 0; u < UNITS; u++) begin
      channel_number = 2 * u / UNITS;
      for (int i = 0; i < region; i++) begin
        address = (u % (UNITS / 2)) * 110 + i / 42;
        stored = channel[channel_number][address][6 * (i % 42) +: 6];
        index = u * region + i;
        if (stored != block_llr(block, index)) begin
          if (errors < 20)
            $display("ERROR block %0d LLR %0d: CH%0d word %0d slot %0d holds %h, expected %h", block, index,
                     channel_number, address, i % 42, stored, block_llr(block, index));
          errors++;
        end
        llrs_checked++;
      end
    end
    for (int t = 0; t < 12; t++) begin
      if (tail[t] != block_llr(block, 3 * k + t)) begin
        $display("ERROR block %0d tail LLR %0d is %h, expected %h", block, t, tail[t], block_llr(block, 3 * k + t));
        errors++;
      end
      llrs_checked++;
    end
  endtask

  always @(posedge clk) begin
    if (!rst && loaded) begin
      if (outcomes != block_taken) begin
        $display("ERROR block %0d completed while block %0d was expected", block_taken, outcomes);
        errors++;
      end else if (rejected != block_rejected[outcomes]) begin
        $display("ERROR block %0d (descriptor %h) %0s, expected %0s", outcomes, block_descriptor[outcomes],
                 rejected ? "rejected" : "accepted", block_rejected[outcomes] ? "rejected" : "accepted");
        errors++;
      end else if (!rejected && block_descriptor[outcomes][1:0] == 2'd1) begin
        check_ldpc(outcomes);
      end else if (!rejected) begin
        check_turbo(outcomes);
      end
      outcomes++;
      clear_memories();
    end
  end

  // SEQUENCE
  initial begin
    void'($urandom(UNITS * 17 + 5));
    clear_memories();

    // reserved N with the beats of a 1296 codeword, then a good codeword
    add_block(ldpc_descriptor(3, 1, 2, 41), 1'b1);
    add_block(ldpc_descriptor(0, 0, 2, 21), 1'b0);

    // bits 63:56 are ignored
    add_block(turbo_descriptor(40, 3, 10, 2, 5) | 64'hA500_0000_0000_0000, 1'b0);

    // rejected blocks drop exactly their own beats, none included
    add_block(turbo_descriptor(40, 3, 10, 2, 5) | 64'd2, 1'b1);
    add_block(ldpc_descriptor(0, 0, 2, 0) | 64'd3, 1'b1);
    add_block(ldpc_descriptor(3, 0, 2, 0), 1'b1);
    add_block(turbo_descriptor(40, 3, 10, 0, 5), 1'b1);
    add_block(turbo_descriptor(6208, 263, 480, 2, 2), 1'b1);
    add_block(turbo_descriptor(40, 4, 10, 2, 5), 1'b1);
    add_block(turbo_descriptor(6144, 263, 480, 2, 577), 1'b0);

    // a beat count other than the code's
    add_block(turbo_descriptor(40, 3, 10, 2, 4), 1'b1);
    add_block(turbo_descriptor(512, 31, 64, 2, 50), 1'b1);
    add_block(turbo_descriptor(6144, 263, 480, 2, 0), 1'b1);
    add_block(ldpc_descriptor(2, 0, 2, 60), 1'b1);
    add_block(ldpc_descriptor(2, 3, 2, 61), 1'b0);
    add_block(ldpc_descriptor(0, 0, 2, 1023), 1'b1);
    add_block(turbo_descriptor(512, 31, 64, 2, 49), 1'b0);
    add_block(ldpc_descriptor(1, 2, 2, 22), 1'b1);
    add_block(ldpc_descriptor(1, 2, 2, 41), 1'b0);

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    for (int cycle = 0; cycle < 20000 && (outcomes < block_count || llr_next < beat_count); cycle++)
      @(posedge clk);
    repeat (20) @(posedge clk);
    end_of_block();
    if (outcomes != block_count) begin
      $display("ERROR %0d of %0d blocks completed", outcomes, block_count);
      errors++;
    end
    if (llr_next != beat_count) begin
      $display("ERROR %0d of %0d LLR beats taken", llr_next, beat_count);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS cdec_in_buf, %0d units: %0d blocks, %0d beats, %0d LLRs checked", UNITS, block_count,
               beat_count, llrs_checked);
    end else begin
      $fatal(1, "FAIL cdec_in_buf, %0d units: %0d errors", UNITS, errors);
    end
    $finish;
  end

endmodule
