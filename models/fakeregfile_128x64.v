// Behavioral model of fakeregfile_128x64
module fakeregfile_128x64 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input rclk;
  input ren_in;
  input [6:0] raddr_in;
  output reg [63:0] rdata_out;
  input wclk;
  input wen_in;
  input [6:0] waddr_in;
  input [63:0] wdata_in;
  input [63:0] wmask_in;

  reg [63:0] storage [0:127];

  // Write the unmasked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      storage[waddr_in] <= (storage[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read the word; a word written on the same edge reads its old value
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= storage[raddr_in];
    end
  end

endmodule
