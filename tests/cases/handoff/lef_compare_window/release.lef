VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dsp_tile
  FOREIGN dsp_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 162 BY 125.28 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.104 125.196 79.128 125.28 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  47.112 2.151 47.656 123.129 ;
    END
  END VDD
  OBS
    LAYER M2 ;
     RECT  0 0 162.0 55.14 ;
     RECT  0 70.14 162.0 125.28 ;
     RECT  0 55.14 46.5 70.14 ;
     RECT  61.5 55.14 162.0 70.14 ;
    LAYER M5 ;
     RECT  0 0 162 125.28 ;
    LAYER M6 ;
     RECT  0 0 162 125.28 ;
    LAYER M7 ;
     RECT  0 0 162 125.28 ;
  END
END dsp_tile
END LIBRARY
