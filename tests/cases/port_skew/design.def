# Written by make_cases.py: two core clock leaves, one for the command input register
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN laburnum_ser ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 10000 ) ;
COMPONENTS 12 ;
- u_core_root BUFx4_ASAP7_75t_L + PLACED ( 2000 5130 ) N ;
- u_core_leaf_port BUFx4_ASAP7_75t_L + PLACED ( 4000 5130 ) N ;
- u_core_leaf_main BUFx4_ASAP7_75t_L + PLACED ( 6000 5130 ) N ;
- u_fabric_root BUFx4_ASAP7_75t_L + PLACED ( 8000 5130 ) N ;
- u_cmd_valid_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 5130 ) N ;
- u_cmd_ready_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 12000 5130 ) N ;
- u_walk_reg_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 14000 5130 ) N ;
- u_walk_reg_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 16000 5130 ) N ;
- u_out_valid_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 18000 5130 ) N ;
- u_ahb_sel_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 5130 ) N ;
- u_ahb_ready_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 22000 5130 ) N ;
- u_reset_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 24000 5130 ) N ;
END COMPONENTS
PINS 8 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 1000 ) N ;
- fabric_clk + NET fabric_clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 2000 ) N ;
- core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 3000 ) N ;
- cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 4000 ) N ;
- cmd_ready + NET cmd_ready + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 5000 ) N ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 6000 ) N ;
- ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 7000 ) N ;
- ahb_hreadyout + NET ahb_hreadyout + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 8000 ) N ;
END PINS
NETS 16 ;
- core_clk ( PIN core_clk ) ( u_core_root A ) ;
- core_clk_trunk ( u_core_root Y ) ( u_core_leaf_port A ) ( u_core_leaf_main A ) ;
- core_clk_port ( u_core_leaf_port Y ) ( u_cmd_valid_reg CLK ) ;
- core_clk_main ( u_core_leaf_main Y ) ( u_cmd_ready_reg CLK ) ( u_walk_reg_0 CLK ) ( u_walk_reg_1 CLK ) ( u_out_valid_reg CLK ) ( u_reset_reg CLK ) ;
- fabric_clk ( PIN fabric_clk ) ( u_fabric_root A ) ;
- fabric_clk_leaf ( u_fabric_root Y ) ( u_ahb_sel_reg CLK ) ( u_ahb_ready_reg CLK ) ;
- cmd_valid ( PIN cmd_valid ) ( u_cmd_valid_reg D ) ;
- command_seen ( u_cmd_valid_reg QN ) ( u_walk_reg_0 D ) ;
- walk_0 ( u_walk_reg_0 QN ) ( u_walk_reg_1 D ) ;
- walk_1 ( u_walk_reg_1 QN ) ( u_cmd_ready_reg D ) ( u_out_valid_reg D ) ;
- cmd_ready ( u_cmd_ready_reg QN ) ( PIN cmd_ready ) ;
- out_valid ( u_out_valid_reg QN ) ( PIN out_valid ) ;
- ahb_hsel ( PIN ahb_hsel ) ( u_ahb_sel_reg D ) ;
- ahb_selected ( u_ahb_sel_reg QN ) ( u_ahb_ready_reg D ) ;
- ahb_hreadyout ( u_ahb_ready_reg QN ) ( PIN ahb_hreadyout ) ;
- core_rst_n ( PIN core_rst_n ) ( u_reset_reg D ) ;
END NETS
END DESIGN
