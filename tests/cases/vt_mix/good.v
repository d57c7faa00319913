// Vt mix case with 2 SLVT cells of 10
module lane(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_L u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L u_reg (.CLK(clk), .D(n2), .QN(y));
endmodule

module laburnum_ser(core_clk, cmd_valid, cmd_ready, out_valid);
  input core_clk;
  input cmd_valid;
  output cmd_ready;
  output out_valid;
  wire lane_0_y;
  wire lane_1_y;
  wire mixed;
  lane u_lane_0 (.clk(core_clk), .a(cmd_valid), .b(lane_1_y), .y(lane_0_y));
  lane u_lane_1 (.clk(core_clk), .a(cmd_valid), .b(lane_0_y), .y(lane_1_y));
  AOI21xp5_ASAP7_75t_L u_mix (.A1(lane_0_y), .A2(lane_1_y), .B(cmd_valid), .Y(mixed));
  BUFx2_ASAP7_75t_L u_ready (.A(mixed), .Y(cmd_ready));
  DFFHQNx1_ASAP7_75t_L \u_out.valid_reg  (.CLK(core_clk), .D(mixed), .QN(out_valid));
  TAPCELL_ASAP7_75t_L u_tap ();
  fakeram_256x64 u_bank ();
  TIELOx1_ASAP7_75t_L u_tie (.L());
endmodule
