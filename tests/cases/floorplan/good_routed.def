# Written by make_cases.py: routed design that meets every target
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN laburnum_ser ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 212000 53000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3885 BY 185 STEP 54 270 ;
COMPONENTS 56 ;
- u_type_table fakeram7_256x32 + FIXED ( 4000 5400 ) N ;
- u_schema_bank_0 fakeram_256x64 + FIXED ( 13360 5400 ) FN ;
- u_schema_bank_1 fakeram_256x64 + FIXED ( 31080 5400 ) N ;
- u_schema_bank_2 fakeram_256x64 + FIXED ( 48800 5400 ) FN ;
- u_schema_bank_3 fakeram_256x64 + FIXED ( 66520 5400 ) N ;
- u_stack_0 fakeregfile_64x64 + FIXED ( 86240 5400 ) FN ;
- u_stack_1 fakeregfile_64x64 + FIXED ( 95600 5400 ) N ;
- u_length_cache_0 fakeregfile_128x64 + FIXED ( 104960 5400 ) FN ;
- u_length_cache_1 fakeregfile_128x64 + FIXED ( 114320 5400 ) N ;
- u_read_bank_0 fakeregfile_64x64 + FIXED ( 125680 5400 ) FN ;
- u_read_bank_1 fakeregfile_64x64 + FIXED ( 135040 5400 ) N ;
- u_read_bank_2 fakeregfile_64x64 + FIXED ( 144400 5400 ) FN ;
- u_read_bank_3 fakeregfile_64x64 + FIXED ( 153760 5400 ) N ;
- u_out_bank_0 fakeregfile_128x64 + FIXED ( 165120 5400 ) FN ;
- u_out_bank_1 fakeregfile_128x64 + FIXED ( 174480 5400 ) N ;
- u_out_bank_2 fakeregfile_128x64 + FIXED ( 183840 5400 ) FN ;
- u_out_bank_3 fakeregfile_128x64 + FIXED ( 193200 5400 ) N ;
- u_chain_0_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 20000 51030 ) N ;
- u_chain_0_reg_1 SDFHx1_ASAP7_75t_L + PLACED ( 22000 51030 ) N ;
- u_chain_1_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 28000 51030 ) N ;
- u_chain_1_reg_1 SDFHx1_ASAP7_75t_L + PLACED ( 30000 51030 ) N ;
- u_chain_2_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 36000 51030 ) N ;
- u_chain_2_reg_1 SDFHx1_ASAP7_75t_L + PLACED ( 38000 51030 ) N ;
- u_chain_3_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 44000 51030 ) N ;
- u_chain_3_reg_1 SDFHx1_ASAP7_75t_L + PLACED ( 46000 51030 ) N ;
- u_chain_4_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 52000 51030 ) N ;
- u_chain_4_reg_1 SDFHx1_ASAP7_75t_L + PLACED ( 54000 51030 ) N ;
- u_chain_5_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 60000 51030 ) N ;
- u_chain_5_reg_1 SDFHx1_ASAP7_75t_L + PLACED ( 62000 51030 ) N ;
- u_chain_6_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 68000 51030 ) N ;
- u_chain_6_reg_1 SDFHx1_ASAP7_75t_L + PLACED ( 70000 51030 ) N ;
- u_chain_7_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 76000 51030 ) N ;
- u_chain_7_reg_1 SDFHx1_ASAP7_75t_L + PLACED ( 78000 51030 ) N ;
- u_chain_8_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 84000 51030 ) N ;
- u_chain_8_reg_1 SDFHx1_ASAP7_75t_L + PLACED ( 86000 51030 ) N ;
- u_chain_9_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 92000 51030 ) N ;
- u_chain_9_reg_1 SDFHx1_ASAP7_75t_L + PLACED ( 94000 51030 ) N ;
- u_chain_10_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 100000 51030 ) N ;
- u_chain_10_reg_1 SDFHx1_ASAP7_75t_L + PLACED ( 102000 51030 ) N ;
- u_chain_11_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 108000 51030 ) N ;
- u_chain_11_reg_1 SDFHx1_ASAP7_75t_L + PLACED ( 110000 51030 ) N ;
- u_chain_12_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 116000 51030 ) N ;
- u_chain_12_reg_1 SDFHx1_ASAP7_75t_L + PLACED ( 118000 51030 ) N ;
- u_chain_13_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 124000 51030 ) N ;
- u_chain_13_reg_1 SDFHx1_ASAP7_75t_L + PLACED ( 126000 51030 ) N ;
- u_chain_14_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 132000 51030 ) N ;
- u_chain_14_reg_1 SDFHx1_ASAP7_75t_L + PLACED ( 134000 51030 ) N ;
- u_chain_15_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 140000 51030 ) N ;
- u_chain_15_reg_1 SDFHx1_ASAP7_75t_L + PLACED ( 142000 51030 ) N ;
- u_core_reset.release_stage_reg_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 51030 ) N ;
- clock_buffer_core BUFx4_ASAP7_75t_L + PLACED ( 8000 50760 ) N ;
- scan_enable_buffer BUFx2_ASAP7_75t_L + PLACED ( 8000 50490 ) N ;
- scan_hold_3 HB1xp67_ASAP7_75t_L + PLACED ( 46000 50760 ) N ;
- scan_invert_5 INVx1_ASAP7_75t_L + PLACED ( 62000 50760 ) N ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 51030 ) N ;
- out_valid_driver BUFx2_ASAP7_75t_L + PLACED ( 30000 1350 ) N ;
END COMPONENTS
PINS 49 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 2000 ) N ;
- fabric_clk + NET fabric_clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 3200 ) N ;
- core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 4400 ) N ;
- fabric_rst_n + NET fabric_rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 5600 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 6800 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 8000 ) N ;
- ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 9200 ) N ;
- ahb_hreadyout + NET ahb_hreadyout + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 10400 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 11600 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 12800 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 14000 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 15200 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 16400 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 17600 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 18800 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 20000 ) N ;
- scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 21200 ) N ;
- scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 22400 ) N ;
- scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 23600 ) N ;
- scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 24800 ) N ;
- scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 26000 ) N ;
- scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 27200 ) N ;
- scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 28400 ) N ;
- scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 29600 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 30800 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 32000 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 33200 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 34400 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 35600 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 36800 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 38000 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 39200 ) N ;
- scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 40400 ) N ;
- scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 41600 ) N ;
- scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 42800 ) N ;
- scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 44000 ) N ;
- scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 45200 ) N ;
- scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 46400 ) N ;
- scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 47600 ) N ;
- scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -70 -18 ) ( 70 18 )
    + PLACED ( 70 48800 ) N ;
- cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -18 -70 ) ( 18 70 )
    + PLACED ( 40000 52930 ) N ;
- cmd_ready + NET cmd_ready + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -18 -70 ) ( 18 70 )
    + PLACED ( 42000 52930 ) N ;
- m_axi_arvalid + NET m_axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -18 -70 ) ( 18 70 )
    + PLACED ( 44000 52930 ) N ;
- m_axi_rvalid + NET m_axi_rvalid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -18 -70 ) ( 18 70 )
    + PLACED ( 46000 52930 ) N ;
- m_axi_rready + NET m_axi_rready + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -18 -70 ) ( 18 70 )
    + PLACED ( 48000 52930 ) N ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -18 -70 ) ( 18 70 )
    + PLACED ( 30000 70 ) N ;
- out_ready + NET out_ready + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -18 -70 ) ( 18 70 )
    + PLACED ( 32000 70 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT
    + LAYER M9 ( -800 -26000 ) ( 800 26000 )
    + FIXED ( 100000 26500 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT
    + LAYER M9 ( -800 -26000 ) ( 800 26000 )
    + FIXED ( 110000 26500 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 210870 1080 )
    NEW M8 1600 + SHAPE STRIPE ( 2000 26500 ) ( 210000 26500 )
    NEW M9 1600 + SHAPE STRIPE ( 100000 500 ) ( 100000 52500 ) VIA89 ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 210870 1350 )
    NEW M8 1600 + SHAPE STRIPE ( 2000 30500 ) ( 210000 30500 )
    NEW M9 1600 + SHAPE STRIPE ( 110000 500 ) ( 110000 52500 ) VIA89 ;
END SPECIALNETS
NETS 58 ;
- core_clk ( PIN core_clk ) ( clock_buffer_core A ) + USE CLOCK
  + ROUTED M4 ( 140 2000 ) ( 8000 * ) VIA45 ( 8000 2000 ) NEW M5 ( 8000 2000 ) ( * 49000 ) ;
- core_clk_leaf ( clock_buffer_core Y ) ( u_chain_1_reg_0 CLK ) ( u_chain_1_reg_1 CLK ) ( u_chain_2_reg_0 CLK ) ( u_chain_2_reg_1 CLK ) ( u_chain_3_reg_0 CLK ) ( u_chain_3_reg_1 CLK ) ( u_chain_4_reg_0 CLK ) ( u_chain_4_reg_1 CLK ) ( u_chain_5_reg_0 CLK ) ( u_chain_5_reg_1 CLK ) ( u_chain_6_reg_0 CLK ) ( u_chain_6_reg_1 CLK ) ( u_chain_7_reg_0 CLK ) ( u_chain_7_reg_1 CLK ) ( u_chain_8_reg_0 CLK ) ( u_chain_8_reg_1 CLK ) ( u_chain_9_reg_0 CLK ) ( u_chain_9_reg_1 CLK ) ( u_chain_10_reg_0 CLK ) ( u_chain_10_reg_1 CLK ) ( u_chain_11_reg_0 CLK ) ( u_chain_11_reg_1 CLK ) ( u_chain_12_reg_0 CLK ) ( u_chain_12_reg_1 CLK ) ( u_chain_13_reg_0 CLK ) ( u_chain_13_reg_1 CLK ) ( u_chain_14_reg_0 CLK ) ( u_chain_14_reg_1 CLK ) ( u_chain_15_reg_0 CLK ) ( u_chain_15_reg_1 CLK ) ( u_core_reset.release_stage_reg_0 CLK ) + USE CLOCK
  + ROUTED M2 ( 8100 48900 ) ( 60000 * ) VIA23 ( 60000 48900 ) NEW M3 ( 60000 48900 ) ( * 49000 ) ;
- fabric_clk ( PIN fabric_clk ) ( u_chain_0_reg_0 CLK ) ( u_chain_0_reg_1 CLK ) + USE CLOCK
  + ROUTED M4 ( 140 3200 ) ( 20000 * ) VIA34 ( 20000 3200 ) NEW M3 ( 20000 3200 ) ( * 49000 ) ;
- scan_en ( PIN scan_en ) ( scan_enable_buffer A )
  + ROUTED M4 ( 140 6800 ) ( 8000 * ) VIA45 ( 8000 6800 ) NEW M5 ( 8000 6800 ) ( * 48400 ) VIA56 ( 8000 48400 ) NEW M6 ( 8000 48400 ) ( 9000 * ) VIA67 ( 9000 48400 ) NEW M7 ( 9000 48400 ) ( * 48600 ) ;
- scan_enable_tree ( scan_enable_buffer Y ) ( u_chain_0_reg_0 SE ) ( u_chain_0_reg_1 SE ) ( u_chain_1_reg_0 SE ) ( u_chain_1_reg_1 SE ) ( u_chain_2_reg_0 SE ) ( u_chain_2_reg_1 SE ) ( u_chain_3_reg_0 SE ) ( u_chain_3_reg_1 SE ) ( u_chain_4_reg_0 SE ) ( u_chain_4_reg_1 SE ) ( u_chain_5_reg_0 SE ) ( u_chain_5_reg_1 SE ) ( u_chain_6_reg_0 SE ) ( u_chain_6_reg_1 SE ) ( u_chain_7_reg_0 SE ) ( u_chain_7_reg_1 SE ) ( u_chain_8_reg_0 SE ) ( u_chain_8_reg_1 SE ) ( u_chain_9_reg_0 SE ) ( u_chain_9_reg_1 SE ) ( u_chain_10_reg_0 SE ) ( u_chain_10_reg_1 SE ) ( u_chain_11_reg_0 SE ) ( u_chain_11_reg_1 SE ) ( u_chain_12_reg_0 SE ) ( u_chain_12_reg_1 SE ) ( u_chain_13_reg_0 SE ) ( u_chain_13_reg_1 SE ) ( u_chain_14_reg_0 SE ) ( u_chain_14_reg_1 SE ) ( u_chain_15_reg_0 SE ) ( u_chain_15_reg_1 SE )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_chain_0_reg_0 SI )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- chain_0_link ( u_chain_0_reg_0 QN ) ( u_chain_0_reg_1 SI ) ( u_chain_0_reg_1 D )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_out[0] ( u_chain_0_reg_1 QN ) ( PIN scan_out[0] )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_chain_1_reg_0 SI )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- chain_1_link ( u_chain_1_reg_0 QN ) ( u_chain_1_reg_1 SI ) ( u_chain_1_reg_1 D )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_out[1] ( u_chain_1_reg_1 QN ) ( PIN scan_out[1] )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_in[2] ( PIN scan_in[2] ) ( u_chain_2_reg_0 SI )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- chain_2_link ( u_chain_2_reg_0 QN ) ( u_chain_2_reg_1 SI ) ( u_chain_2_reg_1 D )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_out[2] ( u_chain_2_reg_1 QN ) ( PIN scan_out[2] )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_in[3] ( PIN scan_in[3] ) ( u_chain_3_reg_0 SI )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- chain_3_link ( u_chain_3_reg_0 QN ) ( scan_hold_3 A )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- chain_3_link_held ( scan_hold_3 Y ) ( u_chain_3_reg_1 SI ) ( u_chain_3_reg_1 D )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_out[3] ( u_chain_3_reg_1 QN ) ( PIN scan_out[3] )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_in[4] ( PIN scan_in[4] ) ( u_chain_4_reg_0 SI )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- chain_4_link ( u_chain_4_reg_0 QN ) ( u_chain_4_reg_1 SI ) ( u_chain_4_reg_1 D )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_out[4] ( u_chain_4_reg_1 QN ) ( PIN scan_out[4] )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_in[5] ( PIN scan_in[5] ) ( u_chain_5_reg_0 SI )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- chain_5_link ( u_chain_5_reg_0 QN ) ( scan_invert_5 A )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- chain_5_link_inverted ( scan_invert_5 Y ) ( u_chain_5_reg_1 SI ) ( u_chain_5_reg_1 D )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_out[5] ( u_chain_5_reg_1 QN ) ( PIN scan_out[5] )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_in[6] ( PIN scan_in[6] ) ( u_chain_6_reg_0 SI )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- chain_6_link ( u_chain_6_reg_0 QN ) ( u_chain_6_reg_1 SI ) ( u_chain_6_reg_1 D )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_out[6] ( u_chain_6_reg_1 QN ) ( PIN scan_out[6] )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_in[7] ( PIN scan_in[7] ) ( u_chain_7_reg_0 SI )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- chain_7_link ( u_chain_7_reg_0 QN ) ( u_chain_7_reg_1 SI ) ( u_chain_7_reg_1 D )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_out[7] ( u_chain_7_reg_1 QN ) ( PIN scan_out[7] )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_in[8] ( PIN scan_in[8] ) ( u_chain_8_reg_0 SI )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- chain_8_link ( u_chain_8_reg_0 QN ) ( u_chain_8_reg_1 SI ) ( u_chain_8_reg_1 D )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_out[8] ( u_chain_8_reg_1 QN ) ( PIN scan_out[8] )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_in[9] ( PIN scan_in[9] ) ( u_chain_9_reg_0 SI )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- chain_9_link ( u_chain_9_reg_0 QN ) ( u_chain_9_reg_1 SI ) ( u_chain_9_reg_1 D )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_out[9] ( u_chain_9_reg_1 QN ) ( PIN scan_out[9] )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_in[10] ( PIN scan_in[10] ) ( u_chain_10_reg_0 SI )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- chain_10_link ( u_chain_10_reg_0 QN ) ( u_chain_10_reg_1 SI ) ( u_chain_10_reg_1 D )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_out[10] ( u_chain_10_reg_1 QN ) ( PIN scan_out[10] )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_in[11] ( PIN scan_in[11] ) ( u_chain_11_reg_0 SI )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- chain_11_link ( u_chain_11_reg_0 QN ) ( u_chain_11_reg_1 SI ) ( u_chain_11_reg_1 D )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_out[11] ( u_chain_11_reg_1 QN ) ( PIN scan_out[11] )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_in[12] ( PIN scan_in[12] ) ( u_chain_12_reg_0 SI )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- chain_12_link ( u_chain_12_reg_0 QN ) ( u_chain_12_reg_1 SI ) ( u_chain_12_reg_1 D )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_out[12] ( u_chain_12_reg_1 QN ) ( PIN scan_out[12] )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_in[13] ( PIN scan_in[13] ) ( u_chain_13_reg_0 SI )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- chain_13_link ( u_chain_13_reg_0 QN ) ( u_chain_13_reg_1 SI ) ( u_chain_13_reg_1 D )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_out[13] ( u_chain_13_reg_1 QN ) ( PIN scan_out[13] )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_in[14] ( PIN scan_in[14] ) ( u_chain_14_reg_0 SI )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- chain_14_link ( u_chain_14_reg_0 QN ) ( u_chain_14_reg_1 SI ) ( u_chain_14_reg_1 D )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_out[14] ( u_chain_14_reg_1 QN ) ( PIN scan_out[14] )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_in[15] ( PIN scan_in[15] ) ( u_chain_15_reg_0 SI )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- chain_15_link ( u_chain_15_reg_0 QN ) ( u_chain_15_reg_1 SI ) ( u_chain_15_reg_1 D )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- scan_out[15] ( u_chain_15_reg_1 QN ) ( PIN scan_out[15] )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- data_in ( PIN cmd_valid ) ( u_chain_0_reg_0 D ) ( u_chain_1_reg_0 D ) ( u_chain_2_reg_0 D ) ( u_chain_3_reg_0 D ) ( u_chain_4_reg_0 D ) ( u_chain_5_reg_0 D ) ( u_chain_6_reg_0 D ) ( u_chain_7_reg_0 D ) ( u_chain_8_reg_0 D ) ( u_chain_9_reg_0 D ) ( u_chain_10_reg_0 D ) ( u_chain_11_reg_0 D ) ( u_chain_12_reg_0 D ) ( u_chain_13_reg_0 D ) ( u_chain_14_reg_0 D ) ( u_chain_15_reg_0 D ) ( u_core_reset.release_stage_reg_0 D )
  + ROUTED M5 ( 40000 52930 ) ( * 48000 ) VIA45 ( 40000 48000 ) NEW M4 ( 40000 48000 ) ( 150000 * ) ;
- out_valid_raw ( u_core_reset.release_stage_reg_0 QN ) ( out_valid_driver A )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- out_valid ( out_valid_driver Y ) ( PIN out_valid )
  + ROUTED M5 ( 30000 1350 ) ( * 70 ) ;
END NETS
END DESIGN
