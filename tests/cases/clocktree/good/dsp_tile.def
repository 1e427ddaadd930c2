# written by scripts/clocktree/make_case.py (good case)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsp_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
VIAS 1 ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( -9 -9 ) ( 9 9 ) ;
END VIAS
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M2 WIDTH 18 SPACING 36
    ;
END NONDEFAULTRULES
COMPONENTS 25 ;
    - clkbuf_0_clk BUFx12_ASAP7_75t_L + PLACED ( 50000 60000 ) N ;
    - clkbuf_1_0__f_clk BUFx8_ASAP7_75t_L + PLACED ( 30000 40000 ) N ;
    - clkbuf_1_1__f_clk BUFx4_ASAP7_75t_L + PLACED ( 70000 40000 ) N ;
    - sram_clock_buffer_0 BUFx8_ASAP7_75t_L + PLACED ( 80000 30000 ) N ;
    - clkbuf_0_u_pe_x_gclk BUFx4_ASAP7_75t_L + PLACED ( 30000 20000 ) N ;
    - u_pe_x.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 30000 30000 ) N ;
    - u_pe_x.r\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20000 30000 ) N ;
    - u_pe_x.r\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20000 35000 ) N ;
    - u_pe_x.r\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 25000 30000 ) N ;
    - u_pe_x.g\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 26000 10000 ) N ;
    - u_pe_x.g\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 34000 10000 ) N ;
    - u_seq.s0$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 65000 35000 ) N ;
    - u_seq.s1$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 70000 35000 ) N ;
    - u_seq.s2$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 60000 20000 ) N ;
    - u_seq._100_ INVx1_ASAP7_75t_R + PLACED ( 66000 38000 ) N ;
    - u_dm.u_sram fakeram_256x64 + FIXED ( 75000 0 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 60000 60000 ) N ;
    - hold2 HB2xp67_ASAP7_75t_R + PLACED ( 62000 50000 ) N ;
    - hold3 HB1xp67_ASAP7_75t_R + PLACED ( 22000 32000 ) N ;
    - hold4 HB1xp67_ASAP7_75t_R + PLACED ( 40000 30000 ) N ;
    - hold5 HB1xp67_ASAP7_75t_R + PLACED ( 40000 70000 ) N ;
    - hold6 HB1xp67_ASAP7_75t_R + PLACED ( 50000 32000 ) N ;
    - hold7 HB2xp67_ASAP7_75t_R + PLACED ( 64000 36000 ) N ;
    - input7 BUFx2_ASAP7_75t_R + PLACED ( 66000 36000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1000 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50400 80000 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 80000 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40000 80000 ) N ;
END PINS
NETS 22 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M5 ( 50400 80000 ) ( * 60000 )
      NEW M4 TAPER ( 50400 60000 ) RECT ( -12 -12 12 12 )
      NEW M4 ( 50400 60000 ) VIA45 ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( clkbuf_1_0__f_clk A ) ( clkbuf_1_1__f_clk A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M5 ( 50400 60000 ) ( * 40000 )
      NEW M4 ( 30300 40000 0 ) ( 70200 * 0 )
      NEW M4 ( 50400 40000 ) VIA45 ;
    - clknet_1_0__f_clk ( clkbuf_1_0__f_clk Y ) ( u_pe_x.r\[0\]$_DFF_P_ CLK ) ( u_pe_x.r\[1\]$_DFF_P_ CLK ) ( u_pe_x.r\[2\]$_DFF_P_ CLK ) ( u_pe_x.u_gate.u_icg CLK ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M3 ( 20500 30000 ) ( * 40000 )
      NEW M2 ( 20500 30000 ) ( 30500 * )
      NEW M2 ( 20500 35000 ) ( 25000 * )
      NEW M2 ( 20500 30000 ) VIA23_1_3_36_36 ;
    - u_pe_x.gclk ( u_pe_x.u_gate.u_icg GCLK ) ( clkbuf_0_u_pe_x_gclk A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M3 ( 30500 30000 ) ( * 20000 ) ;
    - clknet_0_u_pe_x_gclk ( clkbuf_0_u_pe_x_gclk Y ) ( u_pe_x.g\[0\]$_DFFE_PP_ CLK ) ( u_pe_x.g\[1\]$_DFFE_PP_ CLK ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M2 ( 26500 10000 ) ( 34500 * )
      NEW M3 ( 30200 20000 ) ( * 10000 )
      NEW M2 ( 30200 10000 ) VIA23 ;
    - clknet_1_1__f_clk ( clkbuf_1_1__f_clk Y ) ( sram_clock_buffer_0 A ) ( u_seq.s0$_DFF_P_ CLK ) ( u_seq.s1$_DFF_P_ CLK ) ( u_seq.s2$_DFF_P_ CLK ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M4 ( 60500 35000 ) ( 80300 * )
      NEW M3 ( 80300 35000 ) ( * 30000 )
      NEW M3 ( 60500 35000 ) ( * 20000 ) ;
    - sram_clock_net_0 ( sram_clock_buffer_0 Y ) ( u_dm.u_sram clk ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M4 ( 80300 30000 ) ( 76000 * )
      NEW M3 ( 76000 30000 ) ( * 20000 )
      NEW M3 ( 76000 20000 ) VIA34 N ;
    - din ( PIN din ) ( hold1 A ) + USE SIGNAL ;
    - n_hold1 ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - n_hold2 ( hold2 Y ) ( u_seq.s0$_DFF_P_ SI ) + USE SIGNAL ;
    - r0_q ( u_pe_x.r\[0\]$_DFF_P_ QN ) ( hold3 A ) + USE SIGNAL ;
    - n_hold3 ( hold3 Y ) ( u_pe_x.r\[1\]$_DFF_P_ D ) ( u_pe_x.r\[2\]$_DFF_P_ SI ) + USE SIGNAL ;
    - r1_q ( u_pe_x.r\[1\]$_DFF_P_ QN ) ( hold4 A ) + USE SIGNAL ;
    - n_hold4 ( hold4 Y ) ( u_dm.u_sram addr_in[0] ) + USE SIGNAL ;
    - r2_q ( u_pe_x.r\[2\]$_DFF_P_ QN ) ( hold5 A ) + USE SIGNAL ;
    - n_hold5 ( hold5 Y ) ( PIN dout ) + USE SIGNAL ;
    - s1_q ( u_seq.s1$_DFF_P_ QN ) ( hold6 A ) + USE SIGNAL ;
    - n_hold6 ( hold6 Y ) ( u_pe_x.u_gate.u_icg ENA ) + USE SIGNAL ;
    - s0_q ( u_seq.s0$_DFF_P_ QN ) ( hold7 A ) + USE SIGNAL ;
    - n_hold7 ( hold7 Y ) ( input7 A ) + USE SIGNAL ;
    - n_input7 ( input7 Y ) ( u_seq.s1$_DFF_P_ D ) ( u_seq._100_ A ) + USE SIGNAL ;
    - n_inverted ( u_seq._100_ Y ) ( u_seq.s0$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
