// Byte merge of two counted groups
module byte_merge #(
  parameter int LOW_BYTES = 15,
  parameter int HIGH_BYTES = 15,
  parameter int COUNT_BITS = 5
) (
  input  logic [LOW_BYTES-1:0][7:0] low,
  input  logic [COUNT_BITS-1:0] low_count,
  input  logic [HIGH_BYTES-1:0][7:0] high,
  output logic [LOW_BYTES+HIGH_BYTES-1:0][7:0] merged
);

  localparam int MERGED_BITS = 8 * (LOW_BYTES + HIGH_BYTES);

  logic [LOW_BYTES+HIGH_BYTES-1:0][7:0] shifted;

  // Place the high group behind the low group's bytes
  assign shifted = MERGED_BITS'(high) << {low_count, 3'b000};

  always_comb begin
    merged = shifted;
    for (int index = 0; index < LOW_BYTES; index++) begin
      if (COUNT_BITS'(index) < low_count) begin
        merged[index] = low[index];
      end
    end
  end

endmodule
