# the power table lists u_pe_y._0003_, which this layout does not place
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hotspot_casf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 25000 ) ;
COMPONENTS 5 ;
    - u_icache.u_tag.u_sram fakeram7_64x21 + FIXED ( 2160 2160 ) N ;
    - u_pe_x._0001_ INVx1_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
    - u_pe_x.acc\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 2430 ) FS ;
    - u_pe_y._0002_ INVx1_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 20108 2160 ) N ;
END COMPONENTS
BLOCKAGES 2 ;
    - LAYER M1 RECT ( 15000 12000 ) ( 20000 17000 ) ;
    - PLACEMENT RECT ( 15000 12000 ) ( 20000 17000 ) ;
END BLOCKAGES
END DESIGN
