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
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  150.0 0 150.032 0.069 ;
    END
  END scan_en
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  47.112 2.151 47.656 123.129 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  56.888 2.151 57.432 123.129 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 162.0 55.14 ;
     RECT  0 70.14 162.0 125.28 ;
     RECT  0 55.14 46.5 70.14 ;
     RECT  61.5 55.14 162.0 70.14 ;
    LAYER M2 ;
     RECT  0 0 162.0 55.14 ;
     RECT  0 70.14 162.0 125.28 ;
     RECT  0 55.14 46.5 70.14 ;
     RECT  61.5 55.14 162.0 70.14 ;
    LAYER M3 ;
     RECT  0 0 162.0 55.14 ;
     RECT  0 70.14 162.0 125.28 ;
     RECT  0 55.14 46.5 70.14 ;
     RECT  61.5 55.14 162.0 70.14 ;
    LAYER M4 ;
     RECT  0 0 162.0 55.14 ;
     RECT  0 70.14 162.0 125.28 ;
     RECT  0 55.14 46.5 70.14 ;
     RECT  61.5 55.14 162.0 70.14 ;
    LAYER M5 ;
     RECT  0 0 162.0 55.14 ;
     RECT  0 70.14 162.0 125.28 ;
     RECT  0 55.14 46.5 70.14 ;
     RECT  61.5 55.14 162.0 70.14 ;
     RECT  51.0 55.14 51.12 70.14 ;
     RECT  51.192 55.14 51.312 70.14 ;
     RECT  52.992 59.988 53.016 65.012 ;
    LAYER M6 ;
     RECT  0 0 162.0 55.14 ;
     RECT  0 70.14 162.0 125.28 ;
     RECT  0 55.14 46.5 70.14 ;
     RECT  61.5 55.14 162.0 70.14 ;
     RECT  46.5 56.529 61.5 56.817 ;
     RECT  46.5 56.913 61.5 57.201 ;
     RECT  46.5 63.872 61.5 63.904 ;
    LAYER M7 ;
     RECT  0 0 162.0 55.14 ;
     RECT  0 70.14 162.0 125.28 ;
     RECT  0 55.14 46.5 70.14 ;
     RECT  61.5 55.14 162.0 70.14 ;
     RECT  47.112 55.14 47.656 70.14 ;
     RECT  56.888 55.14 57.432 70.14 ;
  END
END dsp_tile
END LIBRARY
