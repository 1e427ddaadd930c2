// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c0000000000056  ldi dm i0 = 0x0056
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c4000000000094  ldi dm i1 = 0x0094
  045  20e4000000000015  ldi dm l1 = 0x0015
  046  20f4000000000080  ldi dm b1 = 0x0080
  047  20c8000000000969  ldi dm i2 = 0x0969
  048  20e8000000000010  ldi dm l2 = 0x0010
  049  20f80000000000c0  ldi dm b2 = 0x00c0
  04a  20cc0000000000ed  ldi dm i3 = 0x00ed
  04b  20ec000000000000  ldi dm l3 = 0x0000
  04c  20fc000000000000  ldi dm b3 = 0x0000
  04d  20d0000000000001  ldi dm m0 = 0x0001
  04e  20d4000000000001  ldi dm m1 = 0x0001
  04f  20d800000000ffff  ldi dm m2 = 0xffff
  050  20dc00000000fffd  ldi dm m3 = 0xfffd
  051  2140000000000004  ldi dm brev = 0x4
  052  2100000000000355  ldi pm i0 = 0x0355
  053  2120000000000000  ldi pm l0 = 0x0000
  054  2130000000000000  ldi pm b0 = 0x0000
  055  2104000000000386  ldi pm i1 = 0x0386
  056  2124000000000010  ldi pm l1 = 0x0010
  057  2134000000000380  ldi pm b1 = 0x0380
  058  210800000000c82f  ldi pm i2 = 0xc82f
  059  2128000000000020  ldi pm l2 = 0x0020
  05a  21380000000003c0  ldi pm b2 = 0x03c0
  05b  210c0000000003ea  ldi pm i3 = 0x03ea
  05c  212c000000000000  ldi pm l3 = 0x0000
  05d  213c000000000000  ldi pm b3 = 0x0000
  05e  2110000000000001  ldi pm m0 = 0x0001
  05f  2114000000000001  ldi pm m1 = 0x0001
  060  2118000000000000  ldi pm m2 = 0x0000
  061  211c00000000fffd  ldi pm m3 = 0xfffd
  062  2180000000000004  ldi pm brev = 0x4
  063  2040000080000001  ldi x r0 = 0x80000001
  064  20800000bc5f04a0  ldi y r0 = 0xbc5f04a0
  065  204400000000007f  ldi x r1 = 0x0000007f
  066  20840000bc5c9ef2  ldi y r1 = 0xbc5c9ef2
  067  2048000000000001  ldi x r2 = 0x00000001
  068  20880000c2fcffa4  ldi y r2 = 0xc2fcffa4
  069  204c000000000000  ldi x r3 = 0x00000000
  06a  208c000080000001  ldi y r3 = 0x80000001
  06b  20500000c1ba4604  ldi x r4 = 0xc1ba4604
  06c  2090000000000001  ldi y r4 = 0x00000001
  06d  20540000ff7fffff  ldi x r5 = 0xff7fffff
  06e  2094000080800000  ldi y r5 = 0x80800000
  06f  2058000034000000  ldi x r6 = 0x34000000
  070  209800000000001f  ldi y r6 = 0x0000001f
  071  205c00003f800000  ldi x r7 = 0x3f800000
  072  209c0000a568b2df  ldi y r7 = 0xa568b2df
  073  0000000000000000  nop
  074  0000000000000000  nop
  075  0000024000000000  cmp r0, r0
  076  004984a24a000000  r2 = fmul r6, r1; r1 = fneg r2
  077  00c85aea07102420  r2 = mulhs r1, r6; r5 = max r0, r3; dm[i0 += m0] = r2; r2 = pm[i0 += m1]
  078  0050c02660000000  r4 = fmul r3, r0; r3 = fadd r3, r0
  079  208c0000419a49d9  ldi y r3 = 0x419a49d9
  07a  00c894280c000000  r2 = mulhs r2, r5; r4 = fadd r0, r6
  07b  000000000094a080  r2 = dm[i2 += m1]; r0 = pm[i1 += m0]
  07c  20d000000000fffe  ldi dm m0 = 0xfffe
  07d  00c5880000000000  r1 = mulhs r6, r2
  07e  205400003d1f50a3  ldi x r5 = 0x3d1f50a3
  07f  009198000089ad80  r4 = mul r6, r6; r1 = dm[i0 += m3]; r6 = pm[i3 += m0]
  080  07d5c44a66b08000  if lt: r5 = fsub r3, r3; r6 = dm[i0 += m1]
  081  00000108a4938000  r4 = fmin r5, r2; r2 = dm[i1 += m3]
  082  0000000000000000  nop
  083  2004000041369aaa  ldi both r1 = 0x41369aaa
  084  20040000807fffff  ldi both r1 = 0x807fffff
  085  2004000080000000  ldi both r1 = 0x80000000
  086  08545d4a8eaf6180  if ge: r5 = fmul r1, r7; r5 = dm[i3 += m2]; modify pm[i3 += m0]
  087  0194d800012c0000  dm[i2 += m0] = r5
  088  480000000000008b  if ge: jump 0x08b
  089  04d89000008a8000  if ne: r6 = mulhs r2, r4; r1 = dm[i1 += m1]
  08a  02cc4b4aeaa629a0  if eq: r3 = mulhs r1, r2; r5 = lsh r7, r5; r4 = dm[i3 += m0]; r4 = pm[i3 += m1]
label1:
  08b  084c8ec400bc0000  if ge: r3 = fmul r2, r3; r2 = min r0, r0; r7 = dm[i2 += m0]
  08c  09899348680041e0  if ge: r4 = lsh r3, r4; pm[i3 += m3] = r0
  08d  00000000008621c0  r0 = dm[i3 += m0]; r0 = pm[i3 += m2]
  08e  0d19dc0000002a00  if gt: r6 = mulhu r7, r7; r5 = pm[i0 += m0]
  08f  0000022e0114c5e0  r7 = sub r0, r0; dm[i2 += m1] = r2; pm[i3 += m3] = r2
  090  00000000013060e0  dm[i0 += m0] = r6; modify pm[i1 += m3]
  091  4e00000000000096  if vs: jump 0x096
  092  100000a860000000  if vc: r4 = fneg r3
  093  0000000001338000  dm[i1 += m3] = r6
  094  0000004086000000  r0 = fsub r4, r3
  095  00951608c2838000  r5 = mul r4, r5; r4 = add r6, r1; r0 = dm[i1 += m3]
label2:
  096  8180000000000000  nop
  097  005cdc0000000000  r7 = fmul r3, r7
  098  0000002ee4000000  r7 = fadd r7, r2
  099  00cc50aaa2000000  r3 = mulhs r1, r4; r5 = fneg r5
  09a  0c4cc6e8a2b70000  if gt: r3 = fmul r3, r1; r4 = max r5, r1; r6 = dm[i3 += m2]
  09b  0058c40000a40000  r6 = fmul r3, r1; r4 = dm[i2 += m0]
  09c  00000000009f28c0  r3 = dm[i3 += m2]; r4 = pm[i1 += m2]
  09d  0000000000af2b00  r5 = dm[i3 += m2]; r5 = pm[i2 += m0]
  09e  00000000000022c0  r1 = pm[i1 += m2]
  09f  000002a266000000  r1 = xor r3, r3
  0a0  2004000020000000  ldi both r1 = 0x20000000
  0a1  00000000009a0000  r3 = dm[i1 += m0]
  0a2  0000026ac8820000  r5 = and r6, r4; r0 = dm[i1 += m0]
  0a3  010d00aca08f8000  r3 = mulhu r4, r0; r6 = fneg r5; r1 = dm[i3 += m3]
  0a4  0000008403030000  r2 = fabs r0; dm[i1 += m2] = r0
  0a5  0000010086000000  r0 = fmin r4, r3
  0a6  0e0000e482be0000  if vs: r2 = float r4; r7 = dm[i3 += m0]
  0a7  8000000000000000  nop
  0a8  4c80000000000153  if gt: call 0x153
  0a9  eac4a501311b6806  nop (type 7)
  0aa  0acd4f6e628aa340  if le: r3 = mulhs r5, r3; r7 = ash r3, r1; r1 = dm[i1 += m1]; r1 = pm[i2 += m2]
  0ab  0600000000002020  if lt: r0 = pm[i0 += m1]
  0ac  0000024e6f812100  cmp r3, r7; modify dm[i0 += m2]; r0 = pm[i2 += m0]
  0ad  000003e86e002c20  r6 = pm[i0 += m1]
  0ae  00c4440000000000  r1 = mulhs r1, r1
  0af  1049d7228f82e140  if vc: r2 = fmul r7, r5; r1 = pass r4; modify dm[i1 += m1]; modify pm[i2 += m2]
  0b0  50000000000000b4  if vc: jump 0x0b4
  0b1  005c8c00011e4580  r7 = fmul r2, r3; dm[i3 += m0] = r3; pm[i3 += m0] = r2
  0b2  000002c2c4000000  r1 = min r6, r2
  0b3  014dc368a12e8000  r3 = mulfr r7, r0; r4 = ash r5, r0; dm[i3 += m1] = r5
label3:
  0b4  00d5cd0ea8960000  r5 = mulhs r7, r3; r7 = fmin r5, r4; r2 = dm[i3 += m0]
  0b5  0140000001848000  r0 = mulfr r0, r0; modify dm[i2 += m1]
  0b6  000003c689270000  r3 = fdep r4, r4; dm[i3 += m2] = r4
  0b7  60000004000000b9  do 0x0b9 count 4
  0b8  0000000000bc0000  r7 = dm[i2 += m0]
label4:
  0b9  0000020e02002640  r7 = add r0, r1; r3 = pm[i0 += m2]
  0ba  60000005000000bc  do 0x0bc count 5
  0bb  04d1088aa88261e0  if ne: r4 = mulhs r4, r2; r5 = fabs r5; r0 = dm[i1 += m0]; modify pm[i3 += m3]
label5:
  0bc  004dd12842000000  r3 = fmul r7, r4; r4 = fmax r2, r1
  0bd  4a000000000000c0  if le: jump 0x0c0
  0be  0e00020cad810000  if vs: r6 = add r5, r6; modify dm[i0 += m2]
  0bf  0f1dcbc2a8942980  if vs: r7 = mulhu r7, r2; r1 = fdep r5, r4; r2 = dm[i2 += m0]; r4 = pm[i3 += m0]
label6:
  0c0  08c59fe6068cab60  if ge: r1 = mulhs r6, r7; r1 = dm[i2 += m1]; r5 = pm[i2 += m3]
  0c1  60000004000000c5  do 0x0c5 count 4
  0c2  0a0000c2cca820c0  if le: r1 = fix r6; r5 = dm[i0 += m0]; r0 = pm[i1 += m2]
  0c3  20400000bf7ee24d  ldi x r0 = 0xbf7ee24d
  0c4  06000082e0002200  if lt: r1 = fabs r7; r1 = pm[i0 += m0]
label7:
  0c5  00000106a2a5a920  r3 = fmin r5, r1; r4 = dm[i2 += m3]; r4 = pm[i2 += m1]
  0c6  120003c22981e080  if never: r1 = fdep r1, r4; modify dm[i0 += m3]; modify pm[i1 += m0]
  0c7  01404cae8e000000  r0 = mulfr r1, r3; r7 = fneg r4
  0c8  11d10c000181cba0  if vc: modify dm[i0 += m3]; pm[i3 += m1] = r5
  0c9  0044838241824500  r1 = fmul r2, r0; r1 = rot r2, r0; modify dm[i1 += m0]; pm[i2 += m0] = r2
  0ca  60000004000000cb  do 0x0cb count 4
label8:
  0cb  01d0db240c000000  r2 = pass r0
  0cc  00449c0000002320  r1 = fmul r2, r7; r1 = pm[i2 += m1]
  0cd  0e5d5c0001310000  if vs: r7 = fmul r5, r7; dm[i0 += m2] = r6
  0ce  205c000000000000  ldi x r7 = 0x00000000
  0cf  52000000000000d2  if never: jump 0x0d2
  0d0  0000000000002ce0  r6 = pm[i1 += m3]
  0d1  040000a264000000  if ne: r1 = fneg r3
label9:
  0d2  07985c0000000000  nop
  0d3  0051440000000000  r4 = fmul r5, r1
  0d4  005000000124e0c0  r4 = fmul r0, r0; dm[i2 += m1] = r4; modify pm[i1 += m2]
  0d5  065d92824c000000  if lt: r7 = fmul r6, r4; r1 = or r2, r6
  0d6  0c0002244a000000  if gt: r2 = sub r2, r5
  0d7  01c08824a89360e0  r2 = fadd r5, r4; r2 = dm[i1 += m2]; modify pm[i1 += m3]
  0d8  60000004000000dd  do 0x0dd count 4
  0d9  0c50870845874420  if gt: r4 = fmul r2, r1; r4 = abs r2; modify dm[i3 += m2]; pm[i0 += m1] = r2
  0da  60000001000000dc  do 0x0dc count 1
  0db  0055140000006140  r5 = fmul r4, r5; modify pm[i2 += m2]
label11:
  0dc  018dc800010f4600  dm[i3 += m2] = r1; pm[i0 += m0] = r3
label10:
  0dd  0081d00000000000  r0 = mul r7, r4
  0de  2100000000000350  ldi pm i0 = 0x0350
  0df  0200006a42a80000  if eq: fcmp r2, r1; r5 = dm[i0 += m0]
  0e0  0059840000000000  r6 = fmul r6, r1
  0e1  210400000000038e  ldi pm i1 = 0x038e
  0e2  0c00038c4c000000  if gt: r6 = rot r2, r6
  0e3  60000002000000e6  do 0x0e6 count 2
  0e4  000000e460960000  r2 = float r3; r2 = dm[i3 += m0]
  0e5  0485df2ec1158000  if ne: r1 = mul r7, r7; r7 = pass r6; dm[i2 += m3] = r2
label12:
  0e6  0a000044a28a4d20  if le: r2 = fsub r5, r1; r1 = dm[i1 += m0]; pm[i2 += m1] = r6
  0e7  60000003000000e8  do 0x0e8 count 3
label13:
  0e8  00000284a92a8000  r2 = or r5, r4; dm[i1 += m1] = r5
  0e9  0094caea800022c0  r5 = mul r3, r2; r5 = max r4, r0; r1 = pm[i1 += m2]
  0ea  0951940000002200  if ge: r4 = mulfr r6, r5; r1 = pm[i0 += m0]
  0eb  205800003f800001  ldi x r6 = 0x3f800001
  0ec  0b45d00001396160  if le: r1 = mulfr r7, r4; dm[i0 += m2] = r7; modify pm[i2 += m3]
  0ed  42000000000000f1  if eq: jump 0x0f1
  0ee  000000c44e0061e0  r2 = fix r2; modify pm[i3 += m3]
  0ef  07dd0fc4ceb00000  if lt: r2 = fdep r6, r7; r6 = dm[i0 += m0]
  0f0  0054524842000000  r5 = fmul r1, r4; cmp r2, r1
label14:
  0f1  0bc9c4a8c9140000  if le: r4 = fneg r6; dm[i2 += m0] = r2
  0f2  8000000000000000  nop
  0f3  0858df82e6b30000  if ge: r6 = fmul r3, r7; r1 = rot r7, r3; r6 = dm[i1 += m2]
  0f4  0000002882006140  r4 = fadd r4, r1; modify pm[i2 += m2]
  0f5  b7b910608f752836  nop (type 5)
  0f6  000002cce33c8000  r6 = min r7, r1; dm[i2 += m1] = r7
  0f7  0c000000008b0000  if gt: r1 = dm[i1 += m2]
  0f8  019c47a025382060  r0 = fext r1, r2; dm[i0 += m0] = r7; r0 = pm[i0 += m3]
  0f9  4080000000000153  call 0x153
  0fa  0084540000000000  r1 = mul r1, r5
  0fb  81c0000000000000  nop
  0fc  0e0002c220892160  if vs: r1 = min r1, r0; r1 = dm[i0 += m2]; r0 = pm[i2 += m3]
  0fd  000000622c0061e0  fcmp r1, r6; modify pm[i3 += m3]
  0fe  0188140001870000  modify dm[i3 += m2]
  0ff  4c00000000000103  if gt: jump 0x103
  100  0094cc000182cc60  r5 = mul r3, r3; modify dm[i1 += m1]; pm[i0 += m3] = r6
  101  04550cc446000000  if ne: r5 = fmul r4, r3; r2 = fix r2
  102  060002c642000000  if lt: r3 = min r2, r1
label15:
  103  0000024803382e40  cmp r0, r1; dm[i0 += m0] = r7; r7 = pm[i0 += m2]
  104  6000000000000107  do 0x107 count 0
  105  00cc940000000000  r3 = mulhs r2, r5
  106  0000000000000000  nop
label16:
  107  00d9d06c4c000000  r6 = mulhs r7, r4; fcmp r2, r6
  108  00481000008ea720  r2 = fmul r0, r4; r1 = dm[i3 += m1]; r3 = pm[i2 += m1]
  109  060000826f1c2c40  if lt: r1 = fabs r3; dm[i2 += m0] = r3; r6 = pm[i0 += m2]
  10a  21c00000f57c62cc  ldi none
  10b  1200000000000000  nop
  10c  01d94a80a1280000  r0 = or r5, r0; dm[i0 += m0] = r5
  10d  2110000000000002  ldi pm m0 = 0x0002
  10e  00d59c20a6002d40  r5 = mulhs r6, r7; r0 = fadd r5, r3; r6 = pm[i2 += m2]
  10f  0000000000b38000  r6 = dm[i1 += m3]
  110  00984c0000000000  r6 = mul r1, r3
  111  01c454ce43828000  r7 = fix r2; modify dm[i1 += m1]
  112  0080402cec002820  r0 = mul r1, r0; r6 = fadd r7, r6; r4 = pm[i0 += m1]
  113  4600000000000117  if lt: jump 0x117
  114  1200000000000000  nop
  115  0000000000a74120  r4 = dm[i3 += m2]; pm[i2 += m1] = r0
  116  008dd00001830000  r3 = mul r7, r4; modify dm[i1 += m2]
label17:
  117  20080000c0580a29  ldi both r2 = 0xc0580a29
  118  201c00000000001f  ldi both r7 = 0x0000001f
  119  01885b6208004860  r1 = ash r0, r4; pm[i0 += m3] = r4
  11a  520000000000011e  if never: jump 0x11e
  11b  00dd480000000000  r7 = mulhs r5, r2
  11c  00000000000044c0  pm[i1 += m2] = r2
  11d  00451d286c002380  r1 = fmul r4, r7; r4 = fmax r3, r6; r1 = pm[i3 += m0]
label18:
  11e  01558000018227a0  r5 = mulfr r6, r0; modify dm[i1 += m0]; r3 = pm[i3 += m1]
  11f  0000008a4e000000  r5 = fabs r2
  120  018181242c000000  r2 = fmax r1, r6
  121  20940000c299fb98  ldi y r5 = 0xc299fb98
  122  20040000bfc3112c  ldi both r1 = 0xbfc3112c
  123  4a00000000000127  if le: jump 0x127
  124  004c540000000000  r3 = fmul r1, r5
  125  000002ae40000000  r7 = xor r2, r0
  126  0000030282bd22c0  r1 = abs r4; r7 = dm[i2 += m2]; r1 = pm[i1 += m2]
label19:
  127  2110000000000001  ldi pm m0 = 0x0001
  128  0000000000980000  r3 = dm[i0 += m0]
  129  008d980000000000  r3 = mul r6, r6
  12a  2000000000000000  ldi both r0 = 0x00000000
  12b  0000000000006040  modify pm[i0 += m2]
  12c  6000000500000131  do 0x131 count 5
  12d  091cd80000000000  if ge: r7 = mulhu r3, r6
  12e  0c4c8ba0e6000000  if gt: r3 = fmul r2, r2; r0 = fext r7, r3
  12f  0059840000000000  r6 = fmul r6, r1
  130  00000000010fa060  dm[i3 += m3] = r1; r0 = pm[i0 += m3]
label20:
  131  01c1124844898000  cmp r2, r2; r1 = dm[i0 += m3]
  132  2140000000000000  ldi dm brev = 0x0
  133  20c0000000000700  ldi dm i0 = 0x0700
  134  20d0000000000001  ldi dm m0 = 0x0001
  135  20e0000000000000  ldi dm l0 = 0x0000
  136  20f0000000000000  ldi dm b0 = 0x0000
  137  0000000001000000  dm[i0 += m0] = r0
  138  0000000001080000  dm[i0 += m0] = r1
  139  0000000001100000  dm[i0 += m0] = r2
  13a  0000000001180000  dm[i0 += m0] = r3
  13b  0000000001200000  dm[i0 += m0] = r4
  13c  0000000001280000  dm[i0 += m0] = r5
  13d  0000000001300000  dm[i0 += m0] = r6
  13e  0000000001380000  dm[i0 += m0] = r7
  13f  200c000000000001  ldi both r3 = 0x00000001
  140  2010000000000002  ldi both r4 = 0x00000002
  141  0000000000000000  nop
  142  0114cc0000000000  r5 = mulhu r3, r3
  143  0294cc0000000000  if eq: r5 = mul r3, r3
  144  0694d00000000000  if lt: r5 = mul r3, r4
  145  0118cc0000000000  r6 = mulhu r3, r3
  146  0e99100000000000  if vs: r6 = mul r4, r4
  147  0000000000000000  nop
  148  0000000000000000  nop
  149  0000028aac000000  r5 = or r5, r6
  14a  0000000000000000  nop
  14b  0000000001280000  dm[i0 += m0] = r5
  14c  8040000000000000  halt
sub0:
  14d  0000000000af8000  r5 = dm[i3 += m3]
  14e  0e000028c60040c0  if vs: r4 = fadd r6, r3; pm[i1 += m2] = r0
  14f  0000000000004fe0  pm[i3 += m3] = r7
  150  4080000000000153  call 0x153
  151  0800000000000000  nop
  152  4100000000000000  return
sub1:
  153  005c87a082948000  r7 = fmul r2, r1; r0 = fext r4, r1; r2 = dm[i2 += m1]
  154  0400000000000000  nop
  155  0ad1d3a0ee002940  if le: r4 = mulhs r7, r4; r0 = fext r7, r7; r4 = pm[i2 += m2]
  156  0198946c2f380000  fcmp r1, r7; dm[i0 += m0] = r7
  157  4100000000000000  return
  300  7fc00000bc36fa5b  data
  301  05bc5a0a7f800000  data
  302  0000001f00800000  data
  303  0080000140000000  data
  304  000000214064e268  data
  305  34000000fc34db31  data
  306  55555555000000df  data
  307  bf80000000000020  data
  308  000000dfbfa4cc2e  data
  309  4b7fffffc221fe81  data
  30a  0000080580000001  data
  30b  000000207ab08dd7  data
  30c  3ecbfdc04b800000  data
  30d  84fe6cd800000001  data
  30e  000000df406391fd  data
  30f  6f539ddabce8907a  data
  310  bee7c56c4f67c4c5  data
  311  7f8000017f7fffff  data
  312  5307162eb3800000  data
  313  3f7fffffb3800000  data
  314  e5d99f588c7c2e6b  data
  315  3eba879abf29b1f6  data
  316  c0af325dbcf93260  data
  317  4b7fffff7fc00000  data
  318  42bf1f3bbf9c3f0a  data
  319  3f8000017f800000  data
  31a  34000000419fc285  data
  31b  3d270c7a11338e4f  data
  31c  9205d69ac2827d59  data
  31d  0080000133800000  data
  31e  3fffffffbb0e8798  data
  31f  7f800000bde6ff7f  data
  320  c09391b71f800000  data
  321  3e2db10134000000  data
  322  aaaaaaaabea471b6  data
  323  340000004b800000  data
  324  3448530780800000  data
  325  4b7fffff007fffff  data
  326  d1b29d63ffc00001  data
  327  2b9c8faae0e01fc3  data
  328  bd1672114f000000  data
  329  3f80000100000000  data
  32a  000000217fc00000  data
  32b  4363f19f33800000  data
  32c  bef54d8c000000df  data
  32d  f4fdccd87f7fffff  data
  32e  c08991f0c28ae436  data
  32f  41f015a800800000  data
  330  00001f033ebd70e1  data
  331  0000001f00000000  data
  332  092d479e3e26326d  data
  333  d0e2ff799829277a  data
  334  7f7fffff00000080  data
  335  40000000000000df  data
  336  ffc000013fae2383  data
  337  413e7dcb7fc00000  data
  338  43261da380000001  data
  339  467606a2beaa1e4d  data
  33a  7f7fffffff7fffff  data
  33b  007fffffbc17c328  data
  33c  3f2d326e4f000000  data
  33d  4f000000be235be1  data
  33e  80000000ff7fffff  data
  33f  b3800000bdf749ef  data
  340  04ca1f923fe3e98f  data
  341  be0094dc3f522ace  data
  342  4000000009bf3546  data
  343  340000003e4c01f1  data
  344  7f8000010000001f  data
  345  47e78320f7dadfd1  data
  346  4b80000080800000  data
  347  200000003d4070db  data
  348  c2b528f901000001  data
  349  0000ffff00000000  data
  34a  7fffffff3ff8ba53  data
  34b  3f7fffff007fffff  data
  34c  007fffffc1c90aa2  data
  34d  40000000dfaac65d  data
  34e  00000021aaaaaaaa  data
  34f  4b7fffff00000000  data
  350  80000000ff7fffff  data
  351  1dcaba10ff800000  data
  352  bc5676acfd38ccd5  data
  353  196859e3aae69ad8  data
  354  c1a2a3ebbe2c1675  data
  355  000000df40000002  data
  356  3f800001823f7330  data
  357  3c8fee4000000805  data
  358  c16f6c9fffc00001  data
  359  bf4cc24fbeb985c5  data
  35a  a83c232633800000  data
  35b  3f7fffffbee3f150  data
  35c  0000ffff20000000  data
  35d  bc6fd94c80000000  data
  35e  41e96096000000df  data
  35f  be0f6736c1145244  data
  360  22412e3dbf800000  data
  361  f1c4ab1d30ff9e00  data
  362  42feaeae998f19d5  data
  363  bf8000002dccc3b6  data
  364  8d2b3a4b01000001  data
  365  0000ffff3f7fffff  data
  366  3f7fffffc2077a16  data
  367  000000df33800000  data
  368  000000e03f800001  data
  369  ffffffff16aaac8c  data
  36a  3400000000000001  data
  36b  ff7fffffbe42046d  data
  36c  ff7fffff8d42956d  data
  36d  3fc0000000000805  data
  36e  3f800000b3800000  data
  36f  33800000ff800000  data
  370  411c9511bdd03401  data
  371  ff7fffff00001f03  data
  372  00001f0300000001  data
  373  3fc00000deb8ccbb  data
  374  bf8000005f07d43f  data
  375  2a25ffd5c2bec47a  data
  376  338000003e5a4f00  data
  377  4f00000010e7af28  data
  378  80000000684c0014  data
  379  b380000080000000  data
  37a  8d8c0ee733800001  data
  37b  2c1687473e7146e7  data
  37c  b8eb415580800000  data
  37d  000000804b800001  data
  37e  3f800002befe1cdb  data
  37f  3f8000033e92a41f  data
  380  4b8000003f800000  data
  381  c259dd18be463b54  data
  382  0000001f00000805  data
  383  4b7fffff40000000  data
  384  0000000051a5756f  data
  385  000000217f800000  data
  386  c32686cf80000000  data
  387  b38000004c7a979f  data
  388  010000013f800000  data
  389  fb71ccc83f800001  data
  38a  4246c11bbd4254b0  data
  38b  338000004077c878  data
  38c  c03748cd414e443d  data
  38d  3c9d893a7f7fffff  data
  38e  4b7fffffb3800000  data
  38f  bf8000003f800000  data
  390  3e3d1f0eff800000  data
  391  000000217fc00000  data
  392  007fffffb3800000  data
  393  c1648944ffffffff  data
  394  3c9b60dcf814662b  data
  395  7f7fffff80800000  data
  396  3df8285c406cbcc3  data
  397  434756137d8bd919  data
  398  007fffff3e4e6989  data
  399  bd8f50a500000080  data
  39a  0000ffff4365b2bb  data
  39b  ff7fffff7f7fffff  data
  39c  2180e03e7f7fffff  data
  39d  1f8000007fffffff  data
  39e  7fffffffbc5dd422  data
  39f  ff25bc3334000000  data
  3a0  c01a5caabf800000  data
  3a1  b3800000bec36c25  data
  3a2  ffff00003f7fffff  data
  3a3  3cf1233040012765  data
  3a4  7f7fffff6b264bda  data
  3a5  60155c801bc2b073  data
  3a6  0000000133800000  data
  3a7  33800001bebfa8bc  data
  3a8  000000e0c01bba7f  data
  3a9  6e82cdc6d63e815a  data
  3aa  c8503a7334000000  data
  3ab  b380000033800001  data
  3ac  1f800000bd5c536c  data
  3ad  fc66706d20000000  data
  3ae  00000021bec03a56  data
  3af  338000003fc00000  data
  3b0  807fffff3f800001  data
  3b1  fafb9537bf800000  data
  3b2  c1862715ff2708b7  data
  3b3  338000003f800000  data
  3b4  7fffffff3fc00000  data
  3b5  7f7fffff000000df  data
  3b6  0000ffff77fb9bb0  data
  3b7  40000002aaaaaaaa  data
  3b8  bc31127198a6e4ea  data
  3b9  0000ffff80000000  data
  3ba  3f7fffff80000001  data
  3bb  00001f0333800001  data
  3bc  c21194e6ffc00001  data
  3bd  c0da86bc00800000  data
  3be  000000217fc00000  data
  3bf  0000001f0000ffff  data
  3c0  800000007d005d82  data
  3c1  0000007fb3800000  data
  3c2  424bcd4d80000001  data
  3c3  3c5c06833e3429ed  data
  3c4  0000007f2ac14137  data
  3c5  cf000000e0de1b49  data
  3c6  800000004111a4f5  data
  3c7  bfdd152700000021  data
  3c8  bebf92004b800000  data
  3c9  00000001b3800000  data
  3ca  340000003f709b56  data
  3cb  4000000234000000  data
  3cc  3e9c2fd4807fffff  data
  3cd  800000017f800000  data
  3ce  55555555c07c9f3d  data
  3cf  8000000000000080  data
  3d0  35e2e2ea0000ffff  data
  3d1  3380000000000000  data
  3d2  4236906a0000001f  data
  3d3  a0f5abc5ffff0000  data
  3d4  bedeafbd33800000  data
  3d5  5990752c0000001f  data
  3d6  cf00000034000000  data
  3d7  4f0000003e49d2b3  data
  3d8  c3715a254b800000  data
  3d9  800000013df2253f  data
  3da  0000002112f21625  data
  3db  74a11432bd8f8fdb  data
  3dc  0000ffff00800000  data
  3dd  c26aa92bbed77787  data
  3de  0000ffff1f800000  data
  3df  3fc0000000800001  data
  3e0  00000000807fffff  data
  3e1  3cd221eecf000000  data
  3e2  412b32b7bfc4a030  data
  3e3  00000021000000e0  data
  3e4  0000000100000020  data
  3e5  5dd3bb2d0000001f  data
  3e6  3f80000340000000  data
  3e7  4f0000004085869f  data
  3e8  0080000180000000  data
  3e9  3fffffff40000001  data
  3ea  800000013cb5b5da  data
  3eb  bdb04492880f043b  data
  3ec  aaaaaaaa7f800001  data
  3ed  4318f251bc804365  data
  3ee  c2c1048abf800000  data
  3ef  000000df3f7fffff  data
  3f0  aaaaaaaa80000000  data
  3f1  3ec720aec96124f0  data
  3f2  0000008040000000  data
  3f3  bc340fb53a8b685b  data
  3f4  3d7ea32e3f800000  data
  3f5  3f0340853fc00000  data
  3f6  ffff000000800000  data
  3f7  008000003f7fffff  data
  3f8  ffc0000133800000  data
  3f9  b3800000be65c1b5  data
  3fa  34000000c721a230  data
  3fb  4298bdef84896271  data
  3fc  c249429740000000  data
  3fd  0000001f34000000  data
  3fe  41785430b3800000  data
  3ff  338000009af87dad  data
