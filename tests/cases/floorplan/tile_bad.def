VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rde_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60012 90990 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_336 asap7sc7p5t 0 90720 N DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - sram_west fakeram_256x128 + FIXED ( 1000 3000 ) FN + HALO 2000 2000 2000 2000 ;
    - sram_east fakeram_256x128 + FIXED ( 32284 3000 ) FN + HALO 2000 2000 2000 2000 ;
    - scan_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 19980 0 ) N ;
    - scan_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 25002 0 ) N ;
END COMPONENTS
PINS 6 ;
    - core_wr_valid + NET core_wr_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 10008 150 ) N ;
    - pwr_valid + NET pwr_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 10008 150 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 25008 150 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 20016 150 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + FIXED ( 30000 150 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M6 ( -500 -144 ) ( 500 144 ) + FIXED ( 25002 45360 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 45360 ) ( 60012 45360 ) ;
END SPECIALNETS
NETS 6 ;
    - core_wr_valid ( PIN core_wr_valid ) ( scan_flop0 D ) ;
    - pwr_valid ( PIN pwr_valid ) ;
    - clk_core ( PIN clk_core ) ( scan_flop0 CLK ) ( scan_flop1 CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_flop0 SI ) ;
    - scan_link0 ( scan_flop0 QN ) ( scan_flop1 SI ) ( scan_flop1 D ) ;
    - scan_out[0] ( scan_flop1 QN ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
