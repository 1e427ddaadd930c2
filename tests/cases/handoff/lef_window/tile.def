VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsp_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 162000 125280 ) ;
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 40000 56673 ) ( 70000 56673 ) ;
END SPECIALNETS
NETS 1 ;
    - net51 + USE SIGNAL
      + ROUTED M5 ( 40008 60000 ) ( * 65000 ) ;
END NETS
END DESIGN
