// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c0000000000556  ldi dm i0 = 0x0556
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c4000000000594  ldi dm i1 = 0x0594
  045  20e4000000000015  ldi dm l1 = 0x0015
  046  20f4000000000580  ldi dm b1 = 0x0580
  047  20c8000000000969  ldi dm i2 = 0x0969
  048  20e8000000000010  ldi dm l2 = 0x0010
  049  20f80000000005c0  ldi dm b2 = 0x05c0
  04a  20cc0000000005ed  ldi dm i3 = 0x05ed
  04b  20ec000000000000  ldi dm l3 = 0x0000
  04c  20fc000000000000  ldi dm b3 = 0x0000
  04d  20d0000000000001  ldi dm m0 = 0x0001
  04e  20d4000000000001  ldi dm m1 = 0x0001
  04f  20d800000000ffff  ldi dm m2 = 0xffff
  050  20dc00000000fffd  ldi dm m3 = 0xfffd
  051  2140000000000004  ldi dm brev = 0x4
  052  2100000000000255  ldi pm i0 = 0x0255
  053  2120000000000000  ldi pm l0 = 0x0000
  054  2130000000000000  ldi pm b0 = 0x0000
  055  2104000000000286  ldi pm i1 = 0x0286
  056  2124000000000010  ldi pm l1 = 0x0010
  057  2134000000000280  ldi pm b1 = 0x0280
  058  210800000000c82f  ldi pm i2 = 0xc82f
  059  2128000000000020  ldi pm l2 = 0x0020
  05a  21380000000002c0  ldi pm b2 = 0x02c0
  05b  210c0000000002ea  ldi pm i3 = 0x02ea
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
  07e  2054000033800000  ldi x r5 = 0x33800000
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
  0c3  2040000033800000  ldi x r0 = 0x33800000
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
  0de  2100000000000250  ldi pm i0 = 0x0250
  0df  0200006a42a80000  if eq: fcmp r2, r1; r5 = dm[i0 += m0]
  0e0  0059840000000000  r6 = fmul r6, r1
  0e1  210400000000028e  ldi pm i1 = 0x028e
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
  121  20940000b3800000  ldi y r5 = 0xb3800000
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
  133  20c0000000000100  ldi dm i0 = 0x0100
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
  200  7ab08dd700000805  data
  201  4b80000000000020  data
  202  0000000133800000  data
  203  406391fd84fe6cd8  data
  204  bce8907a000000df  data
  205  4f67c4c56f539dda  data
  206  7f7fffffbee7c56c  data
  207  b38000007f800001  data
  208  41b7b4005307162e  data
  209  beb170f10000ffff  data
  20a  4000000242a84059  data
  20b  55555555c1f3d74e  data
  20c  400000020a9419a1  data
  20d  bce3b00080800000  data
  20e  bf86b0007f800000  data
  20f  000000800000007f  data
  210  800000003cc6191f  data
  211  00001f03ffff0000  data
  212  3400000040000000  data
  213  3da7a5823db4ec68  data
  214  33800000000000df  data
  215  800000003cb9c966  data
  216  340000003553af33  data
  217  00000001ffff0000  data
  218  aaaaaaaa3d1fc800  data
  219  340000004b800000  data
  21a  3448530780800000  data
  21b  4b7fffff007fffff  data
  21c  d1b29d63ffc00001  data
  21d  2b9c8faae0e01fc3  data
  21e  4b7ffffe4f000000  data
  21f  3f80000100000000  data
  220  000000217fc00000  data
  221  a818463441702c00  data
  222  3d6aafd13f7fffff  data
  223  1f80000034000000  data
  224  3f80000241a1b800  data
  225  b380000041f015a8  data
  226  0000000000001f03  data
  227  3e26326d0000001f  data
  228  9829277a092d479e  data
  229  00000080d0e2ff79  data
  22a  000000df7f7fffff  data
  22b  4f4632e242314800  data
  22c  bf079a27807fffff  data
  22d  b3bf3296c02124d5  data
  22e  0000001f33800000  data
  22f  7f7fffff431a8c00  data
  230  007fffffbc17c328  data
  231  3f2d326e4f000000  data
  232  4f000000be235be1  data
  233  80000000ff7fffff  data
  234  b3800000bdf749ef  data
  235  04ca1f923fe3e98f  data
  236  3f8000013f522ace  data
  237  4000000009bf3546  data
  238  3ef044003e4c01f1  data
  239  47e78320bcaa7c00  data
  23a  3e20840080800000  data
  23b  000000e00000007f  data
  23c  4b800000ffc00001  data
  23d  7f800000635888db  data
  23e  c77e9a27b3800000  data
  23f  bddd1df24b800000  data
  240  3fadb8b420000000  data
  241  200000003f7fffff  data
  242  0000002033800001  data
  243  ff7fffff80800000  data
  244  0000ffff3fa6d98c  data
  245  cf0000003f800000  data
  246  00000805bd1d87be  data
  247  b38000000000007f  data
  248  3f3fd4e1ffffffff  data
  249  0000080534000000  data
  24a  7fc000003fffffff  data
  24b  008000019362cba6  data
  24c  f95ead9eb3800000  data
  24d  80000001c27bde27  data
  24e  33800000432cb000  data
  24f  bee3f150a83c2326  data
  250  200000003f7fffff  data
  251  800000000000ffff  data
  252  000000df33800000  data
  253  c114524441e96096  data
  254  bf800000be0f6736  data
  255  30ff9e0022412e3d  data
  256  998f19d5f1c4ab1d  data
  257  2dccc3b642feaeae  data
  258  01000001bf800000  data
  259  3f7fffff8d2b3a4b  data
  25a  c2077a160000ffff  data
  25b  338000003f7fffff  data
  25c  3f800001000000df  data
  25d  16aaac8c000000e0  data
  25e  00000001ffffffff  data
  25f  be42046d34000000  data
  260  8d42956dff7fffff  data
  261  00000805ff7fffff  data
  262  b38000003fc00000  data
  263  ff8000003f800000  data
  264  bdd0340133800000  data
  265  00001f03411c9511  data
  266  00000001ff7fffff  data
  267  deb8ccbb00001f03  data
  268  5f07d43f3fc00000  data
  269  34000000bf800000  data
  26a  b38000002a25ffd5  data
  26b  10e7af2833800000  data
  26c  684c00144f000000  data
  26d  8000000080000000  data
  26e  b3800000c1810c00  data
  26f  0000007faaaaaaaa  data
  270  3f8000014b7fffff  data
  271  3f3fc400d5bcf6f9  data
  272  3f80000033800000  data
  273  3f8000033e92a41f  data
  274  400000024120a800  data
  275  ef09c70080800000  data
  276  4000000040513400  data
  277  51a5756f4b7fffff  data
  278  7f80000000000000  data
  279  8000000000000021  data
  27a  4c7a979f4b800000  data
  27b  3f800000b3800000  data
  27c  3f80000101000001  data
  27d  33800000fb71ccc8  data
  27e  4077c8784246c11b  data
  27f  414e443d33800000  data
  280  7f7fffffc03748cd  data
  281  4280d4003c9d893a  data
  282  3f7fffff01000001  data
  283  ff80000000000000  data
  284  00000021b3800000  data
  285  3400000080800000  data
  286  000008054b800000  data
  287  3d5d62b24b7fffff  data
  288  c1f9af4c96142115  data
  289  34000000b3800000  data
  28a  3f7fffff4b800000  data
  28b  bf8000000000007f  data
  28c  00000000c0a2a894  data
  28d  cf0000007f7fffff  data
  28e  0000ffff3c649000  data
  28f  ff7fffff7f7fffff  data
  290  2180e03e7f7fffff  data
  291  1f8000007fffffff  data
  292  7fffffffbc5dd422  data
  293  0000000143491400  data
  294  4b7fffff3f800001  data
  295  6879e3d342c25000  data
  296  ffff00003f7fffff  data
  297  3cf1233040012765  data
  298  7f7fffff6b264bda  data
  299  60155c801bc2b073  data
  29a  0000000133800000  data
  29b  33800001bebfa8bc  data
  29c  000000e0c01bba7f  data
  29d  40417000d63e815a  data
  29e  3f80000100800000  data
  29f  ff800000000000e0  data
  2a0  800000013f7fffff  data
  2a1  8000000000000000  data
  2a2  730000006e91b2aa  data
  2a3  bd37ea34bca66800  data
  2a4  bf800000807fffff  data
  2a5  ff2708b7fafb9537  data
  2a6  3f800000c1862715  data
  2a7  3fc0000033800000  data
  2a8  000000df7fffffff  data
  2a9  77fb9bb07f7fffff  data
  2aa  aaaaaaaa0000ffff  data
  2ab  41ddd0003e63ac00  data
  2ac  0000ffff80000000  data
  2ad  3f7fffff80000001  data
  2ae  00001f0333800001  data
  2af  c21194e6ffc00001  data
  2b0  c0da86bc00800000  data
  2b1  000000217fc00000  data
  2b2  0000001f0000ffff  data
  2b3  800000007d005d82  data
  2b4  c075b3df40c7d800  data
  2b5  bc95300055555555  data
  2b6  2ac141373c5c0683  data
  2b7  e0de1b490000007f  data
  2b8  4111a4f5cf000000  data
  2b9  0000002180000000  data
  2ba  4b800000bfdd1527  data
  2bb  b38000004b800001  data
  2bc  3f7fffff00000001  data
  2bd  34000000bcada400  data
  2be  b3800000541b3618  data
  2bf  008000011d27d5ed  data
  2c0  424c11023dc264e2  data
  2c1  9d455338000000df  data
  2c2  b38000003f7fffff  data
  2c3  007fffff3f7fffff  data
  2c4  3d58380080800000  data
  2c5  a0f5abc5ffff0000  data
  2c6  bedeafbd33800000  data
  2c7  5990752c0000001f  data
  2c8  cf00000034000000  data
  2c9  4f0000003f800001  data
  2ca  7fc00000427fd000  data
  2cb  cf00000080000001  data
  2cc  3380000000000001  data
  2cd  00800000f5d8f739  data
  2ce  bc21980040000000  data
  2cf  3f8000010000ffff  data
  2d0  1f800000c26aa92b  data
  2d1  008000010000ffff  data
  2d2  807fffff3fc00000  data
  2d3  cf00000000000000  data
  2d4  bfc4a03040000001  data
  2d5  000000e0412b32b7  data
  2d6  0000002000000021  data
  2d7  0000001f00000001  data
  2d8  400000005dd3bb2d  data
  2d9  b38000003f7b6c00  data
  2da  00001f037f800001  data
  2db  33800001cf000000  data
  2dc  c32d174bb3800000  data
  2dd  e95bdfc04d6a1cd7  data
  2de  4f000000bff03a79  data
  2df  8da35c24807fffff  data
  2e0  000000e0c09b2800  data
  2e1  c2c1048abf800000  data
  2e2  000000df3f7fffff  data
  2e3  aaaaaaaa80000000  data
  2e4  3ec720aec96124f0  data
  2e5  0000008040000000  data
  2e6  bc340fb53a8b685b  data
  2e7  bd16f066bf479400  data
  2e8  be0e51bc20000000  data
  2e9  00800001c0166304  data
  2ea  ad4700fe80000000  data
  2eb  2000000040000000  data
  2ec  000000005040e35a  data
  2ed  4b7fffff00800001  data
  2ee  338000013fc00000  data
  2ef  3f7fffff01000001  data
  2f0  aaaaaaaa4b800000  data
  2f1  bf062e9a3c65f4cb  data
  2f2  3cc84cf1bf800000  data
  2f3  3f800003bf56759e  data
  2f4  73000000000000df  data
  2f5  ffc00001000000e0  data
  2f6  42e872db00000080  data
  2f7  4b80000033800000  data
  2f8  7f8000007fffffff  data
  2f9  4b7fffffc1e7f63d  data
  2fa  8075c0c43f800000  data
  2fb  3ccf3f47bdb40749  data
  2fc  c2f73fb33c0d7d6d  data
  2fd  64901d9d3c38c800  data
  2fe  000000007f800001  data
  2ff  41cb858f807fffff  data
