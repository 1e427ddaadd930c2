VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dsp_tile
  FOREIGN dsp_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 160 BY 125.28 ;
  PIN bist_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.864 0 140.888 0.084 ;
    END
  END bist_start
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  79.104 125.211 79.136 125.28 ;
    END
  END clk
  OBS
    LAYER M2 ;
     RECT  0 0 160.0 125.28 ;
  END
END dsp_tile

END LIBRARY
