VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scratch_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 162000 125280 ) ;
COMPONENTS 1 ;
    - u_tile dsp_tile + FIRM ( 0 0 ) N ;
END COMPONENTS
NETS 5 ;
    - mon_0 + USE SIGNAL
      + ROUTED M5 ( 52040 58500 ) ( * 59500 ) ;
    - mon_1 + USE SIGNAL
      + ROUTED M6 ( 54016 59000 ) VIA67 ;
    - mon_2 + USE SIGNAL
      + ROUTED M6 ( 51000 57267 ) ( 53000 * ) ;
    - mon_3 + USE SIGNAL
      + ROUTED M5 ( 55000 59062 ) VIA56 ;
    - mon_4 + USE SIGNAL
      + ROUTED M5 ( 60000 58000 ) ( * 60000 ) ;
END NETS
END DESIGN
