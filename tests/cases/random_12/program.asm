// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c0000000000445  ldi dm i0 = 0x0445
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c4000000000487  ldi dm i1 = 0x0487
  045  20e400000000000f  ldi dm l1 = 0x000f
  046  20f4000000000480  ldi dm b1 = 0x0480
  047  20c8000000000bc2  ldi dm i2 = 0x0bc2
  048  20e8000000000004  ldi dm l2 = 0x0004
  049  20f80000000004c0  ldi dm b2 = 0x04c0
  04a  20cc0000000004e5  ldi dm i3 = 0x04e5
  04b  20ec000000000000  ldi dm l3 = 0x0000
  04c  20fc000000000000  ldi dm b3 = 0x0000
  04d  20d000000000fffe  ldi dm m0 = 0xfffe
  04e  20d400000000fffd  ldi dm m1 = 0xfffd
  04f  20d800000000fffe  ldi dm m2 = 0xfffe
  050  20dc000000000001  ldi dm m3 = 0x0001
  051  2140000000000004  ldi dm brev = 0x4
  052  2100000000000344  ldi pm i0 = 0x0344
  053  2120000000000000  ldi pm l0 = 0x0000
  054  2130000000000000  ldi pm b0 = 0x0000
  055  210400000000038e  ldi pm i1 = 0x038e
  056  2124000000000011  ldi pm l1 = 0x0011
  057  2134000000000380  ldi pm b1 = 0x0380
  058  210800000000c680  ldi pm i2 = 0xc680
  059  2128000000000008  ldi pm l2 = 0x0008
  05a  21380000000003c0  ldi pm b2 = 0x03c0
  05b  210c0000000003e3  ldi pm i3 = 0x03e3
  05c  212c000000000000  ldi pm l3 = 0x0000
  05d  213c000000000000  ldi pm b3 = 0x0000
  05e  211000000000fffe  ldi pm m0 = 0xfffe
  05f  2114000000000003  ldi pm m1 = 0x0003
  060  2118000000000000  ldi pm m2 = 0x0000
  061  211c000000000001  ldi pm m3 = 0x0001
  062  2180000000000004  ldi pm brev = 0x4
  063  20400000fff76c9d  ldi x r0 = 0xfff76c9d
  064  20800000b855aac7  ldi y r0 = 0xb855aac7
  065  204400003f800001  ldi x r1 = 0x3f800001
  066  2084000034000000  ldi y r1 = 0x34000000
  067  20480000cf000000  ldi x r2 = 0xcf000000
  068  20880000ffc00001  ldi y r2 = 0xffc00001
  069  204c0000fdbaab53  ldi x r3 = 0xfdbaab53
  06a  208c0000c3596800  ldi y r3 = 0xc3596800
  06b  20500000ffc00001  ldi x r4 = 0xffc00001
  06c  20900000c1547e67  ldi y r4 = 0xc1547e67
  06d  205400003d02024a  ldi x r5 = 0x3d02024a
  06e  20940000bc44dc18  ldi y r5 = 0xbc44dc18
  06f  205800004f000000  ldi x r6 = 0x4f000000
  070  20980000ffff0000  ldi y r6 = 0xffff0000
  071  205c000001000001  ldi x r7 = 0x01000001
  072  209c000000000020  ldi y r7 = 0x00000020
  073  0000000000000000  nop
  074  0000000000000000  nop
  075  0000024000000000  cmp r0, r0
  076  6000000400000079  do 0x079 count 4
  077  0058d08024000000  r6 = fmul r3, r4; r0 = fabs r1
  078  040002e020004440  if ne: r0 = max r1, r0; pm[i0 += m2] = r2
label1:
  079  100000408c000000  if vc: r0 = fsub r4, r6
  07a  0000000000aa0000  r5 = dm[i1 += m0]
  07b  0101ce44c0818000  r0 = mulhu r7, r3; cmp r6, r0; r0 = dm[i0 += m3]
  07c  21c000009239eaa0  ldi none
  07d  100002a8e300e080  if vc: r4 = xor r7, r1; dm[i0 += m1] = r0; modify pm[i1 += m0]
  07e  09115ba60a000000  if ge: r4 = mulhu r5, r6; r3 = fext r0, r5
  07f  0a00008a4b3d2f20  if le: r5 = fabs r2; dm[i2 += m2] = r7; r7 = pm[i2 += m1]
  080  04448c0000b38000  if ne: r1 = fmul r2, r3; r6 = dm[i1 += m3]
  081  00000000008a2240  r1 = dm[i1 += m0]; r1 = pm[i0 += m2]
  082  0c00000000000000  nop
  083  000000ee06bc6100  r7 = float r0; r7 = dm[i2 += m0]; modify pm[i2 += m0]
  084  000000c66b8448e0  r3 = fix r3; modify dm[i2 += m0]; pm[i1 += m3] = r4
  085  4000000000000089  jump 0x089
  086  03c8004ce32c8000  if eq: r6 = fsub r7, r1; dm[i2 += m1] = r5
  087  008d8c0000002e40  r3 = mul r6, r3; r7 = pm[i0 += m2]
  088  00000064292a2d60  fcmp r1, r4; dm[i1 += m0] = r5; r6 = pm[i2 += m3]
label2:
  089  8000000000000000  nop
  08a  8000000000000000  nop
  08b  8000000000000000  nop
  08c  040003c4040020c0  if ne: r2 = fdep r0, r2; r0 = pm[i1 += m2]
  08d  018c9364e0aacd00  r2 = ash r7, r0; r5 = dm[i1 += m1]; pm[i2 += m0] = r6
  08e  009d0c0000000000  r7 = mul r4, r3
  08f  0000000000000000  nop
  090  0051c50e46a00000  r4 = fmul r7, r1; r7 = fmin r2, r3; r4 = dm[i0 += m0]
  091  e7c812d20a3990c9  nop (type 7)
  092  2110000000000000  ldi pm m0 = 0x0000
  093  1200024e888f28c0  if never: cmp r4, r4; r1 = dm[i3 += m2]; r4 = pm[i1 += m2]
  094  000000eeeb0fcf60  r7 = float r7; dm[i3 += m3] = r1; pm[i2 += m3] = r7
  095  00d08a0e069b6040  r4 = mulhs r2, r2; r7 = add r0, r3; r3 = dm[i1 += m2]; modify pm[i0 += m2]
  096  0148c10ece000000  r2 = mulfr r3, r0; r7 = fmin r6, r7
  097  02000000011f8000  if eq: dm[i3 += m3] = r3
  098  209c00003fe53800  ldi y r7 = 0x3fe53800
  099  000003024a900000  r1 = abs r2; r2 = dm[i0 += m0]
  09a  600000000000009d  do 0x09d count 0
  09b  00d4c000013a0000  r5 = mulhs r3, r0; dm[i1 += m0] = r7
  09c  010158a6eb830000  r0 = mulhu r5, r6; r3 = fneg r7; modify dm[i1 += m2]
label3:
  09d  00000242a924e180  cmp r5, r4; dm[i2 += m1] = r4; modify pm[i3 += m0]
  09e  05d8862402002860  if ne: r2 = sub r0, r1; r4 = pm[i0 += m3]
  09f  209c00007fc00000  ldi y r7 = 0x7fc00000
  0a0  00c55c0000852a20  r1 = mulhs r5, r7; r0 = dm[i2 += m2]; r5 = pm[i0 += m1]
  0a1  42800000000001b8  if eq: call 0x1b8
  0a2  0000004ac73a2020  r5 = fsub r6, r3; dm[i1 += m0] = r7; r0 = pm[i0 += m1]
  0a3  0400034066bf2da0  if ne: r0 = lsh r3, r3; r7 = dm[i3 += m2]; r6 = pm[i3 += m1]
  0a4  0041da0eab398000  r0 = fmul r7, r6; r7 = add r5, r5; dm[i0 += m3] = r7
  0a5  2088000000000021  ldi y r2 = 0x00000021
  0a6  00000088cc004b00  r4 = fabs r6; pm[i2 += m0] = r5
  0a7  01840f2a6a884860  r5 = pass r3; r1 = dm[i0 += m0]; pm[i0 += m3] = r4
  0a8  000000a629822720  r3 = fneg r1; modify dm[i1 += m0]; r3 = pm[i2 += m1]
  0a9  0000000000b3e140  r6 = dm[i1 += m3]; modify pm[i2 += m2]
  0aa  0000000000000000  nop
  0ab  0c0003a4eb158000  if gt: r2 = fext r7, r5; dm[i2 += m3] = r2
  0ac  60000003000000ae  do 0x0ae count 3
  0ad  0191904a84002660  r5 = fsub r4, r2; r3 = pm[i0 += m3]
label4:
  0ae  01d950668e000000  fcmp r4, r7
  0af  8000000000000000  nop
  0b0  4c000000000000b5  if gt: jump 0x0b5
  0b1  000002ea06a424c0  r5 = max r0, r3; r4 = dm[i2 += m0]; r2 = pm[i1 += m2]
  0b2  000003e204000000  nop
  0b3  00000326ef182dc0  r3 = pass r7; dm[i0 += m0] = r3; r6 = pm[i3 += m2]
  0b4  0000000001072f40  dm[i3 += m2] = r0; r7 = pm[i2 += m2]
label5:
  0b5  000000caea002c40  r5 = fix r7; r6 = pm[i0 += m2]
  0b6  0040000000000000  r0 = fmul r0, r0
  0b7  0000002042000000  r0 = fadd r2, r1
  0b8  01cdc04a46b6ab00  r5 = fsub r2, r3; r6 = dm[i3 += m1]; r5 = pm[i2 += m0]
  0b9  40800000000001b8  call 0x1b8
  0ba  0e8412aa63200000  if vs: r1 = mul r0, r4; r5 = xor r3, r1; dm[i0 += m0] = r4
  0bb  0fc8480000b48000  if vs: r6 = dm[i2 += m1]
  0bc  2098000055555555  ldi y r6 = 0x55555555
  0bd  50000000000000c1  if vc: jump 0x0c1
  0be  0080988ea4002e00  r0 = mul r2, r6; r7 = fabs r5; r7 = pm[i0 += m0]
  0bf  0000000000000000  nop
  0c0  0000032aaa972580  r5 = pass r5; r2 = dm[i3 += m2]; r2 = pm[i3 += m0]
label6:
  0c1  60000001000000c6  do 0x0c6 count 1
  0c2  000003806eb3cac0  r0 = rot r3, r7; r6 = dm[i1 += m3]; pm[i1 += m2] = r5
  0c3  60000001000000c5  do 0x0c5 count 1
  0c4  0000022024000000  r0 = sub r1, r2
label8:
  0c5  08c5d4e8a1140000  if ge: r1 = mulhs r7, r5; r4 = float r5; dm[i2 += m0] = r2
label7:
  0c6  0188140001876040  modify dm[i3 += m2]; modify pm[i0 += m2]
  0c7  00000124280046c0  r2 = fmax r1, r4; pm[i1 += m2] = r3
  0c8  60000003000000cd  do 0x0cd count 3
  0c9  2018000073000000  ldi both r6 = 0x73000000
  0ca  03480c0000000000  if eq: r2 = mulfr r0, r3
  0cb  120000e6c2000000  if never: r3 = float r6
  0cc  0a0000266e0025e0  if le: r3 = fadd r3, r7; r2 = pm[i3 += m3]
label9:
  0cd  0a8543a20720e100  if le: r1 = mul r5, r0; r1 = fext r0, r3; dm[i0 += m1] = r4; modify pm[i2 += m0]
  0ce  0e4586ce6a000000  if vs: r1 = fmul r6, r1; r7 = min r3, r5
  0cf  204c0000c15dac00  ldi x r3 = 0xc15dac00
  0d0  01504800000043c0  r4 = mulfr r1, r2; pm[i3 += m2] = r1
  0d1  205c000080000000  ldi x r7 = 0x80000000
  0d2  2110000000000003  ldi pm m0 = 0x0003
  0d3  60000000000000d5  do 0x0d5 count 0
  0d4  005986e809300000  r6 = fmul r6, r1; r4 = max r0, r4; dm[i0 += m0] = r6
label10:
  0d5  0191c4e408a68000  r2 = float r0; r4 = dm[i3 += m1]
  0d6  01419a886aa942c0  r0 = mulfr r6, r6; r4 = or r3, r5; r5 = dm[i0 += m2]; pm[i1 += m2] = r1
  0d7  0000000000000000  nop
  0d8  004dcd0e6ea78000  r3 = fmul r7, r3; r7 = fmin r3, r7; r4 = dm[i3 += m3]
  0d9  0c5d4c40ecb28000  if gt: r7 = fmul r5, r3; r0 = fsub r7, r6; r6 = dm[i1 += m1]
  0da  44800000000001be  if ne: call 0x1be
  0db  0000000000808000  r0 = dm[i0 += m1]
  0dc  50000000000000de  if vc: jump 0x0de
  0dd  01815c626386ac60  fcmp r3, r1; modify dm[i3 += m1]; r6 = pm[i0 += m3]
label11:
  0de  0000000000a38000  r4 = dm[i1 += m3]
  0df  0091540000000000  r4 = mul r5, r5
  0e0  204800007b7dc596  ldi x r2 = 0x7b7dc596
  0e1  0149128c06a30000  r2 = mulfr r4, r4; r6 = or r0, r3; r4 = dm[i1 += m2]
  0e2  40000000000000e6  jump 0x0e6
  0e3  0000026c6f164240  r6 = and r3, r7; dm[i3 += m0] = r2; pm[i0 += m2] = r1
  0e4  01408868cc0025e0  r0 = mulfr r2, r2; fcmp r6, r6; r2 = pm[i3 += m3]
  0e5  00400c0000bf8000  r0 = fmul r0, r3; r7 = dm[i3 += m3]
label12:
  0e6  000003aead858000  r7 = fext r5, r6; modify dm[i2 += m3]
  0e7  f003a06dafd2bac3  nop (type 7)
  0e8  0684526807080000  if lt: r1 = mul r1, r4; r4 = and r0, r3; dm[i0 += m0] = r1
  0e9  060003804784a260  if lt: r0 = rot r2, r3; modify dm[i2 += m1]; r1 = pm[i0 += m3]
  0ea  02944be24c000000  if eq: r5 = mul r1, r2
  0eb  008c002ccb832700  r3 = mul r0, r0; r6 = fadd r6, r5; modify dm[i1 += m2]; r3 = pm[i2 += m0]
  0ec  12450424aa858000  if never: r1 = fmul r4, r1; r2 = fadd r5, r5; r0 = dm[i2 += m3]
  0ed  60000001000000ef  do 0x0ef count 1
  0ee  01c49e4ea0a4ce40  cmp r5, r0; r4 = dm[i2 += m1]; pm[i0 += m2] = r7
label13:
  0ef  0000000000000000  nop
  0f0  20900000e3d13109  ldi y r4 = 0xe3d13109
  0f1  008812c2c688a500  r2 = mul r0, r4; r1 = min r6, r3; r1 = dm[i0 += m1]; r2 = pm[i2 += m0]
  0f2  01c8c92ae09b8000  r5 = fmax r7, r0; r3 = dm[i1 += m3]
  0f3  2118000000000003  ldi pm m2 = 0x0003
  0f4  8000000000000000  nop
  0f5  01c45f4c80002ca0  r6 = lsh r4, r0; r6 = pm[i1 += m1]
  0f6  005dcb2288004820  r7 = fmul r7, r2; r1 = pass r4; pm[i0 += m1] = r4
  0f7  0000000000002480  r2 = pm[i1 += m0]
  0f8  011942e26f098000  r6 = mulhu r5, r0; r1 = max r3, r7; dm[i0 += m3] = r1
  0f9  000000620e000000  fcmp r0, r7
  0fa  a687f1bb7eee06a3  nop (type 5)
  0fb  000003a46922a760  r2 = fext r3, r4; dm[i1 += m1] = r4; r3 = pm[i2 += m3]
  0fc  205c0000bda11cc3  ldi x r7 = 0xbda11cc3
  0fd  20080000007fffff  ldi both r2 = 0x007fffff
  0fe  6000000000000100  do 0x100 count 0
  0ff  00dd040000004a40  r7 = mulhs r4, r1; pm[i0 += m2] = r5
label14:
  100  0e00000001190000  if vs: dm[i0 += m2] = r3
  101  13549708491a8000  if never: r5 = mulfr r2, r5; r4 = abs r2; dm[i1 += m1] = r3
  102  200400003f800001  ldi both r1 = 0x3f800001
  103  00000328e30a8000  r4 = pass r7; dm[i1 += m1] = r1
  104  4800000000000107  if ge: jump 0x107
  105  0000038629810000  r3 = rot r1, r4; modify dm[i0 += m2]
  106  0400000000a7c740  if ne: r4 = dm[i3 += m3]; pm[i2 += m2] = r3
label15:
  107  000000a6a68a0000  r3 = fneg r5; r1 = dm[i1 += m0]
  108  600000010000010d  do 0x10d count 1
  109  2080000040000000  ldi y r0 = 0x40000000
  10a  600000030000010c  do 0x10c count 3
  10b  2080000042a47f3c  ldi y r0 = 0x42a47f3c
label17:
  10c  0000000000000000  nop
label16:
  10d  0e000000008ba580  if vs: r1 = dm[i1 += m3]; r2 = pm[i3 += m0]
  10e  44800000000001be  if ne: call 0x1be
  10f  0050cc0000000000  r4 = fmul r3, r3
  110  0000002840000000  r4 = fadd r2, r0
  111  0481400000000000  if ne: r0 = mul r5, r0
  112  204400003ec15c00  ldi x r1 = 0x3ec15c00
  113  6000000000000115  do 0x115 count 0
  114  0400030288002ae0  if ne: r1 = abs r4; r5 = pm[i1 += m3]
label18:
  115  0cc4de806a000000  if gt: r1 = mulhs r3, r7; r0 = or r3, r5
  116  00c8d3c2a49da580  r2 = mulhs r3, r4; r1 = fdep r5, r2; r3 = dm[i2 += m3]; r2 = pm[i3 += m0]
  117  210c0000000003e6  ldi pm i3 = 0x03e6
  118  2084000000800000  ldi y r1 = 0x00800000
  119  0000000000be8000  r7 = dm[i3 += m1]
  11a  009c180000000000  r7 = mul r0, r6
  11b  018c8800011e0000  dm[i3 += m0] = r3
  11c  0118dd2a688b27e0  r6 = mulhu r3, r7; r5 = fmax r3, r4; r1 = dm[i1 += m2]; r3 = pm[i3 += m3]
  11d  2084000040f1a7f3  ldi y r1 = 0x40f1a7f3
  11e  00c504000103ae60  r1 = mulhs r4, r1; dm[i1 += m3] = r0; r7 = pm[i0 += m3]
  11f  6000000400000124  do 0x124 count 4
  120  00000128ca87e1a0  r4 = fmax r6, r5; r0 = dm[i3 += m3]; modify pm[i3 += m1]
  121  004187ee2a888000  r0 = fmul r6, r1; r1 = dm[i0 += m1]
  122  0000010c24860000  r6 = fmin r1, r2; r0 = dm[i3 += m0]
  123  209c00004b7fffff  ldi y r7 = 0x4b7fffff
label19:
  124  0fd9cca2ea8a28a0  if vs: r1 = fneg r7; r1 = dm[i1 += m0]; r4 = pm[i1 += m1]
  125  0f594b4c65804180  if vs: r6 = mulfr r5, r2; r6 = lsh r3, r2; modify dm[i0 += m0]; pm[i3 += m0] = r0
  126  000000000080a120  r0 = dm[i0 += m1]; r0 = pm[i2 += m1]
  127  0f80592e29032de0  if vs: r7 = fmax r1, r4; dm[i1 += m2] = r0; r6 = pm[i3 += m3]
  128  0000012480000000  r2 = fmax r4, r0
  129  0000000000000000  nop
  12a  060002e6200020e0  if lt: r3 = max r1, r0; r0 = pm[i1 += m3]
  12b  20540000ff7fffff  ldi x r5 = 0xff7fffff
  12c  600000050000012d  do 0x12d count 5
label20:
  12d  0f81c7ca44000000  if vs: r5 = fdep r2, r2
  12e  8000000000000000  nop
  12f  00584000000061a0  r6 = fmul r1, r0; modify pm[i3 += m1]
  130  2048000000000000  ldi x r2 = 0x00000000
  131  0000010a0e000000  r5 = fmin r0, r7
  132  20040000007fffff  ldi both r1 = 0x007fffff
  133  6000000300000134  do 0x134 count 3
label21:
  134  0400004ac4002b60  if ne: r5 = fsub r6, r2; r5 = pm[i2 += m3]
  135  014dcc0000000000  r3 = mulfr r7, r3
  136  6000000200000138  do 0x138 count 2
  137  0e51102ce4002940  if vs: r4 = fmul r4, r4; r6 = fadd r7, r2; r4 = pm[i2 += m2]
label22:
  138  12000368c80040a0  if never: r4 = ash r6, r4; pm[i1 += m1] = r0
  139  f8dca97996b972bb  nop (type 7)
  13a  0855480000af8000  if ge: r5 = fmul r5, r2; r5 = dm[i3 += m3]
  13b  1248878a02a18000  if never: r2 = fmul r2, r1; r5 = rot r0, r1; r4 = dm[i0 += m3]
  13c  0f0d5a026a000000  if vs: r3 = mulhu r5, r6; r1 = add r3, r5
  13d  20dc00000000ffff  ldi dm m3 = 0xffff
  13e  8000000000000000  nop
  13f  211400000000ffff  ldi pm m1 = 0xffff
  140  0000028460ab8000  r2 = or r3, r0; r5 = dm[i1 += m3]
  141  000002aa82000000  r5 = xor r4, r1
  142  00000062293f0000  fcmp r1, r4; dm[i3 += m2] = r7
  143  01c0dc8ee2b08000  r7 = fabs r7; r6 = dm[i0 += m1]
  144  019d18000103ac20  dm[i1 += m3] = r0; r6 = pm[i0 += m1]
  145  0000000000000000  nop
  146  120000000094a620  if never: r2 = dm[i2 += m1]; r3 = pm[i0 += m1]
  147  0000000000a2a820  r4 = dm[i1 += m1]; r4 = pm[i0 += m1]
  148  01c1c6a6ee000000  r3 = xor r7, r7
  149  08511d2ac2004ea0  if ge: r4 = fmul r4, r7; r5 = fmax r6, r1; pm[i1 += m1] = r7
  14a  600000010000014d  do 0x14d count 1
  14b  20440000b3800000  ldi x r1 = 0xb3800000
  14c  205400007fc00000  ldi x r5 = 0x7fc00000
label23:
  14d  0180042ceb0dc5a0  r6 = fadd r7, r5; dm[i2 += m3] = r1; pm[i3 += m1] = r2
  14e  20dc00000000fffd  ldi dm m3 = 0xfffd
  14f  0000000000ad2a00  r5 = dm[i2 += m2]; r5 = pm[i0 += m0]
  150  00c05c0001228000  r0 = mulhs r1, r7; dm[i1 += m1] = r4
  151  01451f2c4c002640  r1 = mulfr r4, r7; r6 = pass r2; r3 = pm[i0 += m2]
  152  0c00000000000000  nop
  153  20140000b3800000  ldi both r5 = 0xb3800000
  154  0000036a42000000  r5 = ash r2, r1
  155  01d8100001868000  modify dm[i3 += m1]
  156  8000000000000000  nop
  157  000002e4e69b0000  r2 = max r7, r3; r3 = dm[i1 += m2]
  158  00000000009f27a0  r3 = dm[i3 += m2]; r3 = pm[i3 += m1]
  159  020003ee85200000  if eq: dm[i0 += m0] = r4
  15a  01049c00000060c0  r1 = mulhu r2, r7; modify pm[i1 += m2]
  15b  01c9c80001302f80  dm[i0 += m0] = r6; r7 = pm[i3 += m0]
  15c  42800000000001be  if eq: call 0x1be
  15d  0040980000002cc0  r0 = fmul r2, r6; r6 = pm[i1 += m2]
  15e  00000000009a0000  r3 = dm[i1 += m0]
  15f  0055c80001148000  r5 = fmul r7, r2; dm[i2 += m1] = r2
  160  0a00026a400027c0  if le: r5 = and r2, r0; r3 = pm[i3 += m2]
  161  00000000008da300  r1 = dm[i2 += m3]; r1 = pm[i2 += m0]
  162  018c1800011f2f40  dm[i3 += m2] = r3; r7 = pm[i2 += m2]
  163  01c0810228000000  r1 = fmin r1, r4
  164  8180000000000000  nop
  165  000000a0c8b50000  r0 = fneg r6; r6 = dm[i2 += m2]
  166  b9bf5fba9edc75f4  nop (type 5)
  167  4e0000000000016b  if vs: jump 0x16b
  168  0898cc8226000000  if ge: r6 = mul r3, r3; r1 = fabs r1
  169  0189db8aceb68000  r5 = rot r6, r7; r6 = dm[i3 += m1]
  16a  00d15000011f8000  r4 = mulhs r5, r4; dm[i3 += m3] = r3
label24:
  16b  00588420e0848000  r6 = fmul r2, r1; r0 = fadd r7, r0; r0 = dm[i2 += m1]
  16c  6000000300000171  do 0x171 count 3
  16d  000000e4af142960  r2 = float r5; dm[i2 += m0] = r2; r4 = pm[i2 += m3]
  16e  6000000100000170  do 0x170 count 1
  16f  0104590686000000  r1 = mulhu r1, r6; r3 = fmin r4, r3
label26:
  170  0d58c40000000000  if gt: r6 = mulfr r3, r1
label25:
  171  00dd590c809f49a0  r7 = mulhs r5, r6; r6 = fmin r4, r0; r3 = dm[i3 += m2]; pm[i3 += m1] = r4
  172  0a00028a2d318000  if le: r5 = or r1, r6; dm[i0 += m3] = r6
  173  01981ecee0000000  r7 = min r7, r0
  174  08000062a0a82000  if ge: fcmp r5, r0; r5 = dm[i0 += m0]; r0 = pm[i0 += m0]
  175  0000000000b42260  r6 = dm[i2 += m0]; r1 = pm[i0 += m3]
  176  0c00000000822260  if gt: r0 = dm[i1 += m0]; r1 = pm[i0 += m3]
  177  014d5c4a24850000  r3 = mulfr r5, r7; r5 = fsub r1, r2; r0 = dm[i2 += m2]
  178  125143e00c002b40  if never: r4 = fmul r5, r0; r5 = pm[i2 += m2]
  179  20440000bca33d5a  ldi x r1 = 0xbca33d5a
  17a  0e4146c2e0a08000  if vs: r0 = fmul r5, r1; r1 = min r7, r0; r4 = dm[i0 += m1]
  17b  0049cc00013860a0  r2 = fmul r7, r3; dm[i0 += m0] = r7; modify pm[i1 += m1]
  17c  f114f0010b7f6e0f  nop (type 7)
  17d  045d8a4a82860000  if ne: r7 = fmul r6, r2; cmp r4, r1; r0 = dm[i3 += m0]
  17e  5000000000000182  if vc: jump 0x182
  17f  0040428821840000  r0 = fmul r1, r0; r4 = or r1, r0; modify dm[i2 += m0]
  180  06c41502240020c0  if lt: r1 = mulhs r0, r5; r1 = fmin r1, r2; r0 = pm[i1 += m2]
  181  000000000122a4a0  dm[i1 += m1] = r4; r2 = pm[i1 += m1]
label27:
  182  0041802281338000  r0 = fmul r6, r0; r1 = fadd r4, r0; dm[i1 += m3] = r6
  183  4a00000000000186  if le: jump 0x186
  184  09ccc000000043a0  if ge: pm[i3 += m1] = r1
  185  12d884ca24004360  if never: r6 = mulhs r2, r1; r5 = fix r1; pm[i2 += m3] = r1
label28:
  186  1000022668000000  if vc: r3 = sub r3, r4
  187  4a0000000000018b  if le: jump 0x18b
  188  0dd01f066f852040  if gt: r3 = abs r3; modify dm[i2 += m2]; r0 = pm[i0 += m2]
  189  01949f0c64004020  r6 = abs r3; pm[i0 += m1] = r0
  18a  000003ce0aad0000  r7 = fdep r0, r5; r5 = dm[i2 += m2]
label29:
  18b  109c44caa1356000  if vc: r7 = mul r1, r1; r5 = fix r5; dm[i2 += m2] = r6; modify pm[i0 += m0]
  18c  81c0000000000000  nop
  18d  008d41266a000000  r3 = mul r5, r0; r3 = fmax r3, r5
  18e  0a5cca4084000000  if le: r7 = fmul r3, r2; cmp r4, r2
  18f  000002a40a946140  r2 = xor r0, r5; r2 = dm[i2 += m0]; modify pm[i2 += m2]
  190  0a00000000004520  if le: pm[i2 += m1] = r2
  191  204c000007448cb1  ldi x r3 = 0x07448cb1
  192  210c0000000003e0  ldi pm i3 = 0x03e0
  193  21c000008b514eb6  ldi none
  194  208c00007f7fffff  ldi y r3 = 0x7f7fffff
  195  4c800000000001b8  if gt: call 0x1b8
  196  009c98ec232e23a0  r7 = mul r2, r6; r6 = float r1; dm[i3 += m0] = r5; r1 = pm[i3 += m1]
  197  01cddc0001076080  dm[i3 += m2] = r0; modify pm[i1 += m0]
  198  6000000300000199  do 0x199 count 3
label30:
  199  201800003d5a5bab  ldi both r6 = 0x3d5a5bab
  19a  0000000000002a00  r5 = pm[i0 += m0]
  19b  000002aa86000000  r5 = xor r4, r3
  19c  20140000b220fe43  ldi both r5 = 0xb220fe43
  19d  2140000000000000  ldi dm brev = 0x0
  19e  20c0000000000000  ldi dm i0 = 0x0000
  19f  20d0000000000001  ldi dm m0 = 0x0001
  1a0  20e0000000000000  ldi dm l0 = 0x0000
  1a1  20f0000000000000  ldi dm b0 = 0x0000
  1a2  0000000001000000  dm[i0 += m0] = r0
  1a3  0000000001080000  dm[i0 += m0] = r1
  1a4  0000000001100000  dm[i0 += m0] = r2
  1a5  0000000001180000  dm[i0 += m0] = r3
  1a6  0000000001200000  dm[i0 += m0] = r4
  1a7  0000000001280000  dm[i0 += m0] = r5
  1a8  0000000001300000  dm[i0 += m0] = r6
  1a9  0000000001380000  dm[i0 += m0] = r7
  1aa  200c000000000001  ldi both r3 = 0x00000001
  1ab  2010000000000002  ldi both r4 = 0x00000002
  1ac  0000000000000000  nop
  1ad  0114cc0000000000  r5 = mulhu r3, r3
  1ae  0294cc0000000000  if eq: r5 = mul r3, r3
  1af  0694d00000000000  if lt: r5 = mul r3, r4
  1b0  0118cc0000000000  r6 = mulhu r3, r3
  1b1  0e99100000000000  if vs: r6 = mul r4, r4
  1b2  0000000000000000  nop
  1b3  0000000000000000  nop
  1b4  0000028aac000000  r5 = or r5, r6
  1b5  0000000000000000  nop
  1b6  0000000001280000  dm[i0 += m0] = r5
  1b7  8040000000000000  halt
sub0:
  1b8  01088c0000002240  r2 = mulhu r2, r3; r1 = pm[i0 += m2]
  1b9  01c94e8a02004120  r5 = or r0, r1; pm[i2 += m1] = r0
  1ba  100000e8412b4b60  if vc: r4 = float r2; dm[i1 += m2] = r5; pm[i2 += m3] = r5
  1bb  40800000000001be  call 0x1be
  1bc  015d5b2282b60000  r7 = mulfr r5, r6; r1 = pass r4; r6 = dm[i3 += m0]
  1bd  4100000000000000  return
sub1:
  1be  0051cc0000002a80  r4 = fmul r7, r3; r5 = pm[i1 += m0]
  1bf  0859d2060c998000  if ge: r6 = fmul r7, r4; r3 = add r0, r6; r3 = dm[i0 += m3]
  1c0  0e0000000180ae80  if vs: modify dm[i0 += m1]; r7 = pm[i1 += m0]
  1c1  4100000000000000  return
  300  bf8000003f7fffff  data
  301  7300000000000001  data
  302  000000003da8f063  data
  303  3f8000023ecc7c98  data
  304  c227a34480000000  data
  305  4f00000033800001  data
  306  fa242796bf9b0ef6  data
  307  41e4b80080000001  data
  308  ff7fffff3ee30c00  data
  309  340000007f800001  data
  30a  0000000133800000  data
  30b  4fff50e60ffb5ad7  data
  30c  1f800000c167dbdd  data
  30d  007fffff4f000000  data
  30e  4b8000004f000000  data
  30f  bcd40b0e3f6e4a96  data
  310  8000000100000001  data
  311  200000000000007f  data
  312  ffff0000000000df  data
  313  0000000101000001  data
  314  0000002100000000  data
  315  3e6a63df00000805  data
  316  34000000c1861000  data
  317  00800000807fffff  data
  318  20000000ffff0000  data
  319  3e37ffa73ef094b9  data
  31a  3cce492d7fc00000  data
  31b  7fc0000033800000  data
  31c  c24c324c7fffffff  data
  31d  000008053f08a56d  data
  31e  3dccec0073000000  data
  31f  1f80000000000805  data
  320  c1de91430bebf1bf  data
  321  3f800000401bbae0  data
  322  3c9570004b800000  data
  323  be04d000bc0bbc00  data
  324  7fffffff000000df  data
  325  51364dc0bf20413d  data
  326  5836af1c80800000  data
  327  0000008040000002  data
  328  bea5d7b9000000e0  data
  329  b129b6bc3c7df96d  data
  32a  3fc00000bcc88400  data
  32b  3400000033800000  data
  32c  4357900000000020  data
  32d  aaaaaaaa00ddcd1f  data
  32e  bc996c41b3800000  data
  32f  0000080501000001  data
  330  bf8000000000ffff  data
  331  55555555c125e474  data
  332  8416da7800000000  data
  333  7f80000100800000  data
  334  7f800001c0cd8cf3  data
  335  bf039f8000000020  data
  336  3e7bbefcb3800000  data
  337  3f8000013d9e4052  data
  338  a57d3556ffff0000  data
  339  bf7ecde0b3800000  data
  33a  40e7d40034000000  data
  33b  7f7fffff315984e6  data
  33c  73000000000000e0  data
  33d  1e63742733800000  data
  33e  80000001cf000000  data
  33f  3df59b3eb3800000  data
  340  3d9178003c2456d0  data
  341  3400000040025000  data
  342  aaaaaaaa3f800000  data
  343  b3800000c054d5d9  data
  344  b380000080fa8c21  data
  345  c1a31e5e73000000  data
  346  3f8000004b6d2adf  data
  347  42d2dc003f800000  data
  348  ff800000407a90e8  data
  349  7f8000017f7fffff  data
  34a  007fffff7fc00000  data
  34b  f669f39a3f800001  data
  34c  7f80000055555555  data
  34d  b3800000c30a6800  data
  34e  c13ef427000000e0  data
  34f  4213ae3a3cc09000  data
  350  ffff0000d723cc44  data
  351  beec5af400001f03  data
  352  5d3978b7be109000  data
  353  bcd51000c1416321  data
  354  00000805422b0800  data
  355  4f000000ffffffff  data
  356  7f800001404c8ed8  data
  357  73000000bf800000  data
  358  b3800000bc815a67  data
  359  c33deefd7f800000  data
  35a  42d40cabbeaa9000  data
  35b  2000000000000020  data
  35c  431723028c0846e5  data
  35d  544dab184b800000  data
  35e  3fc00000ffffffff  data
  35f  0000007f007fffff  data
  360  340000003f800000  data
  361  c0d174af3e277845  data
  362  7f80000100000020  data
  363  00001f03e6c43713  data
  364  42c41d8855555555  data
  365  b3800000c0ef988b  data
  366  adc8d5b91f800000  data
  367  ffff0000b3800000  data
  368  0000000001000001  data
  369  34000000aaaaaaaa  data
  36a  007fffffff7fffff  data
  36b  40000002bd56d4ca  data
  36c  bce298004b7fffff  data
  36d  bf8f0b3b3ed44800  data
  36e  3f41e83c7f800000  data
  36f  b380000020000000  data
  370  3c92cc3733800000  data
  371  000000800000007f  data
  372  c1c6e3193d24bd6c  data
  373  b380000000000000  data
  374  ffffffff42e6ab8b  data
  375  000000013fffffff  data
  376  bc7f1000cb537b42  data
  377  c191d936ff800000  data
  378  3d10f26e3f800001  data
  379  bdd68400aaaaaaaa  data
  37a  340000007fffffff  data
  37b  c10830004285f76a  data
  37c  04e4d8cbb3c1314f  data
  37d  be70800f00800000  data
  37e  c230e4003f252400  data
  37f  338000012fb256fd  data
  380  43356f413fbba6cf  data
  381  0000ffffbcae4afb  data
  382  c2d969c5cf000000  data
  383  4b7fffff3eb7ce26  data
  384  bfd2974cbda5c3b7  data
  385  3f800001d06c2fdb  data
  386  7300000042eec975  data
  387  40000000ff800000  data
  388  40000000807fffff  data
  389  7dd310b73d89b400  data
  38a  bf80000080800000  data
  38b  3f7fffffbf7278a7  data
  38c  7f80000100000805  data
  38d  55555555c12f8716  data
  38e  4b8000004b800000  data
  38f  00001f033fc00000  data
  390  c2174b17aaaaaaaa  data
  391  b380000000000020  data
  392  c1f170007fffffff  data
  393  0100000143176c00  data
  394  338000003c78168a  data
  395  ac5cf254c026e5c9  data
  396  ffffffff1531807d  data
  397  c07d540040fd4800  data
  398  800000007f7fffff  data
  399  0000002000000001  data
  39a  4b8000003ce28746  data
  39b  3380000111bf4e26  data
  39c  c22f91a73f8dc400  data
  39d  c25afa5700000000  data
  39e  3fc0000033800000  data
  39f  c1b6ac1473000000  data
  3a0  4b800000c20f2803  data
  3a1  40b06beac2382c00  data
  3a2  42f6f00043622c22  data
  3a3  b38000004b7fffff  data
  3a4  800000007fc00000  data
  3a5  3eb04f6ff366e541  data
  3a6  33800001807fffff  data
  3a7  ffffffff00000000  data
  3a8  7f80000073000000  data
  3a9  aaaaaaaaff7fffff  data
  3aa  bc13580033800000  data
  3ab  b3800000affc7c23  data
  3ac  c057ac481521705c  data
  3ad  e03f3f864359f418  data
  3ae  c27341de75290e05  data
  3af  0000008027e77b38  data
  3b0  730000004b800000  data
  3b1  0000000000800000  data
  3b2  c0ed467a00000805  data
  3b3  a424dd84a81558e8  data
  3b4  80000001f274c697  data
  3b5  dfa28757ff7fffff  data
  3b6  41c2a4003d0450c4  data
  3b7  b3800000bcd12800  data
  3b8  7f8000013fc00000  data
  3b9  c113ae1bbf2db000  data
  3ba  80800000413f3443  data
  3bb  33800000ff800000  data
  3bc  555555554b7fffff  data
  3bd  3639672500000001  data
  3be  3c42bb497f800000  data
  3bf  000000e000000021  data
  3c0  340000003fc00000  data
  3c1  bc4962b3ffc00001  data
  3c2  971f3bf6d4dd3ef1  data
  3c3  3400000033800000  data
  3c4  4b7ffffe3ffab000  data
  3c5  4b7fffff1f800000  data
  3c6  20000000b058d6bd  data
  3c7  4f00000001000001  data
  3c8  dcac7aa54f000000  data
  3c9  7f7fffff34000000  data
  3ca  4f00000001000001  data
  3cb  5e80401900000021  data
  3cc  c1e8ab457fc00000  data
  3cd  8000000080000001  data
  3ce  4b7ffffeaaaaaaaa  data
  3cf  406c548c80000001  data
  3d0  7fffffff4f000000  data
  3d1  00000805a6a582f5  data
  3d2  419683e7bd8d6800  data
  3d3  7f800001c0260800  data
  3d4  3d7bea7900000021  data
  3d5  3380000000000000  data
  3d6  be8bb000c037915b  data
  3d7  7fc000000000001f  data
  3d8  000000214b7fffff  data
  3d9  c205cc007f7fffff  data
  3da  3380000100800000  data
  3db  1f80000034000000  data
  3dc  3fc0000080800000  data
  3dd  aaaaaaaa80000000  data
  3de  c0ddf990cf000000  data
  3df  ffff0000bf800000  data
  3e0  730000003fc00000  data
  3e1  3e5330007fc00000  data
  3e2  010000013fcf8ec1  data
  3e3  b3800000c11fea2a  data
  3e4  ffc000011a1a0284  data
  3e5  3f80000133800001  data
  3e6  55555555e0536f33  data
  3e7  fcac438640000000  data
  3e8  c224480033800000  data
  3e9  7f800001cf000000  data
  3ea  3fc00000d76c92b2  data
  3eb  34000000c1df7ed9  data
  3ec  bcd3d00000000001  data
  3ed  0b89ac2209015eae  data
  3ee  0000002101000001  data
  3ef  00000000b3800000  data
  3f0  af10d0903f800000  data
  3f1  4b7fffff3f9388bb  data
  3f2  3f7fffff3e4275b1  data
  3f3  31f88f0eff7fffff  data
  3f4  0000000189ba972e  data
  3f5  2000000042ca3800  data
  3f6  8e3a884276f150e1  data
  3f7  c355dd446ee194f8  data
  3f8  4f000000ffc00001  data
  3f9  3da8588e01000001  data
  3fa  40b86800ffffffff  data
  3fb  4b7fffff3ed0e1fc  data
  3fc  bd8b15bb6c691a84  data
  3fd  00000001bc261a18  data
  3fe  427e15a4ffc00001  data
  3ff  be60ba79407e50bc  data
