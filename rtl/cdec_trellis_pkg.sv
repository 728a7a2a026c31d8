// Trellis of the LTE constituent code and the wrapping metric compare.
package cdec_trellis_pkg;

  // ONE TRELLIS STEP
  function automatic int unsigned next_state(input int unsigned state, input int unsigned u);
    int unsigned s1;
    int unsigned s2;
    int unsigned s3;
    int unsigned a;
    s1 = (state >> 2) & 1;
    s2 = (state >> 1) & 1;
    s3 = state & 1;
    a = u ^ s2 ^ s3;
    return 4 * a + 2 * s1 + s2;
  endfunction

  function automatic int unsigned parity(input int unsigned state, input int unsigned u);
    int unsigned s1;
    int unsigned s2;
    int unsigned s3;
    int unsigned a;
    s1 = (state >> 2) & 1;
    s2 = (state >> 1) & 1;
    s3 = state & 1;
    a = u ^ s2 ^ s3;
    return a ^ s1 ^ s3;
  endfunction

  // RADIX-4 STEP
  // A pair is 2 u0 + u1, and a branch metric index is 4 pair + 2 p0 + p1.
  function automatic int unsigned pair_next(input int unsigned state, input int unsigned pair);
    return next_state(next_state(state, pair >> 1), pair & 1);
  endfunction

  function automatic int unsigned pair_parity(input int unsigned state, input int unsigned pair);
    int unsigned middle;
    middle = next_state(state, pair >> 1);
    return 2 * parity(state, pair >> 1) + parity(middle, pair & 1);
  endfunction

  function automatic int unsigned branch_index(input int unsigned state, input int unsigned pair);
    return 4 * pair + pair_parity(state, pair);
  endfunction

  // Branch k into a state, as 4 source + pair, in order of source and pair
  function automatic int unsigned branch_into(input int unsigned target, input int unsigned k);
    int unsigned found;
    found = 0;
    for (int unsigned state = 0; state < 8; state++) begin
      for (int unsigned pair = 0; pair < 4; pair++) begin
        if (pair_next(state, pair) == target) begin
          if (found == k) begin
            return 4 * state + pair;
          end
          found++;
        end
      end
    end
    return 0;
  endfunction

  // WRAPPING COMPARE
  // Metrics are modulo 4096, so a is the larger when a - b wraps below 2048.
  function automatic logic at_least(input logic [11:0] a, input logic [11:0] b);
    logic [11:0] difference;
    difference = a - b;
    return ~difference[11];
  endfunction

  function automatic logic [11:0] maximum2(input logic [11:0] a, input logic [11:0] b);
    return at_least(a, b) ? a : b;
  endfunction

  // All six compares run in parallel. The lowest index wins a tie.
  function automatic logic [11:0] maximum4(input logic [3:0][11:0] value);
    logic ahead01;
    logic ahead02;
    logic ahead03;
    logic ahead12;
    logic ahead13;
    logic ahead23;
    logic [3:0] win;
    logic [11:0] result;
    ahead01 = at_least(value[0], value[1]);
    ahead02 = at_least(value[0], value[2]);
    ahead03 = at_least(value[0], value[3]);
    ahead12 = at_least(value[1], value[2]);
    ahead13 = at_least(value[1], value[3]);
    ahead23 = at_least(value[2], value[3]);
    win[0] = ahead01 & ahead02 & ahead03;
    win[1] = ~ahead01 & ahead12 & ahead13;
    win[2] = ~ahead02 & ~ahead12 & ahead23;
    win[3] = ~ahead03 & ~ahead13 & ~ahead23;
    result = '0;
    for (int i = 0; i < 4; i++) begin
      result = result | ({12{win[i]}} & value[i]);
    end
    return result;
  endfunction

endpackage
