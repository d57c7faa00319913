# Written by make_cases.py: placed design cut short inside PINS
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
