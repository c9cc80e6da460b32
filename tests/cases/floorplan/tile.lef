VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rde_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN rde_tile 0 0 ;
  SIZE 21.6 BY 27.0 ;
  SYMMETRY X Y ;
  PIN core_wr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.992 26.7 5.016 27.0 ;
    END
  END core_wr_valid
  PIN pwr_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.992 0.0 5.016 0.3 ;
    END
  END pwr_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1.0 2.0 20.6 2.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 1.0 4.16 20.6 4.448 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 21.6 27.0 ;
    LAYER M2 ;
      RECT 0 0 21.6 27.0 ;
    LAYER M3 ;
      RECT 0 0 21.6 27.0 ;
    LAYER M4 ;
      RECT 0 0 21.6 27.0 ;
    LAYER M5 ;
      RECT 0.5 0.5 21.1 26.5 ;
    LAYER M6 ;
      RECT 0.5 0.5 21.1 26.5 ;
  END
END rde_tile

END LIBRARY
