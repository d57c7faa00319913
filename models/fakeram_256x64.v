// Behavioral model of fakeram_256x64
module fakeram_256x64 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input clk;
  input ce_in;
  input we_in;
  input [7:0] addr_in;
  input [63:0] wd_in;
  output reg [63:0] rd_out;

  reg [63:0] storage [0:255];

  // Write the word
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      storage[addr_in] <= wd_in;
    end
  end

  // Read the word; rd_out holds through write and idle cycles
  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= storage[addr_in];
    end
  end

endmodule
