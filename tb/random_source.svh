// Bench random source
class random_source;
  bit [63:0] state;

  function new(bit [63:0] seed);
    state = seed ^ 64'h9E37_79B9_7F4A_7C15;
    if (state == 0) begin
      state = 64'd1;
    end
    void'(next64());
  endfunction

  // Step xorshift64*
  function bit [63:0] next64();
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function bit [31:0] next32();
    bit [63:0] value;
    value = next64();
    return value[63:32];
  endfunction

  // Draw from 0 to limit - 1
  function int unsigned below(int unsigned limit);
    if (limit == 0) begin
      return 0;
    end
    return next32() % limit;
  endfunction

  // Draw from low to high inclusive
  function int range(int low, int high);
    return low + int'(below(high - low + 1));
  endfunction

  function bit chance(int percent);
    return below(100) < percent;
  endfunction

endclass
