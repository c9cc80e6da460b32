VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN birzai_rde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 76800 81000 ) ;
ROW ROW_0 asap7sc7p5t 0 39690 N DO 1422 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 39960 FS DO 1422 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 40230 N DO 1422 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 40500 FS DO 1422 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_tile0 rde_tile + FIXED ( 0 54000 ) N + HALO 0 2000 3000 0 ;
    - u_tile1 rde_tile + FIXED ( 27600 54000 ) N + HALO 3000 2000 3000 0 ;
    - u_tile2 rde_tile + FIXED ( 55200 54000 ) N + HALO 3000 2000 0 0 ;
    - u_tile3 rde_tile + FIXED ( 0 0 ) FS + HALO 0 2000 3000 0 ;
    - u_tile4 rde_tile + FIXED ( 27600 0 ) FS + HALO 3000 2000 3000 0 ;
    - u_tile5 rde_tile + FIXED ( 55200 0 ) FS + HALO 3000 2000 0 0 ;
    - scan_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 30024 39960 ) FS ;
    - scan_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 40014 39960 ) FS ;
END COMPONENTS
PINS 11 ;
    - core0_wr_valid + NET core0_wr_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 5004 80850 ) N ;
    - core1_wr_valid + NET core1_wr_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 32604 80850 ) N ;
    - core2_wr_valid + NET core2_wr_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 60204 80850 ) N ;
    - core3_wr_valid + NET core3_wr_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 5004 150 ) N ;
    - core4_wr_valid + NET core4_wr_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 32604 150 ) N ;
    - core5_wr_valid + NET core5_wr_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 60204 150 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 150 40500 ) N ;
    - row_start_valid + NET row_start_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 150 38016 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 76650 40032 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -150 -12 ) ( 150 12 ) + FIXED ( 76650 42048 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M9 ( -800 -800 ) ( 800 800 ) + FIXED ( 38400 40500 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 38400 0 ) ( 38400 81000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 40500 ) ( 76800 40500 ) ;
END SPECIALNETS
NETS 11 ;
    - core0_wr_valid ( PIN core0_wr_valid ) ( u_tile0 core_wr_valid ) ;
    - core1_wr_valid ( PIN core1_wr_valid ) ( u_tile1 core_wr_valid ) ;
    - core2_wr_valid ( PIN core2_wr_valid ) ( u_tile2 core_wr_valid ) ;
    - core3_wr_valid ( PIN core3_wr_valid ) ( u_tile3 core_wr_valid ) ;
    - core4_wr_valid ( PIN core4_wr_valid ) ( u_tile4 core_wr_valid ) ;
    - core5_wr_valid ( PIN core5_wr_valid ) ( u_tile5 core_wr_valid ) ;
    - clk_core ( PIN clk_core ) ( scan_flop0 CLK ) ( scan_flop1 CLK ) ;
    - row_start_valid ( PIN row_start_valid ) ( scan_flop0 D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_flop0 SI ) ;
    - scan_link0 ( scan_flop0 QN ) ( scan_flop1 SI ) ( scan_flop1 D ) ;
    - scan_out[0] ( scan_flop1 QN ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
