VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsp_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 162000 125280 ) ;
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 50000 57057 ) ( 56000 57057 ) ;
END SPECIALNETS
NETS 2 ;
    - sig_a + USE SIGNAL
      + ROUTED M5 ( 52000 58000 ) ( * 60000 )
      NEW M7 ( 54016 58000 ) ( * 60000 ) ;
    - sig_b + USE SIGNAL
      + ROUTED M5 ( 55000 59000 ) VIA56 ;
END NETS
END DESIGN
