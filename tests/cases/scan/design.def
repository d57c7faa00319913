# Written by make_cases.py: 16 chains of 2 to 4 flops with a hold buffer, an inverter and a clock gate
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN laburnum_ser ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 20000 ) ;
COMPONENTS 55 ;
- u_core_root BUFx4_ASAP7_75t_L ;
- u_core_gate ICGx1_ASAP7_75t_L ;
- u_scan_enable_buffer BUFx2_ASAP7_75t_L ;
- u_core_reset.release_stage_reg_0 DFFHQNx1_ASAP7_75t_L ;
- u_out_gate NAND2xp5_ASAP7_75t_L ;
- u_tap_0 TAPCELL_ASAP7_75t_L ;
- u_chain_0.data_reg\[0\] SDFHx1_ASAP7_75t_L ;
- u_chain_0.data_reg\[1\] SDFHx1_ASAP7_75t_L ;
- u_chain_1.data_reg\[0\] SDFHx1_ASAP7_75t_L ;
- u_chain_1.data_reg\[1\] SDFHx1_ASAP7_75t_L ;
- u_chain_1.data_reg\[2\] SDFHx1_ASAP7_75t_L ;
- u_chain_2.data_reg\[0\] SDFHx1_ASAP7_75t_L ;
- u_chain_2.data_reg\[1\] SDFHx1_ASAP7_75t_L ;
- u_chain_2.data_reg\[2\] SDFHx1_ASAP7_75t_L ;
- u_chain_2.data_reg\[3\] SDFHx1_ASAP7_75t_L ;
- u_chain_3.data_reg\[0\] SDFHx1_ASAP7_75t_L ;
- u_chain_3.data_reg\[1\] SDFHx1_ASAP7_75t_L ;
- u_chain_4.data_reg\[0\] SDFHx1_ASAP7_75t_L ;
- u_chain_4.data_reg\[1\] SDFHx1_ASAP7_75t_L ;
- u_chain_4.data_reg\[2\] SDFHx1_ASAP7_75t_L ;
- u_chain_5.data_reg\[0\] SDFHx1_ASAP7_75t_L ;
- u_chain_5.data_reg\[1\] SDFHx1_ASAP7_75t_L ;
- u_chain_5.data_reg\[2\] SDFHx1_ASAP7_75t_L ;
- u_chain_5.data_reg\[3\] SDFHx1_ASAP7_75t_L ;
- u_chain_6.data_reg\[0\] SDFHx1_ASAP7_75t_L ;
- u_chain_6.data_reg\[1\] SDFHx1_ASAP7_75t_L ;
- u_chain_7.data_reg\[0\] SDFHx1_ASAP7_75t_L ;
- u_chain_7.data_reg\[1\] SDFHx1_ASAP7_75t_L ;
- u_chain_7.data_reg\[2\] SDFHx1_ASAP7_75t_L ;
- u_chain_8.data_reg\[0\] SDFHx1_ASAP7_75t_L ;
- u_chain_8.data_reg\[1\] SDFHx1_ASAP7_75t_L ;
- u_chain_8.data_reg\[2\] SDFHx1_ASAP7_75t_L ;
- u_chain_8.data_reg\[3\] SDFHx1_ASAP7_75t_L ;
- u_chain_9.data_reg\[0\] SDFHx1_ASAP7_75t_L ;
- u_chain_9.data_reg\[1\] SDFHx1_ASAP7_75t_L ;
- u_chain_10.data_reg\[0\] SDFHx1_ASAP7_75t_L ;
- u_chain_10.data_reg\[1\] SDFHx1_ASAP7_75t_L ;
- u_chain_10.data_reg\[2\] SDFHx1_ASAP7_75t_L ;
- u_chain_11.data_reg\[0\] SDFHx1_ASAP7_75t_L ;
- u_chain_11.data_reg\[1\] SDFHx1_ASAP7_75t_L ;
- u_chain_11.data_reg\[2\] SDFHx1_ASAP7_75t_L ;
- u_chain_11.data_reg\[3\] SDFHx1_ASAP7_75t_L ;
- u_chain_12.data_reg\[0\] SDFHx1_ASAP7_75t_L ;
- u_chain_12.data_reg\[1\] SDFHx1_ASAP7_75t_L ;
- u_chain_13.data_reg\[0\] SDFHx1_ASAP7_75t_L ;
- u_chain_13.data_reg\[1\] SDFHx1_ASAP7_75t_L ;
- u_chain_13.data_reg\[2\] SDFHx1_ASAP7_75t_L ;
- u_chain_14.data_reg\[0\] SDFHx1_ASAP7_75t_L ;
- u_chain_14.data_reg\[1\] SDFHx1_ASAP7_75t_L ;
- u_chain_14.data_reg\[2\] SDFHx1_ASAP7_75t_L ;
- u_chain_14.data_reg\[3\] SDFHx1_ASAP7_75t_L ;
- u_chain_15.data_reg\[0\] SDFHx1_ASAP7_75t_L ;
- u_chain_15.data_reg\[1\] SDFHx1_ASAP7_75t_L ;
- u_hold_3 HB1xp67_ASAP7_75t_L ;
- u_invert_5 INVx1_ASAP7_75t_L ;
END COMPONENTS
PINS 40 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 500 ) N ;
- fabric_clk + NET fabric_clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 900 ) N ;
- core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 1300 ) N ;
- fabric_rst_n + NET fabric_rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 1700 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 2100 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 2500 ) N ;
- cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 2900 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 3300 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 3700 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 4100 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 4500 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 4900 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 5300 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 5700 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 6100 ) N ;
- scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 6500 ) N ;
- scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 6900 ) N ;
- scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 7300 ) N ;
- scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 7700 ) N ;
- scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 8100 ) N ;
- scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 8500 ) N ;
- scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 8900 ) N ;
- scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 9300 ) N ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 9700 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 10100 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 10500 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 10900 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 11300 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 11700 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 12100 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 12500 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 12900 ) N ;
- scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 13300 ) N ;
- scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 13700 ) N ;
- scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 14100 ) N ;
- scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 14500 ) N ;
- scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 14900 ) N ;
- scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 15300 ) N ;
- scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 15700 ) N ;
- scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 16100 ) N ;
END PINS
NETS 77 ;
- core_clk ( PIN core_clk ) ( u_core_root A ) ;
- fabric_clk ( PIN fabric_clk ) ( u_chain_0.data_reg\[0\] CLK ) ( u_chain_0.data_reg\[1\] CLK ) ;
- core_rst_n ( PIN core_rst_n ) ( u_core_reset.release_stage_reg_0 D ) ;
- fabric_rst_n ( PIN fabric_rst_n ) ;
- scan_en ( PIN scan_en ) ( u_scan_enable_buffer A ) ;
- test_mode ( PIN test_mode ) ;
- cmd_valid ( PIN cmd_valid ) ( u_core_gate ENA ) ( u_chain_0.data_reg\[0\] D ) ( u_chain_1.data_reg\[0\] D ) ( u_chain_2.data_reg\[0\] D ) ( u_chain_3.data_reg\[0\] D ) ( u_chain_4.data_reg\[0\] D ) ( u_chain_5.data_reg\[0\] D ) ( u_chain_6.data_reg\[0\] D ) ( u_chain_7.data_reg\[0\] D ) ( u_chain_8.data_reg\[0\] D ) ( u_chain_9.data_reg\[0\] D ) ( u_chain_10.data_reg\[0\] D ) ( u_chain_11.data_reg\[0\] D ) ( u_chain_12.data_reg\[0\] D ) ( u_chain_13.data_reg\[0\] D ) ( u_chain_14.data_reg\[0\] D ) ( u_chain_15.data_reg\[0\] D ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_chain_0.data_reg\[0\] SI ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_chain_1.data_reg\[0\] SI ) ;
- scan_in[2] ( PIN scan_in[2] ) ( u_chain_2.data_reg\[0\] SI ) ;
- scan_in[3] ( PIN scan_in[3] ) ( u_chain_3.data_reg\[0\] SI ) ;
- scan_in[4] ( PIN scan_in[4] ) ( u_chain_4.data_reg\[0\] SI ) ;
- scan_in[5] ( PIN scan_in[5] ) ( u_chain_5.data_reg\[0\] SI ) ;
- scan_in[6] ( PIN scan_in[6] ) ( u_chain_6.data_reg\[0\] SI ) ;
- scan_in[7] ( PIN scan_in[7] ) ( u_chain_7.data_reg\[0\] SI ) ;
- scan_in[8] ( PIN scan_in[8] ) ( u_chain_8.data_reg\[0\] SI ) ;
- scan_in[9] ( PIN scan_in[9] ) ( u_chain_9.data_reg\[0\] SI ) ;
- scan_in[10] ( PIN scan_in[10] ) ( u_chain_10.data_reg\[0\] SI ) ;
- scan_in[11] ( PIN scan_in[11] ) ( u_chain_11.data_reg\[0\] SI ) ;
- scan_in[12] ( PIN scan_in[12] ) ( u_chain_12.data_reg\[0\] SI ) ;
- scan_in[13] ( PIN scan_in[13] ) ( u_chain_13.data_reg\[0\] SI ) ;
- scan_in[14] ( PIN scan_in[14] ) ( u_chain_14.data_reg\[0\] SI ) ;
- scan_in[15] ( PIN scan_in[15] ) ( u_chain_15.data_reg\[0\] SI ) ;
- core_clk_root ( u_core_root Y ) ( u_core_gate CLK ) ( u_core_reset.release_stage_reg_0 CLK ) ( u_chain_1.data_reg\[0\] CLK ) ( u_chain_1.data_reg\[1\] CLK ) ( u_chain_1.data_reg\[2\] CLK ) ( u_chain_2.data_reg\[0\] CLK ) ( u_chain_2.data_reg\[1\] CLK ) ( u_chain_2.data_reg\[2\] CLK ) ( u_chain_2.data_reg\[3\] CLK ) ( u_chain_3.data_reg\[0\] CLK ) ( u_chain_3.data_reg\[1\] CLK ) ( u_chain_5.data_reg\[0\] CLK ) ( u_chain_5.data_reg\[1\] CLK ) ( u_chain_5.data_reg\[2\] CLK ) ( u_chain_5.data_reg\[3\] CLK ) ( u_chain_6.data_reg\[0\] CLK ) ( u_chain_6.data_reg\[1\] CLK ) ( u_chain_7.data_reg\[0\] CLK ) ( u_chain_7.data_reg\[1\] CLK ) ( u_chain_7.data_reg\[2\] CLK ) ( u_chain_8.data_reg\[0\] CLK ) ( u_chain_8.data_reg\[1\] CLK ) ( u_chain_8.data_reg\[2\] CLK ) ( u_chain_8.data_reg\[3\] CLK ) ( u_chain_9.data_reg\[0\] CLK ) ( u_chain_9.data_reg\[1\] CLK ) ( u_chain_10.data_reg\[0\] CLK ) ( u_chain_10.data_reg\[1\] CLK ) ( u_chain_10.data_reg\[2\] CLK ) ( u_chain_11.data_reg\[0\] CLK ) ( u_chain_11.data_reg\[1\] CLK ) ( u_chain_11.data_reg\[2\] CLK ) ( u_chain_11.data_reg\[3\] CLK ) ( u_chain_12.data_reg\[0\] CLK ) ( u_chain_12.data_reg\[1\] CLK ) ( u_chain_13.data_reg\[0\] CLK ) ( u_chain_13.data_reg\[1\] CLK ) ( u_chain_13.data_reg\[2\] CLK ) ( u_chain_14.data_reg\[0\] CLK ) ( u_chain_14.data_reg\[1\] CLK ) ( u_chain_14.data_reg\[2\] CLK ) ( u_chain_14.data_reg\[3\] CLK ) ( u_chain_15.data_reg\[0\] CLK ) ( u_chain_15.data_reg\[1\] CLK ) ;
- scan_enable_tree ( u_scan_enable_buffer Y ) ( u_core_gate SE ) ( u_chain_0.data_reg\[0\] SE ) ( u_chain_0.data_reg\[1\] SE ) ( u_chain_1.data_reg\[0\] SE ) ( u_chain_1.data_reg\[1\] SE ) ( u_chain_1.data_reg\[2\] SE ) ( u_chain_2.data_reg\[0\] SE ) ( u_chain_2.data_reg\[1\] SE ) ( u_chain_2.data_reg\[2\] SE ) ( u_chain_2.data_reg\[3\] SE ) ( u_chain_3.data_reg\[0\] SE ) ( u_chain_3.data_reg\[1\] SE ) ( u_chain_4.data_reg\[0\] SE ) ( u_chain_4.data_reg\[1\] SE ) ( u_chain_4.data_reg\[2\] SE ) ( u_chain_5.data_reg\[0\] SE ) ( u_chain_5.data_reg\[1\] SE ) ( u_chain_5.data_reg\[2\] SE ) ( u_chain_5.data_reg\[3\] SE ) ( u_chain_6.data_reg\[0\] SE ) ( u_chain_6.data_reg\[1\] SE ) ( u_chain_7.data_reg\[0\] SE ) ( u_chain_7.data_reg\[1\] SE ) ( u_chain_7.data_reg\[2\] SE ) ( u_chain_8.data_reg\[0\] SE ) ( u_chain_8.data_reg\[1\] SE ) ( u_chain_8.data_reg\[2\] SE ) ( u_chain_8.data_reg\[3\] SE ) ( u_chain_9.data_reg\[0\] SE ) ( u_chain_9.data_reg\[1\] SE ) ( u_chain_10.data_reg\[0\] SE ) ( u_chain_10.data_reg\[1\] SE ) ( u_chain_10.data_reg\[2\] SE ) ( u_chain_11.data_reg\[0\] SE ) ( u_chain_11.data_reg\[1\] SE ) ( u_chain_11.data_reg\[2\] SE ) ( u_chain_11.data_reg\[3\] SE ) ( u_chain_12.data_reg\[0\] SE ) ( u_chain_12.data_reg\[1\] SE ) ( u_chain_13.data_reg\[0\] SE ) ( u_chain_13.data_reg\[1\] SE ) ( u_chain_13.data_reg\[2\] SE ) ( u_chain_14.data_reg\[0\] SE ) ( u_chain_14.data_reg\[1\] SE ) ( u_chain_14.data_reg\[2\] SE ) ( u_chain_14.data_reg\[3\] SE ) ( u_chain_15.data_reg\[0\] SE ) ( u_chain_15.data_reg\[1\] SE ) ;
- core_clk_gated ( u_core_gate GCLK ) ( u_chain_4.data_reg\[0\] CLK ) ( u_chain_4.data_reg\[1\] CLK ) ( u_chain_4.data_reg\[2\] CLK ) ;
- core_reset_seen ( u_core_reset.release_stage_reg_0 QN ) ( u_out_gate B ) ;
- chain_7_link_0 ( u_chain_7.data_reg\[0\] QN ) ( u_out_gate A ) ( u_chain_7.data_reg\[1\] D ) ( u_chain_7.data_reg\[1\] SI ) ;
- out_valid ( u_out_gate Y ) ( PIN out_valid ) ;
- chain_0_link_0 ( u_chain_0.data_reg\[0\] QN ) ( u_chain_0.data_reg\[1\] D ) ( u_chain_0.data_reg\[1\] SI ) ;
- scan_out[0] ( u_chain_0.data_reg\[1\] QN ) ( PIN scan_out[0] ) ;
- chain_1_link_0 ( u_chain_1.data_reg\[0\] QN ) ( u_chain_1.data_reg\[1\] D ) ( u_chain_1.data_reg\[1\] SI ) ;
- chain_1_link_1 ( u_chain_1.data_reg\[1\] QN ) ( u_chain_1.data_reg\[2\] D ) ( u_chain_1.data_reg\[2\] SI ) ;
- scan_out[1] ( u_chain_1.data_reg\[2\] QN ) ( PIN scan_out[1] ) ;
- chain_2_link_0 ( u_chain_2.data_reg\[0\] QN ) ( u_chain_2.data_reg\[1\] D ) ( u_chain_2.data_reg\[1\] SI ) ;
- chain_2_link_1 ( u_chain_2.data_reg\[1\] QN ) ( u_chain_2.data_reg\[2\] D ) ( u_chain_2.data_reg\[2\] SI ) ;
- chain_2_link_2 ( u_chain_2.data_reg\[2\] QN ) ( u_chain_2.data_reg\[3\] D ) ( u_chain_2.data_reg\[3\] SI ) ;
- scan_out[2] ( u_chain_2.data_reg\[3\] QN ) ( PIN scan_out[2] ) ;
- chain_3_link_0 ( u_chain_3.data_reg\[0\] QN ) ( u_chain_3.data_reg\[1\] D ) ( u_hold_3 A ) ;
- chain_3_link_held ( u_hold_3 Y ) ( u_chain_3.data_reg\[1\] SI ) ;
- scan_out[3] ( u_chain_3.data_reg\[1\] QN ) ( PIN scan_out[3] ) ;
- chain_4_link_0 ( u_chain_4.data_reg\[0\] QN ) ( u_chain_4.data_reg\[1\] D ) ( u_chain_4.data_reg\[1\] SI ) ;
- chain_4_link_1 ( u_chain_4.data_reg\[1\] QN ) ( u_chain_4.data_reg\[2\] D ) ( u_chain_4.data_reg\[2\] SI ) ;
- scan_out[4] ( u_chain_4.data_reg\[2\] QN ) ( PIN scan_out[4] ) ;
- chain_5_link_0 ( u_chain_5.data_reg\[0\] QN ) ( u_chain_5.data_reg\[1\] D ) ( u_chain_5.data_reg\[1\] SI ) ;
- chain_5_link_1 ( u_chain_5.data_reg\[1\] QN ) ( u_chain_5.data_reg\[2\] D ) ( u_invert_5 A ) ;
- chain_5_link_inverted ( u_invert_5 Y ) ( u_chain_5.data_reg\[2\] SI ) ;
- chain_5_link_2 ( u_chain_5.data_reg\[2\] QN ) ( u_chain_5.data_reg\[3\] D ) ( u_chain_5.data_reg\[3\] SI ) ;
- scan_out[5] ( u_chain_5.data_reg\[3\] QN ) ( PIN scan_out[5] ) ;
- chain_6_link_0 ( u_chain_6.data_reg\[0\] QN ) ( u_chain_6.data_reg\[1\] D ) ( u_chain_6.data_reg\[1\] SI ) ;
- scan_out[6] ( u_chain_6.data_reg\[1\] QN ) ( PIN scan_out[6] ) ;
- chain_7_link_1 ( u_chain_7.data_reg\[1\] QN ) ( u_chain_7.data_reg\[2\] D ) ( u_chain_7.data_reg\[2\] SI ) ;
- scan_out[7] ( u_chain_7.data_reg\[2\] QN ) ( PIN scan_out[7] ) ;
- chain_8_link_0 ( u_chain_8.data_reg\[0\] QN ) ( u_chain_8.data_reg\[1\] D ) ( u_chain_8.data_reg\[1\] SI ) ;
- chain_8_link_1 ( u_chain_8.data_reg\[1\] QN ) ( u_chain_8.data_reg\[2\] D ) ( u_chain_8.data_reg\[2\] SI ) ;
- chain_8_link_2 ( u_chain_8.data_reg\[2\] QN ) ( u_chain_8.data_reg\[3\] D ) ( u_chain_8.data_reg\[3\] SI ) ;
- scan_out[8] ( u_chain_8.data_reg\[3\] QN ) ( PIN scan_out[8] ) ;
- chain_9_link_0 ( u_chain_9.data_reg\[0\] QN ) ( u_chain_9.data_reg\[1\] D ) ( u_chain_9.data_reg\[1\] SI ) ;
- scan_out[9] ( u_chain_9.data_reg\[1\] QN ) ( PIN scan_out[9] ) ;
- chain_10_link_0 ( u_chain_10.data_reg\[0\] QN ) ( u_chain_10.data_reg\[1\] D ) ( u_chain_10.data_reg\[1\] SI ) ;
- chain_10_link_1 ( u_chain_10.data_reg\[1\] QN ) ( u_chain_10.data_reg\[2\] D ) ( u_chain_10.data_reg\[2\] SI ) ;
- scan_out[10] ( u_chain_10.data_reg\[2\] QN ) ( PIN scan_out[10] ) ;
- chain_11_link_0 ( u_chain_11.data_reg\[0\] QN ) ( u_chain_11.data_reg\[1\] D ) ( u_chain_11.data_reg\[1\] SI ) ;
- chain_11_link_1 ( u_chain_11.data_reg\[1\] QN ) ( u_chain_11.data_reg\[2\] D ) ( u_chain_11.data_reg\[2\] SI ) ;
- chain_11_link_2 ( u_chain_11.data_reg\[2\] QN ) ( u_chain_11.data_reg\[3\] D ) ( u_chain_11.data_reg\[3\] SI ) ;
- scan_out[11] ( u_chain_11.data_reg\[3\] QN ) ( PIN scan_out[11] ) ;
- chain_12_link_0 ( u_chain_12.data_reg\[0\] QN ) ( u_chain_12.data_reg\[1\] D ) ( u_chain_12.data_reg\[1\] SI ) ;
- scan_out[12] ( u_chain_12.data_reg\[1\] QN ) ( PIN scan_out[12] ) ;
- chain_13_link_0 ( u_chain_13.data_reg\[0\] QN ) ( u_chain_13.data_reg\[1\] D ) ( u_chain_13.data_reg\[1\] SI ) ;
- chain_13_link_1 ( u_chain_13.data_reg\[1\] QN ) ( u_chain_13.data_reg\[2\] D ) ( u_chain_13.data_reg\[2\] SI ) ;
- scan_out[13] ( u_chain_13.data_reg\[2\] QN ) ( PIN scan_out[13] ) ;
- chain_14_link_0 ( u_chain_14.data_reg\[0\] QN ) ( u_chain_14.data_reg\[1\] D ) ( u_chain_14.data_reg\[1\] SI ) ;
- chain_14_link_1 ( u_chain_14.data_reg\[1\] QN ) ( u_chain_14.data_reg\[2\] D ) ( u_chain_14.data_reg\[2\] SI ) ;
- chain_14_link_2 ( u_chain_14.data_reg\[2\] QN ) ( u_chain_14.data_reg\[3\] D ) ( u_chain_14.data_reg\[3\] SI ) ;
- scan_out[14] ( u_chain_14.data_reg\[3\] QN ) ( PIN scan_out[14] ) ;
- chain_15_link_0 ( u_chain_15.data_reg\[0\] QN ) ( u_chain_15.data_reg\[1\] D ) ( u_chain_15.data_reg\[1\] SI ) ;
- scan_out[15] ( u_chain_15.data_reg\[1\] QN ) ( PIN scan_out[15] ) ;
END NETS
END DESIGN
