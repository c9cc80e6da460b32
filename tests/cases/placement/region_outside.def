VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN region_outside ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 3240 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 100 BY 1 STEP 54 0 ;
REGIONS 1 ;
    - upper ( 2700 2430 ) ( 5400 3240 ) ;
END REGIONS
COMPONENTS 1 ;
    - inverter INVx1_ASAP7_75t_R + PLACED ( 540 2700 ) N ;
END COMPONENTS
GROUPS 1 ;
    - upper inverter + REGION upper ;
END GROUPS
END DESIGN
