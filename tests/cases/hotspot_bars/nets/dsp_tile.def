# written by scripts/hotspot/make_bars_case.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsp_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 162000 125280 ) ;
COMPONENTS 2 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 80000 75060 ) N ;
    - u_pe_x.u_mul._0001_ DFFHQNx1_ASAP7_75t_R + PLACED ( 41580 70200 ) FS ;
END COMPONENTS
NETS 2 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_pe_x.u_mul._0001_ CLK ) + SHIELDNET VSS + USE CLOCK ;
END NETS
END DESIGN
