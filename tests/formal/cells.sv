// Cell models for the formal proof

// Clock gate: enable latched while the clock is low
module ICGx1_ASAP7_75t_R (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// Stack register file with a free read port
// Any word may be read in any cycle, which covers every content that the writes could leave.
module fakeregfile_64x64 (
  input  logic rclk,
  input  logic ren_in,
  input  logic [5:0] raddr_in,
  output logic [63:0] rdata_out,
  input  logic wclk,
  input  logic wen_in,
  input  logic [5:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  assign rdata_out = $anyseq;

endmodule

// Output buffer with a free read port
// Any word may be read in any cycle, which covers every content that the writes could leave.
module fakeregfile_128x64 (
  input  logic rclk,
  input  logic ren_in,
  input  logic [6:0] raddr_in,
  output logic [63:0] rdata_out,
  input  logic wclk,
  input  logic wen_in,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  assign rdata_out = $anyseq;

endmodule
