class lle_rng;
  logic [63:0] state;

  function new(longint seed);
    state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
    if (state == 0) state = 64'h1;
    void'(next64());
    void'(next64());
  endfunction

  // xorshift64*
  function logic [63:0] next64();
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function logic [31:0] word();
    logic [63:0] value;
    value = next64();
    return value[63:32];
  endfunction

  // uniform in lo..hi
  function int range(int lo, int hi);
    logic [63:0] value;
    if (hi <= lo) return lo;
    value = next64();
    return lo + int'(value[63:32] % 32'(hi - lo + 1));
  endfunction

  function bit chance(int percent);
    return range(0, 99) < percent;
  endfunction

  // a key or payload word that can never be taken for an alignment word
  function logic [31:0] payload();
    logic [31:0] value;
    value = word();
    if (value == ALIGN_WORD) value = ~value;
    return value;
  endfunction
endclass
