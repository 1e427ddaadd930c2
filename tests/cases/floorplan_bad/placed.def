# a placed design that breaks the outline, keep-out, pin, macro and scan chain targets
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsp_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 125280 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 2700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 60480 N DO 2700 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_dm.g_bank\[0\].u_wrap.u_sram fakeram_256x64 + FIXED ( 2160 2160 ) N ;
    - u_dm.g_bank\[1\].u_wrap.u_sram fakeram_256x64 + FIXED ( 28000 2160 ) FS ;
    - u_icache.u_data.u_sram fakeregfile_64x64 + FIXED ( 90000 10000 ) N ;
    - u_dm.g_bank\[2\].u_wrap.u_sram fakeram_256x64 + FIXED ( 2160 44180 ) N ;
    - inside_keepout INVx1_ASAP7_75t_R + PLACED ( 45000 55080 ) N ;
    - flop SDFHx1_ASAP7_75t_R + PLACED ( 100000 70000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 60000 ) N ;
    - fab_wr_valid + NET fab_wr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 120000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 121000 0 ) N ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT RECT ( 40000 50000 ) ( 52000 62000 ) ;
    - LAYER M1 RECT ( 40000 50000 ) ( 52000 62000 ) ;
END BLOCKAGES
NETS 3 ;
    - clk ( PIN clk ) ( flop CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
