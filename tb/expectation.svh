// One acceptable outcome of a message
class expectation;
  byte unsigned data [$];
  bit [1:0] status;
  bit exact;

  function new(bit [1:0] status, bit exact);
    this.status = status;
    this.exact = exact;
  endfunction

  // Exact outcomes must match byte for byte; others may stop early
  function bit accepts(const ref byte unsigned got [$], input bit [1:0] got_status);
    if (got_status != status) begin
      return 0;
    end
    if (exact && got.size() != data.size()) begin
      return 0;
    end
    if (got.size() > data.size()) begin
      return 0;
    end
    foreach (got[k]) begin
      if (got[k] != data[k]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function string describe();
    if (exact) begin
      return $sformatf("%0d bytes, status %0d", data.size(), status);
    end
    return $sformatf("at most %0d bytes, status %0d", data.size(), status);
  endfunction

endclass
