// Integrated clock gate
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  logic cell_enable;

  // Open the gate during reset so gated registers take their reset values
  assign cell_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .ENA(cell_enable),
    .SE(test_enable),
    .CLK(clk),
    .GCLK(gated_clk)
  );

endmodule
