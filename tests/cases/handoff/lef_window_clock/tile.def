VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsp_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 162000 125280 ) ;
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 51252 50000 ) ( 51252 75000 )
      NEW M6 288 + SHAPE STRIPE ( 40000 57057 ) ( 70000 57057 )
      NEW M7 544 + SHAPE STRIPE ( 47384 50000 ) ( 47384 75000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 51060 50000 ) ( 51060 75000 )
      NEW M6 288 + SHAPE STRIPE ( 40000 56673 ) ( 70000 56673 )
      NEW M7 544 + SHAPE STRIPE ( 57160 50000 ) ( 57160 75000 ) ;
END SPECIALNETS
NETS 2 ;
    - clknet_0_clk + USE CLOCK
      + ROUTED M6 ( 40000 63888 ) ( 70000 63888 ) ;
    - net51 + USE SIGNAL
      + ROUTED M5 ( 40008 60000 ) ( * 65000 ) ;
END NETS
END DESIGN
