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
     RECT  0 0 162 125.28 ;
    LAYER V5 ;
     RECT  0 0 162 125.28 ;
    LAYER M6 ;
     RECT  0 0 162.0 55.14 ;
     RECT  0 70.14 162.0 125.28 ;
     RECT  0 55.14 46.8 70.14 ;
     RECT  61.5 55.14 162.0 70.14 ;
     RECT  46.8 56.529 61.5 56.817 ;
     RECT  50.0 60.0 52.0 62.0 ;
     RECT  40.0 63.872 50.0 63.904 ;
    LAYER M7 ;
     RECT  0 0 162.0 55.14 ;
     RECT  0 70.14 162.0 125.28 ;
     RECT  0 55.14 46.5 70.14 ;
     RECT  61.5 55.14 162.0 70.14 ;
     RECT  47.0 55.14 47.5 70.14 ;
     RECT  48.2 55.14 48.7 70.14 ;
     RECT  49.4 55.14 49.9 70.14 ;
     RECT  50.6 55.14 51.1 70.14 ;
     RECT  51.8 55.14 52.3 70.14 ;
     RECT  53.0 55.14 53.5 70.14 ;
     RECT  54.2 55.14 54.7 70.14 ;
     RECT  55.4 55.14 55.9 70.14 ;
     RECT  56.6 55.14 57.1 70.14 ;
     RECT  57.8 55.14 58.3 70.14 ;
     RECT  59.0 55.14 59.5 70.14 ;
  END
END dsp_tile
END LIBRARY
