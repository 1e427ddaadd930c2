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
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  79.104 125.211 79.136 125.28 ;
    END
  END clk
  PIN fab_wr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.576 125.196 144.6 125.28 ;
    END
  END fab_wr_valid
  PIN evt_halt
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  72.96 0 72.984 0.084 ;
    END
  END evt_halt
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  151.0 0 151.032 0.069 ;
    END
  END scan_en
  PIN evt_spare
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 75.0 0.069 75.032 ;
    END
  END evt_spare
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  3.912 2.151 4.456 123.129 ;
      LAYER M6 ;
        RECT  2.0 10.0 150.0 10.5 ;
    END
  END VDD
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
    LAYER M4 ;
     RECT  0 0 162 125.28 ;
    LAYER M5 ;
     RECT  0 0 162.0 55.14 ;
     RECT  0 70.14 162.0 125.28 ;
     RECT  0 55.14 46.5 70.14 ;
     RECT  61.5 55.14 162.0 70.14 ;
    LAYER M6 ;
     RECT  0 0 162 125.28 ;
    LAYER M8 ;
     RECT  0 0 162 125.28 ;
  END
END dsp_tile
END LIBRARY
