// Clock gate model for the queue comparison
module ICGx1_ASAP7_75t_R (input ENA, input SE, input CLK, output GCLK);
  reg enabled;

  always @(*) if (!CLK) enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule
