// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c0000000000154  ldi dm i0 = 0x0154
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c4000000000182  ldi dm i1 = 0x0182
  045  20e400000000000a  ldi dm l1 = 0x000a
  046  20f4000000000180  ldi dm b1 = 0x0180
  047  20c80000000065d2  ldi dm i2 = 0x65d2
  048  20e8000000000008  ldi dm l2 = 0x0008
  049  20f80000000001c0  ldi dm b2 = 0x01c0
  04a  20cc0000000001e3  ldi dm i3 = 0x01e3
  04b  20ec000000000000  ldi dm l3 = 0x0000
  04c  20fc000000000000  ldi dm b3 = 0x0000
  04d  20d0000000000000  ldi dm m0 = 0x0000
  04e  20d400000000fffe  ldi dm m1 = 0xfffe
  04f  20d800000000fffe  ldi dm m2 = 0xfffe
  050  20dc00000000ffff  ldi dm m3 = 0xffff
  051  2140000000000004  ldi dm brev = 0x4
  052  210000000000024e  ldi pm i0 = 0x024e
  053  2120000000000000  ldi pm l0 = 0x0000
  054  2130000000000000  ldi pm b0 = 0x0000
  055  2104000000000283  ldi pm i1 = 0x0283
  056  2124000000000009  ldi pm l1 = 0x0009
  057  2134000000000280  ldi pm b1 = 0x0280
  058  210800000000156b  ldi pm i2 = 0x156b
  059  2128000000000020  ldi pm l2 = 0x0020
  05a  21380000000002c0  ldi pm b2 = 0x02c0
  05b  210c0000000002ea  ldi pm i3 = 0x02ea
  05c  212c000000000000  ldi pm l3 = 0x0000
  05d  213c000000000000  ldi pm b3 = 0x0000
  05e  211000000000ffff  ldi pm m0 = 0xffff
  05f  2114000000000002  ldi pm m1 = 0x0002
  060  211800000000fffe  ldi pm m2 = 0xfffe
  061  211c00000000ffff  ldi pm m3 = 0xffff
  062  2180000000000004  ldi pm brev = 0x4
  063  20400000109b798b  ldi x r0 = 0x109b798b
  064  2080000000000805  ldi y r0 = 0x00000805
  065  204400003f800001  ldi x r1 = 0x3f800001
  066  2084000000000080  ldi y r1 = 0x00000080
  067  2048000001000001  ldi x r2 = 0x01000001
  068  208800007fffffff  ldi y r2 = 0x7fffffff
  069  204c0000000000e0  ldi x r3 = 0x000000e0
  06a  208c0000bdceedba  ldi y r3 = 0xbdceedba
  06b  2050000080000000  ldi x r4 = 0x80000000
  06c  20900000807fffff  ldi y r4 = 0x807fffff
  06d  205400003f800001  ldi x r5 = 0x3f800001
  06e  20940000b3800000  ldi y r5 = 0xb3800000
  06f  20580000897620ca  ldi x r6 = 0x897620ca
  070  20980000ff800000  ldi y r6 = 0xff800000
  071  205c000042fc112f  ldi x r7 = 0x42fc112f
  072  209c00003ffd7920  ldi y r7 = 0x3ffd7920
  073  0000000000000000  nop
  074  0000000000000000  nop
  075  0000024000000000  cmp r0, r0
  076  20980000007fffff  ldi y r6 = 0x007fffff
  077  00585aa022000000  r6 = fmul r1, r6; r0 = xor r1, r1
  078  0000000000000000  nop
  079  20580000ffc00001  ldi x r6 = 0xffc00001
  07a  015c0f6e4d364660  r7 = mulfr r0, r3; r7 = ash r2, r6; dm[i3 += m0] = r6; pm[i0 += m3] = r3
  07b  20cc0000000001e8  ldi dm i3 = 0x01e8
  07c  01d05c0000002f80  r7 = pm[i3 += m0]
  07d  0c00008ca4002ae0  if gt: r6 = fabs r5; r5 = pm[i1 += m3]
  07e  00990b6286000000  r6 = mul r4, r2; r1 = ash r4, r3
  07f  0000006282a68000  fcmp r4, r1; r4 = dm[i3 += m1]
  080  00000042820060e0  r1 = fsub r4, r1; modify pm[i1 += m3]
  081  4000000000000084  jump 0x084
  082  00dcc40000b06020  r7 = mulhs r3, r1; r6 = dm[i0 += m0]; modify pm[i0 += m1]
  083  01404c000104ab60  r0 = mulfr r1, r3; dm[i2 += m1] = r0; r5 = pm[i2 += m3]
label1:
  084  4c80000000000146  if gt: call 0x146
  085  6000000400000089  do 0x089 count 4
  086  0000014a01808000  modify dm[i0 += m1]
  087  01598a4a26000000  r6 = mulfr r6, r2; cmp r1, r3
  088  015912a62103e020  r6 = mulfr r4, r4; r3 = xor r1, r0; dm[i1 += m3] = r0; modify pm[i0 += m1]
label2:
  089  119cca4060940000  if vc: cmp r3, r0; r2 = dm[i2 += m0]
  08a  10000000000022a0  if vc: r1 = pm[i1 += m1]
  08b  00c508c8a5828000  r1 = mulhs r4, r2; r4 = fix r5; modify dm[i1 += m1]
  08c  0000000001268000  dm[i3 += m1] = r4
  08d  0000000000aa0000  r5 = dm[i1 += m0]
  08e  0095c80000000000  r5 = mul r7, r2
  08f  10c9168042bb2f40  if vc: r2 = mulhs r4, r5; r0 = or r2, r1; r7 = dm[i1 += m2]; r7 = pm[i2 += m2]
  090  201c000033800000  ldi both r7 = 0x33800000
  091  00000242210bac20  cmp r1, r0; dm[i1 += m3] = r1; r6 = pm[i0 += m1]
  092  00545c0001314560  r5 = fmul r1, r7; dm[i0 += m2] = r6; pm[i2 += m3] = r2
  093  019c9c2e84000000  r7 = fadd r4, r2
  094  4a00000000000097  if le: jump 0x097
  095  0140c502c20027c0  r0 = mulfr r3, r1; r1 = fmin r6, r1; r3 = pm[i3 += m2]
  096  0600000000002c20  if lt: r6 = pm[i0 += m1]
label3:
  097  209400003fc00000  ldi y r5 = 0x3fc00000
  098  004901088334c800  r2 = fmul r4, r0; r4 = fmin r4, r1; dm[i2 += m1] = r6; pm[i0 += m0] = r4
  099  600000020000009b  do 0x09b count 2
  09a  0000000000b8a880  r7 = dm[i0 += m1]; r4 = pm[i1 += m0]
label4:
  09b  200c0000c2837b49  ldi both r3 = 0xc2837b49
  09c  20900000e941dc89  ldi y r4 = 0xe941dc89
  09d  0088000000bd8000  r2 = mul r0, r0; r7 = dm[i2 += m3]
  09e  1000000000000000  nop
  09f  60000002000000a0  do 0x0a0 count 2
label5:
  0a0  205c0000bf800000  ldi x r7 = 0xbf800000
  0a1  208c0000bdb59800  ldi y r3 = 0xbdb59800
  0a2  60000003000000a4  do 0x0a4 count 3
  0a3  2004000033800000  ldi both r1 = 0x33800000
label6:
  0a4  0c00030ec6000000  if gt: r7 = abs r6
  0a5  60000001000000a8  do 0x0a8 count 1
  0a6  05c55ce0ea94acc0  if ne: r0 = float r7; r2 = dm[i2 += m1]; r6 = pm[i1 += m2]
  0a7  100000a04d840000  if vc: r0 = fneg r2; modify dm[i2 += m0]
label7:
  0a8  00411c0001108000  r0 = fmul r4, r7; dm[i0 += m1] = r2
  0a9  000000e064860000  r0 = float r3; r0 = dm[i3 += m0]
  0aa  004958ae628b22e0  r2 = fmul r5, r6; r7 = fneg r3; r1 = dm[i1 += m2]; r1 = pm[i1 += m3]
  0ab  00499400008a4ca0  r2 = fmul r6, r5; r1 = dm[i1 += m0]; pm[i1 += m1] = r6
  0ac  2088000040000001  ldi y r2 = 0x40000001
  0ad  0000036ec8960000  r7 = ash r6, r4; r2 = dm[i3 += m0]
  0ae  0041980000000000  r0 = fmul r6, r6
  0af  00000020ec000000  r0 = fadd r7, r6
  0b0  0084c80000000000  r1 = mul r3, r2
  0b1  0000000000a88000  r5 = dm[i0 += m1]
  0b2  0095580000000000  r5 = mul r5, r6
  0b3  50000000000000b8  if vc: jump 0x0b8
  0b4  0181cca28e002c40  r1 = fneg r4; r6 = pm[i0 += m2]
  0b5  020001008a000000  if eq: r0 = fmin r4, r5
  0b6  01c9ce440c810000  cmp r0, r6; r0 = dm[i0 += m2]
  0b7  020003ae65220000  if eq: r7 = fext r3, r2; dm[i1 += m0] = r4
label8:
  0b8  8000000000000000  nop
  0b9  60000004000000bd  do 0x0bd count 4
  0ba  0800022c620060e0  if ge: r6 = sub r3, r1; modify pm[i1 += m3]
  0bb  0085048c4b1d0000  r1 = mul r4, r1; r6 = fabs r2; dm[i2 += m2] = r3
  0bc  06000000011d2c00  if lt: dm[i2 += m2] = r3; r6 = pm[i0 += m0]
label9:
  0bd  02000000008e2560  if eq: r1 = dm[i3 += m0]; r2 = pm[i2 += m3]
  0be  09555d0a64004a80  if ge: r5 = mulfr r5, r7; r5 = fmin r3, r2; pm[i1 += m0] = r5
  0bf  01dd0020aa000000  r0 = fadd r5, r5
  0c0  01c14502a68f4a40  r1 = fmin r5, r3; r1 = dm[i3 += m2]; pm[i0 += m2] = r5
  0c1  015d844280892b00  r7 = mulfr r6, r1; r1 = fsub r4, r0; r1 = dm[i0 += m2]; r5 = pm[i2 += m0]
  0c2  00000000013a8000  dm[i1 += m1] = r7
  0c3  00845ba46a002500  r1 = mul r1, r6; r2 = fext r3, r5; r2 = pm[i2 += m0]
  0c4  205800001f800000  ldi x r6 = 0x1f800000
  0c5  005cc40000000000  r7 = fmul r3, r1
  0c6  0000002e00000000  r7 = fadd r0, r0
  0c7  0b8d102e88a08000  if le: r7 = fadd r4, r4; r4 = dm[i0 += m1]
  0c8  0000010a4c004700  r5 = fmin r2, r6; pm[i2 += m0] = r3
  0c9  0000030e0b328000  r7 = abs r0; dm[i1 += m1] = r6
  0ca  4c8000000000014b  if gt: call 0x14b
  0cb  00000104249aaa40  r2 = fmin r1, r2; r3 = dm[i1 += m1]; r5 = pm[i0 += m2]
  0cc  60000003000000cf  do 0x0cf count 3
  0cd  00000280e6a5a800  r0 = or r7, r3; r4 = dm[i2 += m3]; r4 = pm[i0 += m0]
  0ce  0000012a81150000  r5 = fmax r4, r0; dm[i2 += m2] = r2
label10:
  0cf  071cd24a65248000  if lt: r7 = mulhu r3, r4; cmp r3, r2; dm[i2 += m1] = r4
  0d0  44000000000000d5  if ne: jump 0x0d5
  0d1  0800000000000000  nop
  0d2  00cc4c0001878000  r3 = mulhs r1, r3; modify dm[i3 += m3]
  0d3  0d404fc8ca004c20  if gt: r0 = mulfr r1, r3; r4 = fdep r6, r5; pm[i0 += m1] = r6
  0d4  06000000012ca9c0  if lt: dm[i2 += m1] = r5; r4 = pm[i3 += m2]
label11:
  0d5  20440000aaaaaaaa  ldi x r1 = 0xaaaaaaaa
  0d6  018583a2030a8000  r1 = fext r0, r1; dm[i1 += m1] = r1
  0d7  005482ee8c000000  r5 = fmul r2, r0; r7 = max r4, r6
  0d8  0000036c64910000  r6 = ash r3, r2; r2 = dm[i0 += m2]
  0d9  8000000000000000  nop
  0da  200800000000007f  ldi both r2 = 0x0000007f
  0db  0098cc0000002c20  r6 = mul r3, r3; r6 = pm[i0 += m1]
  0dc  20840000000000e0  ldi y r1 = 0x000000e0
  0dd  60000004000000df  do 0x0df count 4
  0de  0051cd06480026c0  r4 = fmul r7, r3; r3 = fmin r2, r4; r3 = pm[i1 += m2]
label12:
  0df  201400003f7fffff  ldi both r5 = 0x3f7fffff
  0e0  60000000000000e1  do 0x0e1 count 0
label13:
  0e1  0000000000004960  pm[i2 += m3] = r4
  0e2  0e4c4e060d1740a0  if vs: r3 = fmul r1, r3; r3 = add r0, r6; dm[i3 += m2] = r2; pm[i1 += m1] = r0
  0e3  201c00000000007f  ldi both r7 = 0x0000007f
  0e4  005554ac84000000  r5 = fmul r5, r5; r6 = fneg r4
  0e5  20000000ffff0000  ldi both r0 = 0xffff0000
  0e6  0040dce6ca004a80  r0 = fmul r3, r7; r3 = float r6; pm[i1 += m0] = r5
  0e7  000000000183a240  modify dm[i1 += m3]; r1 = pm[i0 += m2]
  0e8  20580000ffff0000  ldi x r6 = 0xffff0000
  0e9  000003cc8c000000  r6 = fdep r4, r6
  0ea  60000000000000ee  do 0x0ee count 0
  0eb  208400003e0b5000  ldi y r1 = 0x3e0b5000
  0ec  120000c887358000  if never: r4 = fix r4; dm[i2 += m3] = r6
  0ed  01089908e2aa0000  r2 = mulhu r2, r6; r4 = fmin r7, r1; r5 = dm[i1 += m0]
label14:
  0ee  11d147e822000000  nop
  0ef  50000000000000f3  if vc: jump 0x0f3
  0f0  00445f08e482af00  r1 = fmul r1, r7; r4 = abs r7; r0 = dm[i1 += m1]; r7 = pm[i2 += m0]
  0f1  1200000000000000  nop
  0f2  005588c0a8ab4300  r5 = fmul r6, r2; r0 = fix r5; r5 = dm[i1 += m2]; pm[i2 += m0] = r1
label15:
  0f3  0000022244850000  r1 = sub r2, r2; r0 = dm[i2 += m2]
  0f4  4c000000000000f8  if gt: jump 0x0f8
  0f5  00c1dd4a44002020  r0 = mulhs r7, r7; r0 = pm[i0 += m1]
  0f6  000000aa23038000  r5 = fneg r1; dm[i1 += m3] = r0
  0f7  0000002a420061e0  r5 = fadd r2, r1; modify pm[i3 += m3]
label16:
  0f8  000002c4cd852840  r2 = min r6, r6; modify dm[i2 += m2]; r4 = pm[i0 += m2]
  0f9  000000eae5300000  r5 = float r7; dm[i0 += m0] = r6
  0fa  0000000000002740  r3 = pm[i2 += m2]
  0fb  018558aca0bf2940  r6 = fneg r5; r7 = dm[i3 += m2]; r4 = pm[i2 += m2]
  0fc  011953e02486a660  r6 = mulhu r5, r4; r0 = dm[i3 += m1]; r3 = pm[i0 += m3]
  0fd  0000000000bfaea0  r7 = dm[i3 += m3]; r7 = pm[i1 += m1]
  0fe  000002ae6e000000  r7 = xor r3, r7
  0ff  00d59e6acb838000  r5 = mulhs r6, r7; r5 = and r6, r5; modify dm[i1 += m3]
  100  0d449800009b0000  if gt: r1 = mulfr r2, r6; r3 = dm[i1 += m2]
  101  0150940000002ea0  r4 = mulfr r2, r5; r7 = pm[i1 += m1]
  102  201c00006fedc05f  ldi both r7 = 0x6fedc05f
  103  00000046e1310000  r3 = fsub r7, r0; dm[i0 += m2] = r6
  104  060000000115a160  if lt: dm[i2 += m3] = r2; r0 = pm[i2 += m3]
  105  004c9a6a84002de0  r3 = fmul r2, r6; r5 = and r4, r2; r6 = pm[i3 += m3]
  106  0095da4c2c002de0  r5 = mul r7, r6; cmp r1, r6; r6 = pm[i3 += m3]
  107  000003220783c820  r1 = pass r0; modify dm[i1 += m3]; pm[i0 += m1] = r4
  108  20dc00000000ffff  ldi dm m3 = 0xffff
  109  000003a60c840000  r3 = fext r0, r6; r0 = dm[i2 += m0]
  10a  000000ee44000000  r7 = float r2
  10b  0740500001868000  if lt: r0 = mulfr r1, r4; modify dm[i3 += m1]
  10c  2058000041a3c1e3  ldi x r6 = 0x41a3c1e3
  10d  000002060d130000  r3 = add r0, r6; dm[i1 += m2] = r2
  10e  01d8880000000000  nop
  10f  00000082609f0000  r1 = fabs r3; r3 = dm[i3 += m2]
  110  00000000009f0000  r3 = dm[i3 += m2]
  111  0044880001810000  r1 = fmul r2, r2; modify dm[i0 += m2]
  112  0000000000002640  r3 = pm[i0 += m2]
  113  000002a626000000  r3 = xor r1, r3
  114  200c0000000000df  ldi both r3 = 0x000000df
  115  0000000000ae2a60  r5 = dm[i3 += m0]; r5 = pm[i0 += m3]
  116  08000128c2000000  if ge: r4 = fmax r6, r1
  117  100000c8449b8000  if vc: r4 = fix r2; r3 = dm[i1 += m3]
  118  00000082640040c0  r1 = fabs r3; pm[i1 += m2] = r0
  119  00d01ba088000000  r4 = mulhs r0, r6; r0 = fext r4, r4
  11a  600000050000011f  do 0x11f count 5
  11b  0000030ce2000000  r6 = abs r7
  11c  600000010000011e  do 0x11e count 1
  11d  0400000000b18000  if ne: r6 = dm[i0 += m3]
label18:
  11e  0000000000004920  pm[i2 += m1] = r4
label17:
  11f  2090000080000000  ldi y r4 = 0x80000000
  120  01cdd40000006040  modify pm[i0 += m2]
  121  060000660c006120  if lt: fcmp r0, r6; modify pm[i2 += m1]
  122  00c4c60a25200000  r1 = mulhs r3, r1; r5 = add r1, r2; dm[i0 += m0] = r4
  123  06c54ba0c2002b80  if lt: r1 = mulhs r5, r2; r0 = fext r6, r1; r5 = pm[i3 += m0]
  124  0000000001390000  dm[i0 += m2] = r7
  125  015480000135c200  r5 = mulfr r2, r0; dm[i2 += m3] = r6; pm[i0 += m0] = r1
  126  4c00000000000128  if gt: jump 0x128
  127  080000ca6c000000  if ge: r5 = fix r3
label19:
  128  0a000202a7840000  if le: r1 = add r5, r3; modify dm[i2 += m0]
  129  8160000000000000  nop
  12a  020000ee2d000000  if eq: r7 = float r1; dm[i0 += m0] = r0
  12b  2140000000000000  ldi dm brev = 0x0
  12c  20c0000000000500  ldi dm i0 = 0x0500
  12d  20d0000000000001  ldi dm m0 = 0x0001
  12e  20e0000000000000  ldi dm l0 = 0x0000
  12f  20f0000000000000  ldi dm b0 = 0x0000
  130  0000000001000000  dm[i0 += m0] = r0
  131  0000000001080000  dm[i0 += m0] = r1
  132  0000000001100000  dm[i0 += m0] = r2
  133  0000000001180000  dm[i0 += m0] = r3
  134  0000000001200000  dm[i0 += m0] = r4
  135  0000000001280000  dm[i0 += m0] = r5
  136  0000000001300000  dm[i0 += m0] = r6
  137  0000000001380000  dm[i0 += m0] = r7
  138  200c000000000001  ldi both r3 = 0x00000001
  139  2010000000000002  ldi both r4 = 0x00000002
  13a  0000000000000000  nop
  13b  0114cc0000000000  r5 = mulhu r3, r3
  13c  0294cc0000000000  if eq: r5 = mul r3, r3
  13d  0694d00000000000  if lt: r5 = mul r3, r4
  13e  0118cc0000000000  r6 = mulhu r3, r3
  13f  0e99100000000000  if vs: r6 = mul r4, r4
  140  0000000000000000  nop
  141  0000000000000000  nop
  142  0000028aac000000  r5 = or r5, r6
  143  0000000000000000  nop
  144  0000000001280000  dm[i0 += m0] = r5
  145  8040000000000000  halt
sub0:
  146  0059c10c620028c0  r6 = fmul r7, r0; r6 = fmin r3, r1; r4 = pm[i1 += m2]
  147  0000000000000000  nop
  148  408000000000014b  call 0x14b
  149  00558ea2ae000000  r5 = fmul r6, r3; r1 = xor r5, r7
  14a  4100000000000000  return
sub1:
  14b  000002866b24af80  r3 = or r3, r5; dm[i2 += m1] = r4; r7 = pm[i3 += m0]
  14c  00c58e40228f20c0  r1 = mulhs r6, r3; cmp r1, r1; r1 = dm[i3 += m2]; r0 = pm[i1 += m2]
  14d  0000030ac6004c60  r5 = abs r6; pm[i0 += m3] = r6
  14e  005c828ae6000000  r7 = fmul r2, r0; r5 = or r7, r3
  14f  0000012ae53f4f80  r5 = fmax r7, r2; dm[i3 += m2] = r7; pm[i3 += m0] = r7
  150  00d49828040028e0  r5 = mulhs r2, r6; r4 = fadd r0, r2; r4 = pm[i1 += m3]
  151  4100000000000000  return
  200  f777245f00800000  data
  201  f5219ffb7fc00000  data
  202  be2da8003f800000  data
  203  8000000080000000  data
  204  706518653fc00000  data
  205  0000007fbfd3dec1  data
  206  4f0000007fc00000  data
  207  3380000024d2068c  data
  208  bc2cb53abd609400  data
  209  8080000000000001  data
  20a  7fffffffafa700ad  data
  20b  4037839240000000  data
  20c  1f800000bcf7fc00  data
  20d  bc4ddc000000ffff  data
  20e  0000000080000000  data
  20f  28f564a8bc6e7706  data
  210  000000e07fc00000  data
  211  aaaaaaaadcc36c09  data
  212  7fc0000000000000  data
  213  000000013d3bb000  data
  214  88231ff71cc4883b  data
  215  4b7ffffeb3800000  data
  216  be53b0e6ffff0000  data
  217  3ffffffe807fffff  data
  218  338000004b7fffff  data
  219  008000000000ffff  data
  21a  338000007f7fffff  data
  21b  73000000807fffff  data
  21c  3f800001bc6dd000  data
  21d  b3ad715d7f800000  data
  21e  6ef1d9913f800003  data
  21f  0000001fa899d779  data
  220  1f8000007fffffff  data
  221  ffff00003f88b000  data
  222  27f286c83f7fffff  data
  223  4b800000be38fc00  data
  224  cf000000b3800000  data
  225  c0f3714e4b800000  data
  226  f705b9f5bae876de  data
  227  3ca185917f800000  data
  228  bf574bf341cefa60  data
  229  b38000003f800001  data
  22a  5555555540000000  data
  22b  3dd9d221ff7fffff  data
  22c  3fc0000000000080  data
  22d  3f7fffff00000000  data
  22e  3c269c0042b76888  data
  22f  bfa3480000000000  data
  230  33800001be9b3364  data
  231  0000002100000020  data
  232  3fdbd0005530375e  data
  233  4b7ffffd1f800000  data
  234  33800001bdd8be14  data
  235  0000ffff7f800001  data
  236  2000000033800001  data
  237  0000001f00001f03  data
  238  0080000140000000  data
  239  000000e0ff7fffff  data
  23a  4140bf5c00000021  data
  23b  2000000034000000  data
  23c  b380000033800000  data
  23d  1f800000807fffff  data
  23e  0000001f762ca421  data
  23f  3f948e5fc0cf59a7  data
  240  be69e0a13f7fffff  data
  241  340000003f800001  data
  242  3c3f1b8380000000  data
  243  b380000000000021  data
  244  ffffffffc1ff7000  data
  245  b38000003f800000  data
  246  0e49d8f800000001  data
  247  b3800000e2e24bf5  data
  248  3f800001bce2b498  data
  249  0000ffff4f000000  data
  24a  c18d700000800001  data
  24b  437ed800c2179000  data
  24c  00000001406cdaaa  data
  24d  000000df007fffff  data
  24e  7f7fffff00000001  data
  24f  00000001bfeb2f9a  data
  250  3c5961ff4b800000  data
  251  c0c72e3f3fdc32a1  data
  252  c02385ad3f800000  data
  253  42e2300017426194  data
  254  338000004284bfa8  data
  255  800000010000ffff  data
  256  00000001f51fa9ff  data
  257  34000000000000e0  data
  258  01000001b3800000  data
  259  807fffff3fceaaff  data
  25a  000000217f800001  data
  25b  3d45040056d85bde  data
  25c  2000000000000021  data
  25d  4f0000004229c55b  data
  25e  3f800000bf800000  data
  25f  5f1ad7863fc00000  data
  260  55555555bf800000  data
  261  bf5d4ea1bfcd0661  data
  262  d73925ea0000007f  data
  263  d7bb59903f47e625  data
  264  0000000120000000  data
  265  0000007fb3800000  data
  266  0cc31128c2197000  data
  267  007fffffc3707000  data
  268  3f51e8003fc00000  data
  269  7f8000010000ffff  data
  26a  340000004b7ffffe  data
  26b  8000000100000080  data
  26c  3c82e7533c685000  data
  26d  c0df89dbbcfa2800  data
  26e  4b7fffffbc5a0eef  data
  26f  340000001d7e9fbe  data
  270  3f7fffff41126400  data
  271  7f7fffffbebdf000  data
  272  bd10f400c1e7068d  data
  273  ffc00001c0264a4c  data
  274  3f800000c238583a  data
  275  0000007f000000e0  data
  276  4233ac00ff800000  data
  277  bcefb000ff7fffff  data
  278  4b8000003cf71000  data
  279  fc7fc4a033800000  data
  27a  33800000627397a4  data
  27b  8000000080000000  data
  27c  3f7fffff5ccb132b  data
  27d  bf800000152753d1  data
  27e  000000e080000000  data
  27f  b3800000b3800000  data
  280  0000001f01000001  data
  281  00001f030000001f  data
  282  000000dfbcde6741  data
  283  bd7f35bdf7b47bfd  data
  284  c328c26cf2381962  data
  285  e2bf33f3bdba7000  data
  286  c05f4e4d843543c6  data
  287  3c27b9f03f7fffff  data
  288  be6fcbf07f7fffff  data
  289  7fffffff233dc056  data
  28a  bef6f22d00001f03  data
  28b  bcd10ada407de49b  data
  28c  ca855eaf00000000  data
  28d  00000080cf000000  data
  28e  bc74fadb4f000000  data
  28f  3f66396cffffffff  data
  290  0080000100800000  data
  291  0000ffff40946800  data
  292  000000e0000000df  data
  293  34000000000000e0  data
  294  0000001f34000000  data
  295  ffc0000180000001  data
  296  ff7fffffb3800000  data
  297  bf8000004328b3d1  data
  298  ffffffff00800000  data
  299  3f8000023440c31b  data
  29a  7f7fffffbc59b6ff  data
  29b  4036f7ba00001f03  data
  29c  c21313f33edc6fef  data
  29d  bf8af4c400000000  data
  29e  151f781a34000000  data
  29f  4000000031a6d88a  data
  2a0  bf38f04442380223  data
  2a1  b3800000c7dce4ac  data
  2a2  bf75221900000000  data
  2a3  4000000000000805  data
  2a4  3f7fffffff800000  data
  2a5  000000807f800001  data
  2a6  800000017f101879  data
  2a7  bde790c3c139e800  data
  2a8  bc04fb69b3800000  data
  2a9  3f7fffffff7fffff  data
  2aa  008000003f287098  data
  2ab  c043b40000000805  data
  2ac  14772e384b800000  data
  2ad  0000000034000000  data
  2ae  33800000c0de88ab  data
  2af  007fffff404ca800  data
  2b0  007fffff3d2b9000  data
  2b1  7fc00000c346c078  data
  2b2  ffff000000000001  data
  2b3  bb97b9904f000000  data
  2b4  a9334a6bc3487ebe  data
  2b5  3fc000007f800000  data
  2b6  aaaaaaaa34000000  data
  2b7  007fffff3f800000  data
  2b8  671fa4423fc00000  data
  2b9  4a097af83f800000  data
  2ba  d8764d04b3800000  data
  2bb  ff7fffff34000000  data
  2bc  3d0a4bfb55555555  data
  2bd  be4f89f13ea41800  data
  2be  bc9458003f800001  data
  2bf  3f7fffff00000001  data
  2c0  a69b6ac8c328f800  data
  2c1  a6d7a2f13fc00000  data
  2c2  885e18543d9fce31  data
  2c3  ffff000080000001  data
  2c4  0000007faaaaaaaa  data
  2c5  bf80000033800001  data
  2c6  8000000055555555  data
  2c7  8000000040e24665  data
  2c8  73000000843aeb20  data
  2c9  7f7fffff20000000  data
  2ca  bc29580033800000  data
  2cb  33800000bd19e749  data
  2cc  800000017fc00000  data
  2cd  00800000aaaaaaaa  data
  2ce  3380000042833000  data
  2cf  4176191900001f03  data
  2d0  7f800001ffffffff  data
  2d1  3400000040000002  data
  2d2  000000e03f800000  data
  2d3  cf000000aaaaaaaa  data
  2d4  aaaaaaaa7f800000  data
  2d5  3f7fffffbce55000  data
  2d6  ceadda32c3052c78  data
  2d7  ffc00001ffffffff  data
  2d8  0fda593cbf3f4800  data
  2d9  bd6a59220000001f  data
  2da  3f80000000000021  data
  2db  4b800000c03bf8c9  data
  2dc  80000000ff7fffff  data
  2dd  d88fe05900000020  data
  2de  0000002000000080  data
  2df  0000000134000000  data
  2e0  807fffff42c50800  data
  2e1  404f6c00000000e0  data
  2e2  3e04d072aaaaaaaa  data
  2e3  ffff00000000001f  data
  2e4  f7072d3f3f800001  data
  2e5  807fffff42b39c33  data
  2e6  ffff0000bd5b4630  data
  2e7  0080000080000001  data
  2e8  800000003f5284b6  data
  2e9  be297400555c4bb4  data
  2ea  bd82cc003c302800  data
  2eb  422770c933800000  data
  2ec  aaaaaaaa00000000  data
  2ed  ff7fffff3f162400  data
  2ee  3f8000001f800000  data
  2ef  3f8000013f7fffff  data
  2f0  3c672800cf000000  data
  2f1  7f7fffffc1ddd000  data
  2f2  b05731ad4f000000  data
  2f3  cc02f836bea632b6  data
  2f4  3ef8415a73000000  data
  2f5  c1b96a8dbf671800  data
  2f6  4f000000000000df  data
  2f7  000000214b7fffff  data
  2f8  cf00000042cca1e1  data
  2f9  73000000daa5eb91  data
  2fa  3ea8efb8b405698b  data
  2fb  0000000000000001  data
  2fc  bcbb974933800000  data
  2fd  7f800001bf800000  data
  2fe  e4670d4fbcf56ebb  data
  2ff  555555557d357300  data
