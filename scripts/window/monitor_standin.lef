VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

# stand-in for the chip's thermal and process monitor, not its real view: an 8 um square with
# the most pins that the tile allows (16 signals, VDD and VSS) on M4, all INOUT because the real
# directions are not known
# each pin is one M4 track wide and 0.48 um long, on every fifth track (0.24 um), so that with the
# origin on the M4 grid the pins line up with every third M8 track

MACRO monitor_standin
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN monitor_standin 0 0 ;
  SIZE 8 BY 8 ;
  SYMMETRY X Y ;
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 3.000 2.148 3.480 2.172 ;
    END
  END VSS
  PIN mon_0
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.000 2.388 3.480 2.412 ;
    END
  END mon_0
  PIN mon_1
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.000 2.628 3.480 2.652 ;
    END
  END mon_1
  PIN mon_2
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.000 2.868 3.480 2.892 ;
    END
  END mon_2
  PIN mon_3
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.000 3.108 3.480 3.132 ;
    END
  END mon_3
  PIN mon_4
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.000 3.348 3.480 3.372 ;
    END
  END mon_4
  PIN mon_5
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.000 3.588 3.480 3.612 ;
    END
  END mon_5
  PIN mon_6
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.000 3.828 3.480 3.852 ;
    END
  END mon_6
  PIN mon_7
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.000 4.068 3.480 4.092 ;
    END
  END mon_7
  PIN mon_8
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.000 4.308 3.480 4.332 ;
    END
  END mon_8
  PIN mon_9
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.000 4.548 3.480 4.572 ;
    END
  END mon_9
  PIN mon_10
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.000 4.788 3.480 4.812 ;
    END
  END mon_10
  PIN mon_11
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.000 5.028 3.480 5.052 ;
    END
  END mon_11
  PIN mon_12
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.000 5.268 3.480 5.292 ;
    END
  END mon_12
  PIN mon_13
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.000 5.508 3.480 5.532 ;
    END
  END mon_13
  PIN mon_14
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.000 5.748 3.480 5.772 ;
    END
  END mon_14
  PIN mon_15
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.000 5.988 3.480 6.012 ;
    END
  END mon_15
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 3.000 6.228 3.480 6.252 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0 0 8 8 ;
    LAYER M2 ;
      RECT 0 0 8 8 ;
    LAYER M3 ;
      RECT 0 0 8 8 ;
  END
END monitor_standin

END LIBRARY
