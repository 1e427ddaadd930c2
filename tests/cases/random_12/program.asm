// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c0000000000045  ldi dm i0 = 0x0045
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c4000000000087  ldi dm i1 = 0x0087
  045  20e400000000000f  ldi dm l1 = 0x000f
  046  20f4000000000080  ldi dm b1 = 0x0080
  047  20c8000000000bc2  ldi dm i2 = 0x0bc2
  048  20e8000000000004  ldi dm l2 = 0x0004
  049  20f80000000000c0  ldi dm b2 = 0x00c0
  04a  20cc0000000000e5  ldi dm i3 = 0x00e5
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
  06a  208c0000b3800000  ldi y r3 = 0xb3800000
  06b  20500000ffc00001  ldi x r4 = 0xffc00001
  06c  2090000000000020  ldi y r4 = 0x00000020
  06d  205400003d02024a  ldi x r5 = 0x3d02024a
  06e  209400003f800000  ldi y r5 = 0x3f800000
  06f  205800004f000000  ldi x r6 = 0x4f000000
  070  209800003fc00000  ldi y r6 = 0x3fc00000
  071  205c000001000001  ldi x r7 = 0x01000001
  072  209c000040000000  ldi y r7 = 0x40000000
  073  0000000000000000  nop
  074  0000000000000000  nop
  075  0000024000000000  cmp r0, r0
  076  00d90ba60c9924c0  r6 = mulhs r4, r2; r3 = fext r0, r6; r3 = dm[i0 += m2]; r2 = pm[i1 += m2]
  077  0000028ac28e0000  r5 = or r6, r1; r1 = dm[i3 += m0]
  078  000003e4e8a60000  r4 = dm[i3 += m0]
  079  520000000000007e  if never: jump 0x07e
  07a  0150dd28a91a4080  r4 = mulfr r3, r7; r4 = fmax r5, r4; dm[i1 += m0] = r3; pm[i1 += m0] = r0
  07b  04c982c60ebd0000  if ne: r2 = mulhs r6, r0; r3 = min r0, r7; r7 = dm[i2 += m2]
  07c  0000000000000000  nop
  07d  004104a6cb282720  r0 = fmul r4, r1; r3 = fneg r6; dm[i0 += m0] = r5; r3 = pm[i2 += m1]
label1:
  07e  1248874684002540  if never: r2 = fmul r2, r1; r3 = lsh r4, r2; r2 = pm[i2 += m2]
  07f  01c00c000112a320  dm[i1 += m1] = r2; r1 = pm[i2 += m1]
  080  08000082820049a0  if ge: r1 = fabs r4; pm[i3 += m1] = r4
  081  6000000200000084  do 0x084 count 2
  082  00000100c4000000  r0 = fmin r6, r2
  083  01dd800000a1abe0  r4 = dm[i0 += m3]; r5 = pm[i3 += m3]
label2:
  084  0e4d128c87046140  if vs: r3 = fmul r4, r4; r6 = or r4, r3; dm[i2 += m0] = r0; modify pm[i2 += m2]
  085  00000100ee992fa0  r0 = fmin r7, r7; r3 = dm[i0 += m2]; r7 = pm[i3 += m1]
  086  8100000000000000  nop
  087  00000064292a2d60  fcmp r1, r4; dm[i1 += m0] = r5; r6 = pm[i2 += m3]
  088  8000000000000000  nop
  089  8000000000000000  nop
  08a  8000000000000000  nop
  08b  040003c4040020c0  if ne: r2 = fdep r0, r2; r0 = pm[i1 += m2]
  08c  018c9364e0aacd00  r2 = ash r7, r0; r5 = dm[i1 += m1]; pm[i2 += m0] = r6
  08d  009d0c0000000000  r7 = mul r4, r3
  08e  0000000000000000  nop
  08f  0051c50e46a00000  r4 = fmul r7, r1; r7 = fmin r2, r3; r4 = dm[i0 += m0]
  090  e7c812d20a3990c9  nop (type 7)
  091  2110000000000000  ldi pm m0 = 0x0000
  092  1200024e888f28c0  if never: cmp r4, r4; r1 = dm[i3 += m2]; r4 = pm[i1 += m2]
  093  000000eeeb0fcf60  r7 = float r7; dm[i3 += m3] = r1; pm[i2 += m3] = r7
  094  00d08a0e069b6040  r4 = mulhs r2, r2; r7 = add r0, r3; r3 = dm[i1 += m2]; modify pm[i0 += m2]
  095  0148c10ece000000  r2 = mulfr r3, r0; r7 = fmin r6, r7
  096  02000000011f8000  if eq: dm[i3 += m3] = r3
  097  209c0000b3800000  ldi y r7 = 0xb3800000
  098  4c800000000001b9  if gt: call 0x1b9
  099  20840000aaaaaaaa  ldi y r1 = 0xaaaaaaaa
  09a  0000002624002ae0  r3 = fadd r1, r2; r5 = pm[i1 += m3]
  09b  0800036acf2560c0  if ge: r5 = ash r6, r7; dm[i2 += m2] = r4; modify pm[i1 += m2]
  09c  0150580000000000  r4 = mulfr r1, r6
  09d  0000038280002240  r1 = rot r4, r0; r1 = pm[i0 += m2]
  09e  1000008023238000  if vc: r0 = fabs r1; dm[i1 += m3] = r4
  09f  2058000080800000  ldi x r6 = 0x80800000
  0a0  0055d66408b2c120  r5 = fmul r7, r5; r2 = and r0, r4; r6 = dm[i1 += m1]; pm[i2 += m1] = r0
  0a1  208800007fc00000  ldi y r2 = 0x7fc00000
  0a2  01c00400010f0000  dm[i3 += m2] = r1
  0a3  00d9d80000006040  r6 = mulhs r7, r6; modify pm[i0 += m2]
  0a4  00c9d5286e004420  r2 = mulhs r7, r5; r4 = fmax r3, r7; pm[i0 += m1] = r2
  0a5  0191d0acc5030000  r6 = fneg r6; dm[i1 += m2] = r0
  0a6  10c5540000000000  if vc: r1 = mulhs r5, r5
  0a7  2094000000000001  ldi y r5 = 0x00000001
  0a8  00511400011ca940  r4 = fmul r4, r5; dm[i2 += m1] = r3; r4 = pm[i2 += m2]
  0a9  60000002000000ab  do 0x0ab count 2
  0aa  00895b6208bfc840  r2 = mul r5, r6; r1 = ash r0, r4; r7 = dm[i3 += m3]; pm[i0 += m2] = r4
label3:
  0ab  000000ca8c000000  r5 = fix r4
  0ac  015918c8a935a660  r6 = mulfr r4, r6; r4 = fix r5; dm[i2 += m3] = r6; r3 = pm[i0 += m3]
  0ad  0195000000000000  nop
  0ae  20980000a7e2c6cc  ldi y r6 = 0xa7e2c6cc
  0af  4c000000000000b4  if gt: jump 0x0b4
  0b0  000002ea06a424c0  r5 = max r0, r3; r4 = dm[i2 += m0]; r2 = pm[i1 += m2]
  0b1  000003e204000000  nop
  0b2  00000326ef182dc0  r3 = pass r7; dm[i0 += m0] = r3; r6 = pm[i3 += m2]
  0b3  0000000001072f40  dm[i3 += m2] = r0; r7 = pm[i2 += m2]
label4:
  0b4  000000caea002c40  r5 = fix r7; r6 = pm[i0 += m2]
  0b5  0040000000000000  r0 = fmul r0, r0
  0b6  0000002042000000  r0 = fadd r2, r1
  0b7  01cdc04a46b6ab00  r5 = fsub r2, r3; r6 = dm[i3 += m1]; r5 = pm[i2 += m0]
  0b8  40800000000001b9  call 0x1b9
  0b9  0e8412aa63200000  if vs: r1 = mul r0, r4; r5 = xor r3, r1; dm[i0 += m0] = r4
  0ba  0fc8480000b48000  if vs: r6 = dm[i2 += m1]
  0bb  2098000055555555  ldi y r6 = 0x55555555
  0bc  50000000000000c0  if vc: jump 0x0c0
  0bd  0080988ea4002e00  r0 = mul r2, r6; r7 = fabs r5; r7 = pm[i0 += m0]
  0be  0000000000000000  nop
  0bf  0000032aaa972580  r5 = pass r5; r2 = dm[i3 += m2]; r2 = pm[i3 += m0]
label5:
  0c0  60000001000000c5  do 0x0c5 count 1
  0c1  000003806eb3cac0  r0 = rot r3, r7; r6 = dm[i1 += m3]; pm[i1 += m2] = r5
  0c2  60000001000000c4  do 0x0c4 count 1
  0c3  0000022024000000  r0 = sub r1, r2
label7:
  0c4  08c5d4e8a1140000  if ge: r1 = mulhs r7, r5; r4 = float r5; dm[i2 += m0] = r2
label6:
  0c5  0188140001876040  modify dm[i3 += m2]; modify pm[i0 += m2]
  0c6  00000124280046c0  r2 = fmax r1, r4; pm[i1 += m2] = r3
  0c7  60000003000000cc  do 0x0cc count 3
  0c8  2018000073000000  ldi both r6 = 0x73000000
  0c9  03480c0000000000  if eq: r2 = mulfr r0, r3
  0ca  120000e6c2000000  if never: r3 = float r6
  0cb  0a0000266e0025e0  if le: r3 = fadd r3, r7; r2 = pm[i3 += m3]
label8:
  0cc  0a8543a20720e100  if le: r1 = mul r5, r0; r1 = fext r0, r3; dm[i0 += m1] = r4; modify pm[i2 += m0]
  0cd  0e4586ce6a000000  if vs: r1 = fmul r6, r1; r7 = min r3, r5
  0ce  204c0000b3800000  ldi x r3 = 0xb3800000
  0cf  60000002000000d0  do 0x0d0 count 2
label9:
  0d0  0104840001390000  r1 = mulhu r2, r1; dm[i0 += m2] = r7
  0d1  0101972e4d05c340  r0 = mulhu r6, r5; r7 = pass r2; dm[i2 += m3] = r0; pm[i2 += m2] = r1
  0d2  0118000000000000  r6 = mulhu r0, r0
  0d3  0a48134a80a38000  if le: r2 = fmul r0, r4; r5 = lsh r4, r0; r4 = dm[i1 += m3]
  0d4  00000306a714cb20  r3 = abs r5; dm[i2 += m1] = r2; pm[i2 += m1] = r5
  0d5  0e0000acc6004e60  if vs: r6 = fneg r6; pm[i0 += m3] = r7
  0d6  0800022ee8000000  if ge: r7 = sub r7, r4
  0d7  014c1b0c8a000000  r3 = mulfr r0, r6; r6 = abs r4
  0d8  46000000000000da  if lt: jump 0x0da
  0d9  01c1802c040021c0  r6 = fadd r0, r2; r0 = pm[i3 += m2]
label10:
  0da  60000003000000dc  do 0x0dc count 3
  0db  0000004eaea70000  r7 = fsub r5, r7; r4 = dm[i3 += m2]
label11:
  0dc  20540000d57158e9  ldi x r5 = 0xd57158e9
  0dd  0000026064a44140  r0 = and r3, r2; r4 = dm[i2 += m0]; pm[i2 += m2] = r0
  0de  000003626c000000  r1 = ash r3, r6
  0df  46000000000000e4  if lt: jump 0x0e4
  0e0  00490000012b8000  r2 = fmul r4, r0; dm[i1 += m3] = r5
  0e1  0119840000002920  r6 = mulhu r6, r1; r4 = pm[i2 += m1]
  0e2  00000000011d0000  dm[i2 += m2] = r3
  0e3  005d47aead858000  r7 = fmul r5, r1; r7 = fext r5, r6; modify dm[i2 += m3]
label12:
  0e4  f003a06dafd2bac3  nop (type 7)
  0e5  0684526807080000  if lt: r1 = mul r1, r4; r4 = and r0, r3; dm[i0 += m0] = r1
  0e6  060003804784a260  if lt: r0 = rot r2, r3; modify dm[i2 += m1]; r1 = pm[i0 += m3]
  0e7  02944be24c000000  if eq: r5 = mul r1, r2
  0e8  008c002ccb832700  r3 = mul r0, r0; r6 = fadd r6, r5; modify dm[i1 += m2]; r3 = pm[i2 += m0]
  0e9  12450424aa858000  if never: r1 = fmul r4, r1; r2 = fadd r5, r5; r0 = dm[i2 += m3]
  0ea  60000001000000ec  do 0x0ec count 1
  0eb  01c49e4ea0a4ce40  cmp r5, r0; r4 = dm[i2 += m1]; pm[i0 += m2] = r7
label13:
  0ec  0000000000000000  nop
  0ed  20900000e3d13109  ldi y r4 = 0xe3d13109
  0ee  008812c2c688a500  r2 = mul r0, r4; r1 = min r6, r3; r1 = dm[i0 += m1]; r2 = pm[i2 += m0]
  0ef  01c8c92ae09b8000  r5 = fmax r7, r0; r3 = dm[i1 += m3]
  0f0  2118000000000003  ldi pm m2 = 0x0003
  0f1  8000000000000000  nop
  0f2  01c45f4c80002ca0  r6 = lsh r4, r0; r6 = pm[i1 += m1]
  0f3  005dcb2288004820  r7 = fmul r7, r2; r1 = pass r4; pm[i0 += m1] = r4
  0f4  0000000000002480  r2 = pm[i1 += m0]
  0f5  011942e26f098000  r6 = mulhu r5, r0; r1 = max r3, r7; dm[i0 += m3] = r1
  0f6  000000620e000000  fcmp r0, r7
  0f7  a687f1bb7eee06a3  nop (type 5)
  0f8  000003a46922a760  r2 = fext r3, r4; dm[i1 += m1] = r4; r3 = pm[i2 += m3]
  0f9  205c0000bda11cc3  ldi x r7 = 0xbda11cc3
  0fa  20080000007fffff  ldi both r2 = 0x007fffff
  0fb  60000000000000fd  do 0x0fd count 0
  0fc  00dd040000004a40  r7 = mulhs r4, r1; pm[i0 += m2] = r5
label14:
  0fd  0e00000001190000  if vs: dm[i0 += m2] = r3
  0fe  13549708491a8000  if never: r5 = mulfr r2, r5; r4 = abs r2; dm[i1 += m1] = r3
  0ff  200400004124d6c1  ldi both r1 = 0x4124d6c1
  100  00000328e30a8000  r4 = pass r7; dm[i1 += m1] = r1
  101  4800000000000104  if ge: jump 0x104
  102  0000038629810000  r3 = rot r1, r4; modify dm[i0 += m2]
  103  0400000000a7c740  if ne: r4 = dm[i3 += m3]; pm[i2 += m2] = r3
label15:
  104  000000a6a68a0000  r3 = fneg r5; r1 = dm[i1 += m0]
  105  600000010000010a  do 0x10a count 1
  106  2080000040000000  ldi y r0 = 0x40000000
  107  6000000300000109  do 0x109 count 3
  108  2080000042a47f3c  ldi y r0 = 0x42a47f3c
label17:
  109  0000000000000000  nop
label16:
  10a  0e000000008ba580  if vs: r1 = dm[i1 += m3]; r2 = pm[i3 += m0]
  10b  44800000000001bf  if ne: call 0x1bf
  10c  0050cc0000000000  r4 = fmul r3, r3
  10d  0000002840000000  r4 = fadd r2, r0
  10e  0481400000000000  if ne: r0 = mul r5, r0
  10f  2044000034000000  ldi x r1 = 0x34000000
  110  81c0000000000000  nop
  111  20dc000000000000  ldi dm m3 = 0x0000
  112  000003e8a6002360  r1 = pm[i2 += m3]
  113  2004000001000001  ldi both r1 = 0x01000001
  114  8000000000000000  nop
  115  211c00000000fffd  ldi pm m3 = 0xfffd
  116  0e0003e62a0061e0  if vs: modify pm[i3 += m3]
  117  0000000000958000  r2 = dm[i2 += m3]
  118  0089dc0000000000  r2 = mul r7, r7
  119  600000000000011b  do 0x11b count 0
  11a  2058000040000000  ldi x r6 = 0x40000000
label18:
  11b  20040000a8fa92b5  ldi both r1 = 0xa8fa92b5
  11c  0e58ca2ee88aa1c0  if vs: r6 = fmul r3, r2; r7 = sub r7, r4; r1 = dm[i1 += m1]; r0 = pm[i3 += m2]
  11d  0a94d06c2f2f8000  if le: r5 = mul r3, r4; fcmp r1, r7; dm[i3 += m3] = r5
  11e  0e000000008fa8e0  if vs: r1 = dm[i3 += m3]; r4 = pm[i1 += m3]
  11f  005dd746ea004920  r7 = fmul r7, r5; r3 = lsh r7, r5; pm[i2 += m1] = r4
  120  20100000bea4e9b5  ldi both r4 = 0xbea4e9b5
  121  00499d460b238000  r2 = fmul r6, r7; dm[i1 += m3] = r4
  122  008cd2aa04bea240  r3 = mul r3, r4; r5 = xor r0, r2; r7 = dm[i3 += m1]; r1 = pm[i0 += m2]
  123  00545d2a03228000  r5 = fmul r1, r7; r5 = fmax r0, r1; dm[i1 += m1] = r4
  124  6000000400000129  do 0x129 count 4
  125  2094000080800000  ldi y r5 = 0x80800000
  126  00514c0000006000  r4 = fmul r5, r3; modify pm[i0 += m0]
  127  100002aa6c0022e0  if vc: r5 = xor r3, r6; r1 = pm[i1 += m3]
  128  00000086e6a38000  r3 = fabs r7; r4 = dm[i1 += m3]
label19:
  129  20400000c24f7754  ldi x r0 = 0xc24f7754
  12a  20c8000000004a4c  ldi dm i2 = 0x4a4c
  12b  520000000000012e  if never: jump 0x12e
  12c  0000002c460061a0  r6 = fadd r2, r3; modify pm[i3 += m1]
  12d  0000000000000000  nop
label20:
  12e  20180000c7e0b5d2  ldi both r6 = 0xc7e0b5d2
  12f  0000004c0e004740  r6 = fsub r0, r7; pm[i2 += m2] = r3
  130  11851f2e2d086180  if vc: r7 = pass r1; dm[i0 += m0] = r1; modify pm[i3 += m0]
  131  0c0000000102ae60  if gt: dm[i1 += m1] = r0; r7 = pm[i0 += m3]
  132  6000000200000134  do 0x134 count 2
  133  201c0000c01c97d3  ldi both r7 = 0xc01c97d3
label21:
  134  0000002ea6b1e020  r7 = fadd r5, r3; r6 = dm[i0 += m3]; modify pm[i0 += m1]
  135  200c00004b800000  ldi both r3 = 0x4b800000
  136  6000000100000139  do 0x139 count 1
  137  0154df6c22000000  r5 = mulfr r3, r7; r6 = ash r1, r1
  138  0e51102ce4002940  if vs: r4 = fmul r4, r4; r6 = fadd r7, r2; r4 = pm[i2 += m2]
label22:
  139  12000368c80040a0  if never: r4 = ash r6, r4; pm[i1 += m1] = r0
  13a  f8dca97996b972bb  nop (type 7)
  13b  0855480000af8000  if ge: r5 = fmul r5, r2; r5 = dm[i3 += m3]
  13c  1248878a02a18000  if never: r2 = fmul r2, r1; r5 = rot r0, r1; r4 = dm[i0 += m3]
  13d  0f0d5a026a000000  if vs: r3 = mulhu r5, r6; r1 = add r3, r5
  13e  20dc00000000ffff  ldi dm m3 = 0xffff
  13f  8000000000000000  nop
  140  211400000000ffff  ldi pm m1 = 0xffff
  141  0000028460ab8000  r2 = or r3, r0; r5 = dm[i1 += m3]
  142  000002aa82000000  r5 = xor r4, r1
  143  00000062293f0000  fcmp r1, r4; dm[i3 += m2] = r7
  144  01c0dc8ee2b08000  r7 = fabs r7; r6 = dm[i0 += m1]
  145  019d18000103ac20  dm[i1 += m3] = r0; r6 = pm[i0 += m1]
  146  0000000000000000  nop
  147  120000000094a620  if never: r2 = dm[i2 += m1]; r3 = pm[i0 += m1]
  148  0000000000a2a820  r4 = dm[i1 += m1]; r4 = pm[i0 += m1]
  149  01c1c6a6ee000000  r3 = xor r7, r7
  14a  08511d2ac2004ea0  if ge: r4 = fmul r4, r7; r5 = fmax r6, r1; pm[i1 += m1] = r7
  14b  600000010000014e  do 0x14e count 1
  14c  20440000b3800000  ldi x r1 = 0xb3800000
  14d  205400007fc00000  ldi x r5 = 0x7fc00000
label23:
  14e  0180042ceb0dc5a0  r6 = fadd r7, r5; dm[i2 += m3] = r1; pm[i3 += m1] = r2
  14f  20dc00000000fffd  ldi dm m3 = 0xfffd
  150  0000000000ad2a00  r5 = dm[i2 += m2]; r5 = pm[i0 += m0]
  151  00c05c0001228000  r0 = mulhs r1, r7; dm[i1 += m1] = r4
  152  01451f2c4c002640  r1 = mulfr r4, r7; r6 = pass r2; r3 = pm[i0 += m2]
  153  0c00000000000000  nop
  154  20140000b3800000  ldi both r5 = 0xb3800000
  155  0000036a42000000  r5 = ash r2, r1
  156  01d8100001868000  modify dm[i3 += m1]
  157  8000000000000000  nop
  158  000002e4e69b0000  r2 = max r7, r3; r3 = dm[i1 += m2]
  159  00000000009f27a0  r3 = dm[i3 += m2]; r3 = pm[i3 += m1]
  15a  020003ee85200000  if eq: dm[i0 += m0] = r4
  15b  01049c00000060c0  r1 = mulhu r2, r7; modify pm[i1 += m2]
  15c  01c9c80001302f80  dm[i0 += m0] = r6; r7 = pm[i3 += m0]
  15d  42800000000001bf  if eq: call 0x1bf
  15e  0040980000002cc0  r0 = fmul r2, r6; r6 = pm[i1 += m2]
  15f  00000000009a0000  r3 = dm[i1 += m0]
  160  0055c80001148000  r5 = fmul r7, r2; dm[i2 += m1] = r2
  161  0a00026a400027c0  if le: r5 = and r2, r0; r3 = pm[i3 += m2]
  162  00000000008da300  r1 = dm[i2 += m3]; r1 = pm[i2 += m0]
  163  018c1800011f2f40  dm[i3 += m2] = r3; r7 = pm[i2 += m2]
  164  01c0810228000000  r1 = fmin r1, r4
  165  8180000000000000  nop
  166  000000a0c8b50000  r0 = fneg r6; r6 = dm[i2 += m2]
  167  b9bf5fba9edc75f4  nop (type 5)
  168  4e0000000000016c  if vs: jump 0x16c
  169  0898cc8226000000  if ge: r6 = mul r3, r3; r1 = fabs r1
  16a  0189db8aceb68000  r5 = rot r6, r7; r6 = dm[i3 += m1]
  16b  00d15000011f8000  r4 = mulhs r5, r4; dm[i3 += m3] = r3
label24:
  16c  00588420e0848000  r6 = fmul r2, r1; r0 = fadd r7, r0; r0 = dm[i2 += m1]
  16d  6000000300000172  do 0x172 count 3
  16e  000000e4af142960  r2 = float r5; dm[i2 += m0] = r2; r4 = pm[i2 += m3]
  16f  6000000100000171  do 0x171 count 1
  170  0104590686000000  r1 = mulhu r1, r6; r3 = fmin r4, r3
label26:
  171  0d58c40000000000  if gt: r6 = mulfr r3, r1
label25:
  172  00dd590c809f49a0  r7 = mulhs r5, r6; r6 = fmin r4, r0; r3 = dm[i3 += m2]; pm[i3 += m1] = r4
  173  0a00028a2d318000  if le: r5 = or r1, r6; dm[i0 += m3] = r6
  174  01981ecee0000000  r7 = min r7, r0
  175  08000062a0a82000  if ge: fcmp r5, r0; r5 = dm[i0 += m0]; r0 = pm[i0 += m0]
  176  0000000000b42260  r6 = dm[i2 += m0]; r1 = pm[i0 += m3]
  177  0c00000000822260  if gt: r0 = dm[i1 += m0]; r1 = pm[i0 += m3]
  178  014d5c4a24850000  r3 = mulfr r5, r7; r5 = fsub r1, r2; r0 = dm[i2 += m2]
  179  125143e00c002b40  if never: r4 = fmul r5, r0; r5 = pm[i2 += m2]
  17a  20440000bca33d5a  ldi x r1 = 0xbca33d5a
  17b  0e4146c2e0a08000  if vs: r0 = fmul r5, r1; r1 = min r7, r0; r4 = dm[i0 += m1]
  17c  0049cc00013860a0  r2 = fmul r7, r3; dm[i0 += m0] = r7; modify pm[i1 += m1]
  17d  f114f0010b7f6e0f  nop (type 7)
  17e  045d8a4a82860000  if ne: r7 = fmul r6, r2; cmp r4, r1; r0 = dm[i3 += m0]
  17f  5000000000000183  if vc: jump 0x183
  180  0040428821840000  r0 = fmul r1, r0; r4 = or r1, r0; modify dm[i2 += m0]
  181  06c41502240020c0  if lt: r1 = mulhs r0, r5; r1 = fmin r1, r2; r0 = pm[i1 += m2]
  182  000000000122a4a0  dm[i1 += m1] = r4; r2 = pm[i1 += m1]
label27:
  183  0041802281338000  r0 = fmul r6, r0; r1 = fadd r4, r0; dm[i1 += m3] = r6
  184  4a00000000000187  if le: jump 0x187
  185  09ccc000000043a0  if ge: pm[i3 += m1] = r1
  186  12d884ca24004360  if never: r6 = mulhs r2, r1; r5 = fix r1; pm[i2 += m3] = r1
label28:
  187  1000022668000000  if vc: r3 = sub r3, r4
  188  4a0000000000018c  if le: jump 0x18c
  189  0dd01f066f852040  if gt: r3 = abs r3; modify dm[i2 += m2]; r0 = pm[i0 += m2]
  18a  01949f0c64004020  r6 = abs r3; pm[i0 += m1] = r0
  18b  000003ce0aad0000  r7 = fdep r0, r5; r5 = dm[i2 += m2]
label29:
  18c  109c44caa1356000  if vc: r7 = mul r1, r1; r5 = fix r5; dm[i2 += m2] = r6; modify pm[i0 += m0]
  18d  81c0000000000000  nop
  18e  008d41266a000000  r3 = mul r5, r0; r3 = fmax r3, r5
  18f  0a5cca4084000000  if le: r7 = fmul r3, r2; cmp r4, r2
  190  000002a40a946140  r2 = xor r0, r5; r2 = dm[i2 += m0]; modify pm[i2 += m2]
  191  0a00000000004520  if le: pm[i2 += m1] = r2
  192  204c000007448cb1  ldi x r3 = 0x07448cb1
  193  210c0000000003e0  ldi pm i3 = 0x03e0
  194  21c000008b514eb6  ldi none
  195  208c00007f7fffff  ldi y r3 = 0x7f7fffff
  196  4c800000000001b9  if gt: call 0x1b9
  197  009c98ec232e23a0  r7 = mul r2, r6; r6 = float r1; dm[i3 += m0] = r5; r1 = pm[i3 += m1]
  198  01cddc0001076080  dm[i3 += m2] = r0; modify pm[i1 += m0]
  199  600000030000019a  do 0x19a count 3
label30:
  19a  201800003d5a5bab  ldi both r6 = 0x3d5a5bab
  19b  0000000000002a00  r5 = pm[i0 += m0]
  19c  000002aa86000000  r5 = xor r4, r3
  19d  20140000b220fe43  ldi both r5 = 0xb220fe43
  19e  2140000000000000  ldi dm brev = 0x0
  19f  20c0000000000700  ldi dm i0 = 0x0700
  1a0  20d0000000000001  ldi dm m0 = 0x0001
  1a1  20e0000000000000  ldi dm l0 = 0x0000
  1a2  20f0000000000000  ldi dm b0 = 0x0000
  1a3  0000000001000000  dm[i0 += m0] = r0
  1a4  0000000001080000  dm[i0 += m0] = r1
  1a5  0000000001100000  dm[i0 += m0] = r2
  1a6  0000000001180000  dm[i0 += m0] = r3
  1a7  0000000001200000  dm[i0 += m0] = r4
  1a8  0000000001280000  dm[i0 += m0] = r5
  1a9  0000000001300000  dm[i0 += m0] = r6
  1aa  0000000001380000  dm[i0 += m0] = r7
  1ab  200c000000000001  ldi both r3 = 0x00000001
  1ac  2010000000000002  ldi both r4 = 0x00000002
  1ad  0000000000000000  nop
  1ae  0114cc0000000000  r5 = mulhu r3, r3
  1af  0294cc0000000000  if eq: r5 = mul r3, r3
  1b0  0694d00000000000  if lt: r5 = mul r3, r4
  1b1  0118cc0000000000  r6 = mulhu r3, r3
  1b2  0e99100000000000  if vs: r6 = mul r4, r4
  1b3  0000000000000000  nop
  1b4  0000000000000000  nop
  1b5  0000028aac000000  r5 = or r5, r6
  1b6  0000000000000000  nop
  1b7  0000000001280000  dm[i0 += m0] = r5
  1b8  8040000000000000  halt
sub0:
  1b9  01088c0000002240  r2 = mulhu r2, r3; r1 = pm[i0 += m2]
  1ba  01c94e8a02004120  r5 = or r0, r1; pm[i2 += m1] = r0
  1bb  100000e8412b4b60  if vc: r4 = float r2; dm[i1 += m2] = r5; pm[i2 += m3] = r5
  1bc  40800000000001bf  call 0x1bf
  1bd  015d5b2282b60000  r7 = mulfr r5, r6; r1 = pass r4; r6 = dm[i3 += m0]
  1be  4100000000000000  return
sub1:
  1bf  0051cc0000002a80  r4 = fmul r7, r3; r5 = pm[i1 += m0]
  1c0  0859d2060c998000  if ge: r6 = fmul r7, r4; r3 = add r0, r6; r3 = dm[i0 += m3]
  1c1  0e0000000180ae80  if vs: modify dm[i0 += m1]; r7 = pm[i1 += m0]
  1c2  4100000000000000  return
  300  555555554b7ffffe  data
  301  3f80000200000001  data
  302  555555550f8130c9  data
  303  3c5b039dd67d4550  data
  304  cf0000002466ba9d  data
  305  c30bf22d80000001  data
  306  c050cee700800000  data
  307  41e9fe8900000020  data
  308  43605b6055555555  data
  309  ffc0000134000000  data
  30a  ffffffff40038f89  data
  30b  aaaaaaaa34000000  data
  30c  4b80000000000001  data
  30d  3f7fffff7f800000  data
  30e  00000001bf800000  data
  30f  3da8f06373000000  data
  310  3ecc7c9800000000  data
  311  800000003c260594  data
  312  33800001c227a344  data
  313  bf9b0ef64f000000  data
  314  80000001fa242796  data
  315  3400000033800000  data
  316  7f80000141a336a2  data
  317  421f803c34000000  data
  318  0ffb5ad700000001  data
  319  c167dbdd4fff50e6  data
  31a  4f0000001f800000  data
  31b  4f000000007fffff  data
  31c  3f6e4a964b800000  data
  31d  00000001bcd40b0e  data
  31e  0000007f80000001  data
  31f  000000df20000000  data
  320  01000001ffff0000  data
  321  0000000000000001  data
  322  0000080500000021  data
  323  b38000003e6a63df  data
  324  807fffff00000020  data
  325  00000000ffffffff  data
  326  40611972b3800000  data
  327  3cbdbc417f7fffff  data
  328  bd5dd0d900000001  data
  329  3dc5c6cd432b0c8f  data
  32a  000000001f800000  data
  32b  d7e97edd29589f45  data
  32c  4255245684f39288  data
  32d  1f80000000000805  data
  32e  c1de91430bebf1bf  data
  32f  3f800000401bbae0  data
  330  338000004b800000  data
  331  bbfba6b7bf62c2ee  data
  332  4b7ffffd71aad021  data
  333  36d2ded000000021  data
  334  00000021763819d3  data
  335  3dede9a63ed1d80f  data
  336  00000000cac62303  data
  337  3d0156e63ebaee8b  data
  338  bee40ce13fc00000  data
  339  338000003fc00000  data
  33a  000000203e51b217  data
  33b  3f47bddc4b7ffffd  data
  33c  4186e5664b7fffff  data
  33d  0000000000000021  data
  33e  3eec64e3bdd6ddd4  data
  33f  3c5f05febc3f6190  data
  340  7fc0000034000000  data
  341  4f0000003f69b426  data
  342  730000000000001f  data
  343  0100000180000000  data
  344  5d740b14bf800000  data
  345  00000021c046bacf  data
  346  ff7fffff33800001  data
  347  ff7fffff1e07d2ae  data
  348  15897073000000e0  data
  349  0000001f55555555  data
  34a  4f0000003c9c34f2  data
  34b  315984e69b60fd60  data
  34c  000000e07f7fffff  data
  34d  c0ebc34373000000  data
  34e  cf0000001e637427  data
  34f  b380000080000001  data
  350  3c2456d03df59b3e  data
  351  340000004b7ffffe  data
  352  c28b10ac40ae92ca  data
  353  c054d5d9aaaaaaaa  data
  354  80fa8c21be875330  data
  355  73000000b3800000  data
  356  4b6d2adfc1a31e5e  data
  357  3f80000042e85090  data
  358  3cd19dc33f800001  data
  359  00000001bf800000  data
  35a  807fffff00000080  data
  35b  464114217f800001  data
  35c  b380000042a26d36  data
  35d  437787ec00000000  data
  35e  000000e0b3800000  data
  35f  b3800000c13ef427  data
  360  3f8000013f800000  data
  361  c00d1c051f800000  data
  362  3f800001ffffffff  data
  363  ffc00001eed29908  data
  364  c14163215d3978b7  data
  365  764541e9696aaf02  data
  366  8000000069ea7d72  data
  367  0000080533800000  data
  368  4f000000ffffffff  data
  369  7f800001404c8ed8  data
  36a  73000000bf800000  data
  36b  b3800000bc815a67  data
  36c  c33deefd7f800000  data
  36d  bd9f81133ffffffe  data
  36e  3d7ce3dd3d81296b  data
  36f  3e201d82ffff0000  data
  370  000000e0beaa3b6a  data
  371  ffc0000100800000  data
  372  34000000bf456c2e  data
  373  0000ffffffffffff  data
  374  000000df00000001  data
  375  c89a65d3571d9ee7  data
  376  ff800000aaaaaaaa  data
  377  2d75390733800000  data
  378  7fffffffaaaaaaaa  data
  379  ce9d95e2bc2ac81c  data
  37a  ec94a99abea51021  data
  37b  ad198fa4bf800000  data
  37c  000000001c84daaf  data
  37d  ff8000003f7fffff  data
  37e  3f800000c183d91a  data
  37f  808000007fffffff  data
  380  c1f068183f800003  data
  381  4f0000003ed2002f  data
  382  3e7254e634000000  data
  383  7fc000003f6b764b  data
  384  7f800000bf795743  data
  385  4b7fffff80800000  data
  386  becf1fcc3c749eef  data
  387  000000004b7fffff  data
  388  3ea82a0faaaaaaaa  data
  389  4190a457906143e1  data
  38a  ff80000033800000  data
  38b  55555555aaaaaaaa  data
  38c  c191d936ff800000  data
  38d  3d10f26ec047e60f  data
  38e  3f800000aaaaaaaa  data
  38f  885942cabde32b06  data
  390  000000e03f7ffffe  data
  391  04e4d8cb41c1314f  data
  392  be70800f00800000  data
  393  0080000028e5fb3f  data
  394  a277e8d6c0964c38  data
  395  338000012fb256fd  data
  396  43356f413fbba6cf  data
  397  0000ffffbcae4afb  data
  398  c2d969c5cf000000  data
  399  4b7fffff3eb7ce26  data
  39a  bfd2974cbda5c3b7  data
  39b  3f800001d06c2fdb  data
  39c  7300000042eec975  data
  39d  40000000ff800000  data
  39e  40000000807fffff  data
  39f  807fffff8be1032c  data
  3a0  bd1ad64ac1b7740e  data
  3a1  3f800001c237eef1  data
  3a2  00800001cd3c3389  data
  3a3  4f0000003f800001  data
  3a4  cf00000073000000  data
  3a5  800000004053a225  data
  3a6  3fae6c4380000001  data
  3a7  cf00000033800000  data
  3a8  7f80000034000000  data
  3a9  61dff4bd431c1717  data
  3aa  008000003fffffff  data
  3ab  a21da4843fe567f2  data
  3ac  33800001ffff0000  data
  3ad  00000001becb539f  data
  3ae  3f1a3ea0c03877c1  data
  3af  415a8d7140000001  data
  3b0  55555555ff7fffff  data
  3b1  c260c9c0699ff09d  data
  3b2  3f800000ffffffff  data
  3b3  338000004246c371  data
  3b4  000000007fffffff  data
  3b5  33800000c25afa57  data
  3b6  730000003fc00000  data
  3b7  c20f2803c1b6ac14  data
  3b8  400000014b800000  data
  3b9  7f8000003e3a498f  data
  3ba  3c12cc714059ec5e  data
  3bb  b38000004b7fffff  data
  3bc  800000007fc00000  data
  3bd  3eb04f6ff366e541  data
  3be  33800001807fffff  data
  3bf  ffffffff00000000  data
  3c0  7f80000073000000  data
  3c1  aaaaaaaaff7fffff  data
  3c2  3400000033800000  data
  3c3  3ee3f9667f800000  data
  3c4  3d7958540000007f  data
  3c5  0080000100000020  data
  3c6  080a409a007fffff  data
  3c7  be1044794b800000  data
  3c8  00001f03c2ef5d67  data
  3c9  0000007fc22ac871  data
  3ca  418ac3ae3f7fffff  data
  3cb  00000000be844aec  data
  3cc  3f8000014b800000  data
  3cd  5e64280740000000  data
  3ce  3cb2f0a74b800000  data
  3cf  0ab9c1844b7fffff  data
  3d0  3c075fd300000080  data
  3d1  413f3443c113ae1b  data
  3d2  ff80000080800000  data
  3d3  4b7fffff33800000  data
  3d4  0000000155555555  data
  3d5  7f80000036396725  data
  3d6  000000213c42bb49  data
  3d7  3fc00000000000e0  data
  3d8  ffc0000134000000  data
  3d9  d4dd3ef1bc4962b3  data
  3da  33800000971f3bf6  data
  3db  b38000003fd4de89  data
  3dc  bdbd387333800000  data
  3dd  ff800000bf4f1105  data
  3de  8000000033800000  data
  3df  7f80000100800000  data
  3e0  0000000100000020  data
  3e1  c33b176b25411d95  data
  3e2  83add15e00000001  data
  3e3  6d0b171fbf800000  data
  3e4  ff7fffff3b17a094  data
  3e5  4326462600000805  data
  3e6  3fc000003deaf448  data
  3e7  3380000080000001  data
  3e8  29b5f1accbb463ad  data
  3e9  419683e773000000  data
  3ea  56bad1b634000000  data
  3eb  9130109b00000021  data
  3ec  3f26a9e1bebd1ee8  data
  3ed  5025ba2674f2f2c0  data
  3ee  0080000180000001  data
  3ef  0000001fbe37b092  data
  3f0  4b7fffff7fc00000  data
  3f1  7f7fffff00000021  data
  3f2  bc5aeab54b7ffffd  data
  3f3  b9c535a43d6d37e3  data
  3f4  3f8000003f800001  data
  3f5  00800000beba4f26  data
  3f6  be8b2401ffffffff  data
  3f7  4b51f2f4b1b3c862  data
  3f8  1f4eb53380800000  data
  3f9  3f800001bd25f110  data
  3fa  3e245a40c11fea2a  data
  3fb  ffc000011a1a0284  data
  3fc  3f80000133800001  data
  3fd  55555555e0536f33  data
  3fe  fcac438640000000  data
  3ff  3400000033800000  data
