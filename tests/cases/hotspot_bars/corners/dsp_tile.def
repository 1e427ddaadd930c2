# written by scripts/hotspot/make_bars_case.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsp_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 162000 125280 ) ;
REGIONS 2 ;
    - pe_x_hot ( 31500 70140 ) ( 46500 85140 ) + TYPE FENCE ;
    - pe_y_hot ( 61500 40140 ) ( 76500 55140 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 357 ;
    - u_dm.g_bank\[0\].u_wrap.u_sram fakeram_256x64 + FIXED ( 2160 2160 ) N ;
    - u_pm.g_bank\[3\].u_wrap.u_sram fakeram_256x64 + FIXED ( 127926 81120 ) N ;
    - u_icache.u_tag.u_sram fakeram7_64x21 + FIXED ( 20190 32000 ) N ;
    - u_pe_x.u_mul._0001_ DFFHQNx1_ASAP7_75t_R + FIXED ( 41580 70200 ) FS ;
    - u_pe_x.u_mul._0002_ DFFHQNx1_ASAP7_75t_R + PLACED ( 43416 70200 ) FS ;
    - u_pe_x.u_mul._0003_ DFFHQNx1_ASAP7_75t_R + PLACED ( 45252 70200 ) FS ;
    - u_pe_x.u_mul._0004_ DFFHQNx1_ASAP7_75t_R + PLACED ( 41580 70470 ) N ;
    - u_pe_x.u_mul._0005_ DFFHQNx1_ASAP7_75t_R + PLACED ( 43416 70470 ) N ;
    - u_pe_x.u_mul._0006_ DFFHQNx1_ASAP7_75t_R + FIXED ( 45252 70470 ) N ;
    - u_pe_x.u_mul._0007_ DFFHQNx1_ASAP7_75t_R + PLACED ( 41580 70740 ) FS ;
    - u_pe_x.u_mul._0008_ DFFHQNx1_ASAP7_75t_R + PLACED ( 43416 70740 ) FS ;
    - u_pe_x.u_mul._0009_ DFFHQNx1_ASAP7_75t_R + PLACED ( 45252 70740 ) FS ;
    - u_pe_x.u_mul._0010_ DFFHQNx1_ASAP7_75t_R + PLACED ( 41580 71010 ) N ;
    - u_pe_x.u_mul._0011_ DFFHQNx1_ASAP7_75t_R + FIXED ( 43416 71010 ) N ;
    - u_pe_x.u_mul._0012_ DFFHQNx1_ASAP7_75t_R + PLACED ( 45252 71010 ) N ;
    - u_pe_x.u_mul._0013_ DFFHQNx1_ASAP7_75t_R + PLACED ( 41580 71280 ) FS ;
    - u_pe_x.u_mul._0014_ DFFHQNx1_ASAP7_75t_R + PLACED ( 43416 71280 ) FS ;
    - u_pe_x.u_mul._0015_ DFFHQNx1_ASAP7_75t_R + PLACED ( 45252 71280 ) FS ;
    - u_pe_x.u_mul._0016_ DFFHQNx1_ASAP7_75t_R + FIXED ( 41580 71550 ) N ;
    - u_pe_x.u_mul._0017_ DFFHQNx1_ASAP7_75t_R + PLACED ( 43416 71550 ) N ;
    - u_pe_x.u_mul._0018_ DFFHQNx1_ASAP7_75t_R + PLACED ( 45252 71550 ) N ;
    - u_pe_x.u_mul._0019_ DFFHQNx1_ASAP7_75t_R + PLACED ( 41580 71820 ) FS ;
    - u_pe_x.u_mul._0020_ DFFHQNx1_ASAP7_75t_R + PLACED ( 43416 71820 ) FS ;
    - u_pe_x.u_mul._0021_ DFFHQNx1_ASAP7_75t_R + FIXED ( 45252 71820 ) FS ;
    - u_pe_x.u_mul._0022_ DFFHQNx1_ASAP7_75t_R + PLACED ( 41580 72090 ) N ;
    - u_pe_x.u_mul._0023_ DFFHQNx1_ASAP7_75t_R + PLACED ( 43416 72090 ) N ;
    - u_pe_x.u_mul._0024_ DFFHQNx1_ASAP7_75t_R + PLACED ( 45252 72090 ) N ;
    - u_pe_x.u_mul._0025_ DFFHQNx1_ASAP7_75t_R + PLACED ( 41580 72360 ) FS ;
    - u_pe_x.u_mul._0026_ DFFHQNx1_ASAP7_75t_R + FIXED ( 43416 72360 ) FS ;
    - u_pe_x.u_mul._0027_ DFFHQNx1_ASAP7_75t_R + PLACED ( 45252 72360 ) FS ;
    - u_pe_x.u_mul._0028_ DFFHQNx1_ASAP7_75t_R + PLACED ( 41580 72630 ) N ;
    - u_pe_x.u_mul._0029_ DFFHQNx1_ASAP7_75t_R + PLACED ( 43416 72630 ) N ;
    - u_pe_x.u_mul._0030_ DFFHQNx1_ASAP7_75t_R + PLACED ( 45252 72630 ) N ;
    - u_pe_x.u_mul._0031_ DFFHQNx1_ASAP7_75t_R + FIXED ( 41580 72900 ) FS ;
    - u_pe_x.u_mul._0032_ DFFHQNx1_ASAP7_75t_R + PLACED ( 43416 72900 ) FS ;
    - u_pe_x.u_mul._0033_ DFFHQNx1_ASAP7_75t_R + PLACED ( 45252 72900 ) FS ;
    - u_pe_x.u_mul._0034_ DFFHQNx1_ASAP7_75t_R + PLACED ( 41580 73170 ) N ;
    - u_pe_x.u_mul._0035_ DFFHQNx1_ASAP7_75t_R + PLACED ( 43416 73170 ) N ;
    - u_pe_x.u_mul._0036_ DFFHQNx1_ASAP7_75t_R + FIXED ( 45252 73170 ) N ;
    - u_pe_x.u_mul._0037_ DFFHQNx1_ASAP7_75t_R + PLACED ( 41580 73440 ) FS ;
    - u_pe_x.u_mul._0038_ DFFHQNx1_ASAP7_75t_R + PLACED ( 43416 73440 ) FS ;
    - u_pe_x.u_mul._0039_ DFFHQNx1_ASAP7_75t_R + PLACED ( 45252 73440 ) FS ;
    - u_pe_x.u_mul._0040_ DFFHQNx1_ASAP7_75t_R + PLACED ( 41580 73710 ) N ;
    - u_pe_y.u_mul._0001_ DFFHQNx1_ASAP7_75t_R + FIXED ( 61560 50220 ) FS ;
    - u_pe_y.u_mul._0002_ DFFHQNx1_ASAP7_75t_R + PLACED ( 63396 50220 ) FS ;
    - u_pe_y.u_mul._0003_ DFFHQNx1_ASAP7_75t_R + PLACED ( 65232 50220 ) FS ;
    - u_pe_y.u_mul._0004_ DFFHQNx1_ASAP7_75t_R + PLACED ( 61560 50490 ) N ;
    - u_pe_y.u_mul._0005_ DFFHQNx1_ASAP7_75t_R + PLACED ( 63396 50490 ) N ;
    - u_pe_y.u_mul._0006_ DFFHQNx1_ASAP7_75t_R + FIXED ( 65232 50490 ) N ;
    - u_pe_y.u_mul._0007_ DFFHQNx1_ASAP7_75t_R + PLACED ( 61560 50760 ) FS ;
    - u_pe_y.u_mul._0008_ DFFHQNx1_ASAP7_75t_R + PLACED ( 63396 50760 ) FS ;
    - u_pe_y.u_mul._0009_ DFFHQNx1_ASAP7_75t_R + PLACED ( 65232 50760 ) FS ;
    - u_pe_y.u_mul._0010_ DFFHQNx1_ASAP7_75t_R + PLACED ( 61560 51030 ) N ;
    - u_pe_y.u_mul._0011_ DFFHQNx1_ASAP7_75t_R + FIXED ( 63396 51030 ) N ;
    - u_pe_y.u_mul._0012_ DFFHQNx1_ASAP7_75t_R + PLACED ( 65232 51030 ) N ;
    - u_pe_y.u_mul._0013_ DFFHQNx1_ASAP7_75t_R + PLACED ( 61560 51300 ) FS ;
    - u_pe_y.u_mul._0014_ DFFHQNx1_ASAP7_75t_R + PLACED ( 63396 51300 ) FS ;
    - u_pe_y.u_mul._0015_ DFFHQNx1_ASAP7_75t_R + PLACED ( 65232 51300 ) FS ;
    - u_pe_y.u_mul._0016_ DFFHQNx1_ASAP7_75t_R + FIXED ( 61560 51570 ) N ;
    - u_pe_y.u_mul._0017_ DFFHQNx1_ASAP7_75t_R + PLACED ( 63396 51570 ) N ;
    - u_pe_y.u_mul._0018_ DFFHQNx1_ASAP7_75t_R + PLACED ( 65232 51570 ) N ;
    - u_pe_y.u_mul._0019_ DFFHQNx1_ASAP7_75t_R + PLACED ( 61560 51840 ) FS ;
    - u_pe_y.u_mul._0020_ DFFHQNx1_ASAP7_75t_R + PLACED ( 63396 51840 ) FS ;
    - u_pe_y.u_mul._0021_ DFFHQNx1_ASAP7_75t_R + FIXED ( 65232 51840 ) FS ;
    - u_pe_y.u_mul._0022_ DFFHQNx1_ASAP7_75t_R + PLACED ( 61560 52110 ) N ;
    - u_pe_y.u_mul._0023_ DFFHQNx1_ASAP7_75t_R + PLACED ( 63396 52110 ) N ;
    - u_pe_y.u_mul._0024_ DFFHQNx1_ASAP7_75t_R + PLACED ( 65232 52110 ) N ;
    - u_pe_y.u_mul._0025_ DFFHQNx1_ASAP7_75t_R + PLACED ( 61560 52380 ) FS ;
    - u_pe_y.u_mul._0026_ DFFHQNx1_ASAP7_75t_R + FIXED ( 63396 52380 ) FS ;
    - u_pe_y.u_mul._0027_ DFFHQNx1_ASAP7_75t_R + PLACED ( 65232 52380 ) FS ;
    - u_pe_y.u_mul._0028_ DFFHQNx1_ASAP7_75t_R + PLACED ( 61560 52650 ) N ;
    - u_pe_y.u_mul._0029_ DFFHQNx1_ASAP7_75t_R + PLACED ( 63396 52650 ) N ;
    - u_pe_y.u_mul._0030_ DFFHQNx1_ASAP7_75t_R + PLACED ( 65232 52650 ) N ;
    - u_pe_y.u_mul._0031_ DFFHQNx1_ASAP7_75t_R + FIXED ( 61560 52920 ) FS ;
    - u_pe_y.u_mul._0032_ DFFHQNx1_ASAP7_75t_R + PLACED ( 63396 52920 ) FS ;
    - u_pe_y.u_mul._0033_ DFFHQNx1_ASAP7_75t_R + PLACED ( 65232 52920 ) FS ;
    - u_pe_y.u_mul._0034_ DFFHQNx1_ASAP7_75t_R + PLACED ( 61560 53190 ) N ;
    - u_pe_y.u_mul._0035_ DFFHQNx1_ASAP7_75t_R + PLACED ( 63396 53190 ) N ;
    - u_pe_y.u_mul._0036_ DFFHQNx1_ASAP7_75t_R + FIXED ( 65232 53190 ) N ;
    - u_pe_y.u_mul._0037_ DFFHQNx1_ASAP7_75t_R + PLACED ( 61560 53460 ) FS ;
    - u_pe_y.u_mul._0038_ DFFHQNx1_ASAP7_75t_R + PLACED ( 63396 53460 ) FS ;
    - u_pe_y.u_mul._0039_ DFFHQNx1_ASAP7_75t_R + PLACED ( 65232 53460 ) FS ;
    - u_pe_y.u_mul._0040_ DFFHQNx1_ASAP7_75t_R + PLACED ( 61560 53730 ) N ;
    - u_pe_x._1000_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 71280 ) FS ;
    - u_pe_x._1001_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 71280 ) FS ;
    - u_pe_x._1002_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 71280 ) FS ;
    - u_pe_x._1003_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 71550 ) N ;
    - u_pe_x._1004_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 71550 ) N ;
    - u_pe_x._1005_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 71550 ) N ;
    - u_pe_x._1006_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 71820 ) FS ;
    - u_pe_x._1007_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 71820 ) FS ;
    - u_pe_x._1008_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 71820 ) FS ;
    - u_pe_x._1009_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 72090 ) N ;
    - u_pe_x._1010_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 72090 ) N ;
    - u_pe_x._1011_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 72090 ) N ;
    - u_pe_x._1012_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 72360 ) FS ;
    - u_pe_x._1013_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 72360 ) FS ;
    - u_pe_x._1014_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 72360 ) FS ;
    - u_pe_x._1015_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 72630 ) N ;
    - u_pe_x._1016_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 72630 ) N ;
    - u_pe_x._1017_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 72630 ) N ;
    - u_pe_x._1018_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 72900 ) FS ;
    - u_pe_x._1019_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 72900 ) FS ;
    - u_pe_x._1020_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 72900 ) FS ;
    - u_pe_x._1021_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 73170 ) N ;
    - u_pe_x._1022_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 73170 ) N ;
    - u_pe_x._1023_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 73170 ) N ;
    - u_pe_x._1024_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 73440 ) FS ;
    - u_pe_x._1025_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 73440 ) FS ;
    - u_pe_x._1026_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 73440 ) FS ;
    - u_pe_x._1027_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 73710 ) N ;
    - u_pe_x._1028_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 73710 ) N ;
    - u_pe_x._1029_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 73710 ) N ;
    - u_pe_x._1030_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 73980 ) FS ;
    - u_pe_x._1031_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 73980 ) FS ;
    - u_pe_x._1032_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 73980 ) FS ;
    - u_pe_x._1033_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 74250 ) N ;
    - u_pe_x._1034_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 74250 ) N ;
    - u_pe_x._1035_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 74250 ) N ;
    - u_pe_x._1036_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 74520 ) FS ;
    - u_pe_x._1037_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 74520 ) FS ;
    - u_pe_x._1038_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 74520 ) FS ;
    - u_pe_x._1039_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 74790 ) N ;
    - u_pe_x._1040_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 74790 ) N ;
    - u_pe_x._1041_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 74790 ) N ;
    - u_pe_x._1042_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 75060 ) FS ;
    - u_pe_x._1043_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 75060 ) FS ;
    - u_pe_x._1044_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 75060 ) FS ;
    - u_pe_x._1045_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 75330 ) N ;
    - u_pe_x._1046_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 75330 ) N ;
    - u_pe_x._1047_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 75330 ) N ;
    - u_pe_x._1048_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 75600 ) FS ;
    - u_pe_x._1049_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 75600 ) FS ;
    - u_pe_x._1050_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 75600 ) FS ;
    - u_pe_x._1051_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 75870 ) N ;
    - u_pe_x._1052_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 75870 ) N ;
    - u_pe_x._1053_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 75870 ) N ;
    - u_pe_x._1054_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 76140 ) FS ;
    - u_pe_x._1055_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 76140 ) FS ;
    - u_pe_x._1056_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 76140 ) FS ;
    - u_pe_x._1057_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 76410 ) N ;
    - u_pe_x._1058_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 76410 ) N ;
    - u_pe_x._1059_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 76410 ) N ;
    - u_pe_x._1060_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 76680 ) FS ;
    - u_pe_x._1061_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 76680 ) FS ;
    - u_pe_x._1062_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 76680 ) FS ;
    - u_pe_x._1063_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 76950 ) N ;
    - u_pe_x._1064_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 76950 ) N ;
    - u_pe_x._1065_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 76950 ) N ;
    - u_pe_x._1066_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 77220 ) FS ;
    - u_pe_x._1067_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 77220 ) FS ;
    - u_pe_x._1068_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 77220 ) FS ;
    - u_pe_x._1069_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 77490 ) N ;
    - u_pe_x._1070_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 77490 ) N ;
    - u_pe_x._1071_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 77490 ) N ;
    - u_pe_x._1072_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 77760 ) FS ;
    - u_pe_x._1073_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 77760 ) FS ;
    - u_pe_x._1074_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 77760 ) FS ;
    - u_pe_x._1075_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 78030 ) N ;
    - u_pe_x._1076_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 78030 ) N ;
    - u_pe_x._1077_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 78030 ) N ;
    - u_pe_x._1078_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 78300 ) FS ;
    - u_pe_x._1079_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 78300 ) FS ;
    - u_pe_x._2000_ INVx1_ASAP7_75t_R + PLACED ( 100008 95040 ) FS ;
    - u_pe_x._2001_ INVx1_ASAP7_75t_R + PLACED ( 100008 95310 ) N ;
    - u_pe_x._2002_ INVx1_ASAP7_75t_R + PLACED ( 100008 95580 ) FS ;
    - u_pe_x._2003_ INVx1_ASAP7_75t_R + PLACED ( 100008 95850 ) N ;
    - u_pe_x._2004_ INVx1_ASAP7_75t_R + PLACED ( 100008 96120 ) FS ;
    - u_pe_x._2005_ INVx1_ASAP7_75t_R + PLACED ( 100008 96390 ) N ;
    - u_pe_x._2006_ INVx1_ASAP7_75t_R + PLACED ( 100008 96660 ) FS ;
    - u_pe_x._2007_ INVx1_ASAP7_75t_R + PLACED ( 100008 96930 ) N ;
    - u_pe_x._2008_ INVx1_ASAP7_75t_R + PLACED ( 100008 97200 ) FS ;
    - u_pe_x._2009_ INVx1_ASAP7_75t_R + PLACED ( 100008 97470 ) N ;
    - u_pe_x._2010_ INVx1_ASAP7_75t_R + PLACED ( 100008 97740 ) FS ;
    - u_pe_x._2011_ INVx1_ASAP7_75t_R + PLACED ( 100008 98010 ) N ;
    - u_pe_x._2012_ INVx1_ASAP7_75t_R + PLACED ( 100008 98280 ) FS ;
    - u_pe_x._2013_ INVx1_ASAP7_75t_R + PLACED ( 100008 98550 ) N ;
    - u_pe_x._2014_ INVx1_ASAP7_75t_R + PLACED ( 100008 98820 ) FS ;
    - u_pe_x._2015_ INVx1_ASAP7_75t_R + PLACED ( 100008 99090 ) N ;
    - u_pe_x._2016_ INVx1_ASAP7_75t_R + PLACED ( 100008 99360 ) FS ;
    - u_pe_x._2017_ INVx1_ASAP7_75t_R + PLACED ( 100008 99630 ) N ;
    - u_pe_x._2018_ INVx1_ASAP7_75t_R + PLACED ( 100008 99900 ) FS ;
    - u_pe_x._2019_ INVx1_ASAP7_75t_R + PLACED ( 100008 100170 ) N ;
    - u_pe_x._2020_ INVx1_ASAP7_75t_R + PLACED ( 100008 100440 ) FS ;
    - u_pe_x._2021_ INVx1_ASAP7_75t_R + PLACED ( 100008 100710 ) N ;
    - u_pe_x._2022_ INVx1_ASAP7_75t_R + PLACED ( 100008 100980 ) FS ;
    - u_pe_x._2023_ INVx1_ASAP7_75t_R + PLACED ( 100008 101250 ) N ;
    - u_pe_x._2024_ INVx1_ASAP7_75t_R + PLACED ( 100008 101520 ) FS ;
    - u_pe_x._2025_ INVx1_ASAP7_75t_R + PLACED ( 100008 101790 ) N ;
    - u_pe_x._2026_ INVx1_ASAP7_75t_R + PLACED ( 100008 102060 ) FS ;
    - u_pe_x._2027_ INVx1_ASAP7_75t_R + PLACED ( 100008 102330 ) N ;
    - u_pe_x._2028_ INVx1_ASAP7_75t_R + PLACED ( 100008 102600 ) FS ;
    - u_pe_x._2029_ INVx1_ASAP7_75t_R + PLACED ( 100008 102870 ) N ;
    - u_pe_x._2030_ INVx1_ASAP7_75t_R + PLACED ( 100008 103140 ) FS ;
    - u_pe_x._2031_ INVx1_ASAP7_75t_R + PLACED ( 100008 103410 ) N ;
    - u_pe_x._2032_ INVx1_ASAP7_75t_R + PLACED ( 100008 103680 ) FS ;
    - u_pe_x._2033_ INVx1_ASAP7_75t_R + PLACED ( 100008 103950 ) N ;
    - u_pe_x._2034_ INVx1_ASAP7_75t_R + PLACED ( 100008 104220 ) FS ;
    - u_pe_x._2035_ INVx1_ASAP7_75t_R + PLACED ( 100008 104490 ) N ;
    - u_pe_x._2036_ INVx1_ASAP7_75t_R + PLACED ( 100008 104760 ) FS ;
    - u_pe_x._2037_ INVx1_ASAP7_75t_R + PLACED ( 100008 105030 ) N ;
    - u_pe_x._2038_ INVx1_ASAP7_75t_R + PLACED ( 100008 105300 ) FS ;
    - u_pe_x._2039_ INVx1_ASAP7_75t_R + PLACED ( 100008 105570 ) N ;
    - u_pe_y._3000_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 45630 ) FS ;
    - u_pe_y._3001_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 45630 ) FS ;
    - u_pe_y._3002_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 45630 ) FS ;
    - u_pe_y._3003_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 45900 ) N ;
    - u_pe_y._3004_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 45900 ) N ;
    - u_pe_y._3005_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 45900 ) N ;
    - u_pe_y._3006_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 46170 ) FS ;
    - u_pe_y._3007_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 46170 ) FS ;
    - u_pe_y._3008_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 46170 ) FS ;
    - u_pe_y._3009_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 46440 ) N ;
    - u_pe_y._3010_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 46440 ) N ;
    - u_pe_y._3011_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 46440 ) N ;
    - u_pe_y._3012_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 46710 ) FS ;
    - u_pe_y._3013_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 46710 ) FS ;
    - u_pe_y._3014_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 46710 ) FS ;
    - u_pe_y._3015_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 46980 ) N ;
    - u_pe_y._3016_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 46980 ) N ;
    - u_pe_y._3017_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 46980 ) N ;
    - u_pe_y._3018_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 47250 ) FS ;
    - u_pe_y._3019_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 47250 ) FS ;
    - u_pe_y._3020_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 47250 ) FS ;
    - u_pe_y._3021_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 47520 ) N ;
    - u_pe_y._3022_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 47520 ) N ;
    - u_pe_y._3023_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 47520 ) N ;
    - u_pe_y._3024_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 47790 ) FS ;
    - u_pe_y._3025_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 47790 ) FS ;
    - u_pe_y._3026_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 47790 ) FS ;
    - u_pe_y._3027_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 48060 ) N ;
    - u_pe_y._3028_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 48060 ) N ;
    - u_pe_y._3029_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 48060 ) N ;
    - u_pe_y._3030_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 48330 ) FS ;
    - u_pe_y._3031_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 48330 ) FS ;
    - u_pe_y._3032_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 48330 ) FS ;
    - u_pe_y._3033_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 48600 ) N ;
    - u_pe_y._3034_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 48600 ) N ;
    - u_pe_y._3035_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 48600 ) N ;
    - u_pe_y._3036_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 48870 ) FS ;
    - u_pe_y._3037_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 48870 ) FS ;
    - u_pe_y._3038_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 48870 ) FS ;
    - u_pe_y._3039_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 49140 ) N ;
    - u_pe_y._3040_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 49140 ) N ;
    - u_pe_y._3041_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 49140 ) N ;
    - u_pe_y._3042_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 49410 ) FS ;
    - u_pe_y._3043_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 49410 ) FS ;
    - u_pe_y._3044_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 49410 ) FS ;
    - u_pe_y._3045_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 49680 ) N ;
    - u_pe_y._3046_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 49680 ) N ;
    - u_pe_y._3047_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 49680 ) N ;
    - u_pe_y._3048_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 49950 ) FS ;
    - u_pe_y._3049_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 49950 ) FS ;
    - u_pe_y._3050_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 49950 ) FS ;
    - u_pe_y._3051_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 50220 ) N ;
    - u_pe_y._3052_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 50220 ) N ;
    - u_pe_y._3053_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 50220 ) N ;
    - u_pe_y._3054_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 50490 ) FS ;
    - u_pe_y._3055_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 50490 ) FS ;
    - u_pe_y._3056_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 50490 ) FS ;
    - u_pe_y._3057_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 50760 ) N ;
    - u_pe_y._3058_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 50760 ) N ;
    - u_pe_y._3059_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 50760 ) N ;
    - u_pe_y._3060_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 51030 ) FS ;
    - u_pe_y._3061_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 51030 ) FS ;
    - u_pe_y._3062_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 51030 ) FS ;
    - u_pe_y._3063_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 51300 ) N ;
    - u_pe_y._3064_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 51300 ) N ;
    - u_pe_y._3065_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 51300 ) N ;
    - u_pe_y._3066_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 51570 ) FS ;
    - u_pe_y._3067_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 51570 ) FS ;
    - u_pe_y._3068_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 51570 ) FS ;
    - u_pe_y._3069_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 51840 ) N ;
    - u_pe_y._3070_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 51840 ) N ;
    - u_pe_y._3071_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 51840 ) N ;
    - u_pe_y._3072_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 52110 ) FS ;
    - u_pe_y._3073_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 52110 ) FS ;
    - u_pe_y._3074_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 52110 ) FS ;
    - u_pe_y._3075_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 52380 ) N ;
    - u_pe_y._3076_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 52380 ) N ;
    - u_pe_y._3077_ NAND2xp5_ASAP7_75t_R + PLACED ( 61236 52380 ) N ;
    - u_pe_y._3078_ NAND2xp5_ASAP7_75t_R + PLACED ( 46548 52650 ) FS ;
    - u_pe_y._3079_ NAND2xp5_ASAP7_75t_R + PLACED ( 53892 52650 ) FS ;
    - u_pe_y._4000_ INVx1_ASAP7_75t_R + PLACED ( 90018 15120 ) FS ;
    - u_pe_y._4001_ INVx1_ASAP7_75t_R + PLACED ( 90018 15390 ) N ;
    - u_pe_y._4002_ INVx1_ASAP7_75t_R + PLACED ( 90018 15660 ) FS ;
    - u_pe_y._4003_ INVx1_ASAP7_75t_R + PLACED ( 90018 15930 ) N ;
    - u_pe_y._4004_ INVx1_ASAP7_75t_R + PLACED ( 90018 16200 ) FS ;
    - u_pe_y._4005_ INVx1_ASAP7_75t_R + PLACED ( 90018 16470 ) N ;
    - u_pe_y._4006_ INVx1_ASAP7_75t_R + PLACED ( 90018 16740 ) FS ;
    - u_pe_y._4007_ INVx1_ASAP7_75t_R + PLACED ( 90018 17010 ) N ;
    - u_pe_y._4008_ INVx1_ASAP7_75t_R + PLACED ( 90018 17280 ) FS ;
    - u_pe_y._4009_ INVx1_ASAP7_75t_R + PLACED ( 90018 17550 ) N ;
    - u_pe_y._4010_ INVx1_ASAP7_75t_R + PLACED ( 90018 17820 ) FS ;
    - u_pe_y._4011_ INVx1_ASAP7_75t_R + PLACED ( 90018 18090 ) N ;
    - u_pe_y._4012_ INVx1_ASAP7_75t_R + PLACED ( 90018 18360 ) FS ;
    - u_pe_y._4013_ INVx1_ASAP7_75t_R + PLACED ( 90018 18630 ) N ;
    - u_pe_y._4014_ INVx1_ASAP7_75t_R + PLACED ( 90018 18900 ) FS ;
    - u_pe_y._4015_ INVx1_ASAP7_75t_R + PLACED ( 90018 19170 ) N ;
    - u_pe_y._4016_ INVx1_ASAP7_75t_R + PLACED ( 90018 19440 ) FS ;
    - u_pe_y._4017_ INVx1_ASAP7_75t_R + PLACED ( 90018 19710 ) N ;
    - u_pe_y._4018_ INVx1_ASAP7_75t_R + PLACED ( 90018 19980 ) FS ;
    - u_pe_y._4019_ INVx1_ASAP7_75t_R + PLACED ( 90018 20250 ) N ;
    - u_pe_y._4020_ INVx1_ASAP7_75t_R + PLACED ( 90018 20520 ) FS ;
    - u_pe_y._4021_ INVx1_ASAP7_75t_R + PLACED ( 90018 20790 ) N ;
    - u_pe_y._4022_ INVx1_ASAP7_75t_R + PLACED ( 90018 21060 ) FS ;
    - u_pe_y._4023_ INVx1_ASAP7_75t_R + PLACED ( 90018 21330 ) N ;
    - u_pe_y._4024_ INVx1_ASAP7_75t_R + PLACED ( 90018 21600 ) FS ;
    - u_pe_y._4025_ INVx1_ASAP7_75t_R + PLACED ( 90018 21870 ) N ;
    - u_pe_y._4026_ INVx1_ASAP7_75t_R + PLACED ( 90018 22140 ) FS ;
    - u_pe_y._4027_ INVx1_ASAP7_75t_R + PLACED ( 90018 22410 ) N ;
    - u_pe_y._4028_ INVx1_ASAP7_75t_R + PLACED ( 90018 22680 ) FS ;
    - u_pe_y._4029_ INVx1_ASAP7_75t_R + PLACED ( 90018 22950 ) N ;
    - u_pe_y._4030_ INVx1_ASAP7_75t_R + PLACED ( 90018 23220 ) FS ;
    - u_pe_y._4031_ INVx1_ASAP7_75t_R + PLACED ( 90018 23490 ) N ;
    - u_pe_y._4032_ INVx1_ASAP7_75t_R + PLACED ( 90018 23760 ) FS ;
    - u_pe_y._4033_ INVx1_ASAP7_75t_R + PLACED ( 90018 24030 ) N ;
    - u_pe_y._4034_ INVx1_ASAP7_75t_R + PLACED ( 90018 24300 ) FS ;
    - u_pe_y._4035_ INVx1_ASAP7_75t_R + PLACED ( 90018 24570 ) N ;
    - u_pe_y._4036_ INVx1_ASAP7_75t_R + PLACED ( 90018 24840 ) FS ;
    - u_pe_y._4037_ INVx1_ASAP7_75t_R + PLACED ( 90018 25110 ) N ;
    - u_pe_y._4038_ INVx1_ASAP7_75t_R + PLACED ( 90018 25380 ) FS ;
    - u_pe_y._4039_ INVx1_ASAP7_75t_R + PLACED ( 90018 25650 ) N ;
    - u_seq._5000_ BUFx4_ASAP7_75t_R + PLACED ( 70038 60210 ) FS ;
    - u_seq._5001_ BUFx4_ASAP7_75t_R
      + SOURCE TIMING + PLACED ( 70038 60480 ) N ;
    - u_seq._5002_ BUFx4_ASAP7_75t_R + PLACED ( 70038 60750 ) FS ;
    - u_seq._5003_ BUFx4_ASAP7_75t_R
      + SOURCE TIMING + PLACED ( 70038 61020 ) N ;
    - u_seq._5004_ BUFx4_ASAP7_75t_R + PLACED ( 70038 61290 ) FS ;
    - u_seq._5005_ BUFx4_ASAP7_75t_R
      + SOURCE TIMING + PLACED ( 70038 61560 ) N ;
    - u_seq._5006_ BUFx4_ASAP7_75t_R + PLACED ( 70038 61830 ) FS ;
    - u_seq._5007_ BUFx4_ASAP7_75t_R
      + SOURCE TIMING + PLACED ( 70038 62100 ) N ;
    - u_seq._5008_ BUFx4_ASAP7_75t_R + PLACED ( 70038 62370 ) FS ;
    - u_seq._5009_ BUFx4_ASAP7_75t_R
      + SOURCE TIMING + PLACED ( 70038 62640 ) N ;
    - u_seq._5010_ BUFx4_ASAP7_75t_R + PLACED ( 70038 62910 ) FS ;
    - u_seq._5011_ BUFx4_ASAP7_75t_R
      + SOURCE TIMING + PLACED ( 70038 63180 ) N ;
    - u_seq._5012_ BUFx4_ASAP7_75t_R + PLACED ( 70038 63450 ) FS ;
    - u_seq._5013_ BUFx4_ASAP7_75t_R
      + SOURCE TIMING + PLACED ( 70038 63720 ) N ;
    - u_seq._5014_ BUFx4_ASAP7_75t_R + PLACED ( 70038 63990 ) FS ;
    - u_seq._5015_ BUFx4_ASAP7_75t_R
      + SOURCE TIMING + PLACED ( 70038 64260 ) N ;
    - u_seq._5016_ BUFx4_ASAP7_75t_R + PLACED ( 70038 64530 ) FS ;
    - u_seq._5017_ BUFx4_ASAP7_75t_R
      + SOURCE TIMING + PLACED ( 70038 64800 ) N ;
    - u_seq._5018_ BUFx4_ASAP7_75t_R + PLACED ( 70038 65070 ) FS ;
    - u_seq._5019_ BUFx4_ASAP7_75t_R
      + SOURCE TIMING + PLACED ( 70038 65340 ) N ;
    - u_pe_y.u_alu._0900_ NAND2xp5_ASAP7_75t_R + PLACED ( 25920 36990 ) N ;
    - u_pe_x.acc\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 110000 112050 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 80000 75060 ) N ;
    - rebuffer7 BUFx4_ASAP7_75t_R + PLACED ( 40500 72090 ) N ;
    - clkbuf_1_0__f_clk BUFx12f_ASAP7_75t_R + PLACED ( 138024 37260 ) N ;
    - clkbuf_1_1__f_clk BUFx4_ASAP7_75t_R + PLACED ( 67014 52380 ) N ;
    - u_pe_x.u_rf.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 38016 72090 ) FS ;
    - clkbuf_0_u_pe_x_u_rf__0100_ BUFx4_ASAP7_75t_R + PLACED ( 36018 72090 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 30024 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 30024 2430 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 30024 2700 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 30024 2970 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + FIXED ( 30132 2160 ) N ;
    - DECAP_0_2 DECAPx2_ASAP7_75t_R + SOURCE DIST + FIXED ( 30132 2430 ) FS ;
END COMPONENTS
BLOCKAGES 8 ;
    - LAYER M1 RECT ( 46500 55140 ) ( 61500 70140 ) ;
    - LAYER M2 RECT ( 46500 55140 ) ( 61500 70140 ) ;
    - LAYER M3 RECT ( 46500 55140 ) ( 61500 70140 ) ;
    - LAYER M4 RECT ( 46500 55140 ) ( 61500 70140 ) ;
    - LAYER M5 RECT ( 44500 53140 ) ( 63500 72140 ) ;
    - LAYER M6 RECT ( 44500 53140 ) ( 63500 72140 ) ;
    - LAYER M7 RECT ( 44500 53140 ) ( 63500 72140 ) ;
    - PLACEMENT RECT ( 46500 55140 ) ( 61500 70140 ) ;
END BLOCKAGES
NETS 1 ;
    - n_0001 ( u_pe_x.u_mul._0001_ QN ) ( u_pe_x.u_mul._0002_ D ) ;
END NETS
GROUPS 2 ;
    - pe_x_hot u_pe_x.u_mul.* rebuffer7 + REGION pe_x_hot ;
    - pe_y_hot u_pe_y.u_mul.*
      + REGION pe_y_hot ;
END GROUPS
END DESIGN
