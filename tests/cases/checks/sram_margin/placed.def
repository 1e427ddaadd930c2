VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sram_margin_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 15000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 150 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_ram fakeram7_64x21 + FIXED ( 12000 2160 ) N ;
    - u_launch DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_capture DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 7500 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_ram clk ) ( u_launch CLK ) ( u_capture CLK ) + USE SIGNAL ;
    - address ( u_launch QN ) ( u_ram addr_in[0] ) + USE SIGNAL ;
    - read ( u_ram rd_out[0] ) ( u_capture D ) + USE SIGNAL ;
    - loop ( u_capture QN ) ( u_launch D ) + USE SIGNAL ;
END NETS
END DESIGN
