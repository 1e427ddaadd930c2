# written by scripts/power_area/make_case.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsp_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
VIAS 1 ;
    - VIA56_1_2 + RECT M5 ( -12 -40 12 40 ) + RECT M6 ( -16 -40 16 40 ) + RECT V5 ( -12 -12 12 12 ) ;
END VIAS
COMPONENTS 25 ;
    - u_pe_x.acc\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_seq.pc\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3240 2160 ) FS ;
    - u_pe_x.u_regfile.clock_gate ICGx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L
      + SOURCE TIMING + PLACED ( 5400 2160 ) N ;
    - sram_clock_buffer_0 BUFx8_ASAP7_75t_L + PLACED ( 6480 2160 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 7560 2160 ) FS ;
    - rebuffer2 BUFx2_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - load_slew3 BUFx2_ASAP7_75t_R + PLACED ( 9720 2160 ) FS ;
    - remap4 AND2x2_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 11880 2160 ) FS ;
    - output2 BUFx2_ASAP7_75t_R + PLACED ( 12960 2160 ) N ;
    - port_buffer3 BUFx2_ASAP7_75t_R + PLACED ( 14040 2160 ) FS ;
    - scan_out_gate_0 AND2x2_ASAP7_75t_R + PLACED ( 15120 2160 ) N ;
    - scan_en_buffer_0_0 BUFx4_ASAP7_75t_R + PLACED ( 16200 2160 ) FS ;
    - u_pe_x._0100_ NAND2xp5_ASAP7_75t_R + PLACED ( 17280 2160 ) N ;
    - u_pe_y._0101_ INVx1_ASAP7_75t_SL + PLACED ( 18360 2160 ) FS ;
    - u_seq._0200_ INVx1_ASAP7_75t_R + PLACED ( 19440 2160 ) N ;
    - _0300_ INVx1_ASAP7_75t_L + PLACED ( 20520 2160 ) FS ;
    - u_seq.pc\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 21600 2160 ) N ;
    - u_seq.pc\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 22680 2160 ) FS ;
    - u_seq.pc\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 2430 ) N ;
    - u_dm.g_bank\[0\].u_wrap.u_sram fakeram_256x64 + FIXED ( 30000 10000 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 4320 2430 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + FIXED ( 5400 2430 ) FS ;
    - DECAP_0_2 DECAPx2_ASAP7_75t_R + FIXED ( 6480 2430 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK + PLACED ( 0 2000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SCAN + PLACED ( 16000 0 ) N ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED M4 ( 1000 2000 ) ( 5000 * ) ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_pe_x.u_regfile.clock_gate CLK ) ( u_seq.pc\[0\]$_DFF_P_ CLK ) ( sram_clock_buffer_0 A ) + USE CLOCK
      + ROUTED M5 ( 5000 2000 ) ( * 8000 )
      NEW M4 ( 5000 8000 ) ( 9000 * )
      NEW M4 ( 5000 8000 ) VIA45 ;
    - u_pe_x.u_regfile.gclk ( u_pe_x.u_regfile.clock_gate GCLK ) ( u_pe_x.acc\[0\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M3 ( 9000 8000 ) ( * 10000 ) ( 11000 * ) ;
    - sram_clock_0 ( sram_clock_buffer_0 Y ) ( u_dm.g_bank\[0\].u_wrap.u_sram clk ) + USE CLOCK
      + ROUTED M4 ( 9000 2000 ) ( 15000 * ) ;
    - net1 ( input1 Y ) ( hold1 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 4000 ) ( 3000 * ) RECT ( 0 -9 20 9 )
      NEW M1 ( 1000 4000 ) VIA12 ;
    - net2 ( hold1 Y ) ( u_pe_x._0100_ A ) + USE SIGNAL
      + ROUTED M3 TAPER ( 3000 4000 ) ( * 9000 )
      NEW M2 ( 3000 4000 ) VIA23 ;
    - u_pe_x.sum ( u_pe_x._0100_ Y ) ( rebuffer2 A ) + USE SIGNAL
      + ROUTED M5 ( 3000 9000 ) ( 8000 * ) MASK 1 VIA56_1_2 ( * 12000 ) ;
    - net4 ( rebuffer2 Y ) ( u_pe_x.acc\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 8000 12000 ) ( 11000 * ) ;
    - net5 ( load_slew3 Y ) ( remap4 A ) ( u_pe_y._0101_ A ) + USE SIGNAL
      + ROUTED M4 ( 12000 12000 ) ( * 16000 ) VIRTUAL ( 14000 16000 ) ( 16000 * ) ;
    - scan_en ( PIN scan_en ) ( scan_en_buffer_0_0 A ) + USE SCAN
      + ROUTED M6 ( 16000 1000 ) ( * 7000 ) ;
    - net7 ( u_seq._0200_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
