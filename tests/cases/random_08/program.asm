// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c0000000000051  ldi dm i0 = 0x0051
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c4000000000098  ldi dm i1 = 0x0098
  045  20e400000000001a  ldi dm l1 = 0x001a
  046  20f4000000000080  ldi dm b1 = 0x0080
  047  20c8000000002112  ldi dm i2 = 0x2112
  048  20e8000000000008  ldi dm l2 = 0x0008
  049  20f80000000000c0  ldi dm b2 = 0x00c0
  04a  20cc0000000000e7  ldi dm i3 = 0x00e7
  04b  20ec000000000000  ldi dm l3 = 0x0000
  04c  20fc000000000000  ldi dm b3 = 0x0000
  04d  20d000000000fffd  ldi dm m0 = 0xfffd
  04e  20d400000000fffd  ldi dm m1 = 0xfffd
  04f  20d8000000000002  ldi dm m2 = 0x0002
  050  20dc000000000003  ldi dm m3 = 0x0003
  051  2140000000000004  ldi dm brev = 0x4
  052  2100000000000346  ldi pm i0 = 0x0346
  053  2120000000000000  ldi pm l0 = 0x0000
  054  2130000000000000  ldi pm b0 = 0x0000
  055  210400000000038c  ldi pm i1 = 0x038c
  056  2124000000000018  ldi pm l1 = 0x0018
  057  2134000000000380  ldi pm b1 = 0x0380
  058  2108000000004bda  ldi pm i2 = 0x4bda
  059  2128000000000020  ldi pm l2 = 0x0020
  05a  21380000000003c0  ldi pm b2 = 0x03c0
  05b  210c0000000003ee  ldi pm i3 = 0x03ee
  05c  212c000000000000  ldi pm l3 = 0x0000
  05d  213c000000000000  ldi pm b3 = 0x0000
  05e  211000000000fffd  ldi pm m0 = 0xfffd
  05f  2114000000000000  ldi pm m1 = 0x0000
  060  211800000000fffe  ldi pm m2 = 0xfffe
  061  211c000000000000  ldi pm m3 = 0x0000
  062  2180000000000004  ldi pm brev = 0x4
  063  204000003f800000  ldi x r0 = 0x3f800000
  064  20800000c1a6bf43  ldi y r0 = 0xc1a6bf43
  065  204400000000ffff  ldi x r1 = 0x0000ffff
  066  20840000415be4d6  ldi y r1 = 0x415be4d6
  067  2048000000000001  ldi x r2 = 0x00000001
  068  20880000419b6719  ldi y r2 = 0x419b6719
  069  204c000080800000  ldi x r3 = 0x80800000
  06a  208c0000b3800000  ldi y r3 = 0xb3800000
  06b  20500000ff7fffff  ldi x r4 = 0xff7fffff
  06c  20900000e481d860  ldi y r4 = 0xe481d860
  06d  2054000040000000  ldi x r5 = 0x40000000
  06e  2094000020000000  ldi y r5 = 0x20000000
  06f  20580000bec9f6f4  ldi x r6 = 0xbec9f6f4
  070  2098000000000805  ldi y r6 = 0x00000805
  071  205c000055555555  ldi x r7 = 0x55555555
  072  209c0000bff7fcfc  ldi y r7 = 0xbff7fcfc
  073  0000000000000000  nop
  074  0000000000000000  nop
  075  0000024000000000  cmp r0, r0
  076  00d1cecca9816000  r4 = mulhs r7, r3; r6 = min r5, r4; modify dm[i0 += m2]; modify pm[i0 += m0]
  077  0c0000c88f032e20  if gt: r4 = fix r4; dm[i1 += m2] = r0; r7 = pm[i0 += m1]
  078  c30b5900465be07d  nop (type 6)
  079  0145d000010ba280  r1 = mulfr r7, r4; dm[i1 += m3] = r1; r1 = pm[i1 += m0]
  07a  2104000000000392  ldi pm i1 = 0x0392
  07b  010d880000002be0  r3 = mulhu r6, r2; r5 = pm[i3 += m3]
  07c  0000000000a68000  r4 = dm[i3 += m1]
  07d  0091c00000000000  r4 = mul r7, r0
  07e  005d840000b56000  r7 = fmul r6, r1; r6 = dm[i2 += m2]; modify pm[i0 += m0]
  07f  0600000000ba0000  if lt: r7 = dm[i1 += m0]
  080  0318500000002c60  if eq: r6 = mulhu r1, r4; r6 = pm[i0 += m3]
  081  2090000073000000  ldi y r4 = 0x73000000
  082  1044d40000002f80  if vc: r1 = fmul r3, r5; r7 = pm[i3 += m0]
  083  0059c0e6eabfe140  r6 = fmul r7, r0; r3 = float r7; r7 = dm[i3 += m3]; modify pm[i2 += m2]
  084  81e0000000000000  nop
  085  08d88c00013f61c0  if ge: r6 = mulhs r2, r3; dm[i3 += m2] = r7; modify pm[i3 += m2]
  086  120002cc48002d40  if never: r6 = min r2, r4; r6 = pm[i2 += m2]
  087  0000000000000000  nop
  088  460000000000008d  if lt: jump 0x08d
  089  0045108e8928ac80  r1 = fmul r4, r4; r7 = fabs r4; dm[i0 += m1] = r5; r6 = pm[i1 += m0]
  08a  000000c625840000  r3 = fix r1; modify dm[i2 += m0]
  08b  00d48b66c0000000  r5 = mulhs r2, r2; r3 = ash r6, r0
  08c  004cc80000000000  r3 = fmul r3, r2
label1:
  08d  8000000000000000  nop
  08e  0000000000ac2780  r5 = dm[i2 += m0]; r3 = pm[i3 += m0]
  08f  0000000000990000  r3 = dm[i0 += m2]
  090  008d100000000000  r3 = mul r4, r4
  091  100003ce0b840000  if vc: r7 = fdep r0, r5; modify dm[i2 += m0]
  092  0141940000b360c0  r0 = mulfr r6, r5; r6 = dm[i1 += m2]; modify pm[i1 += m2]
  093  000000a48787a760  r2 = fneg r4; modify dm[i3 += m3]; r3 = pm[i2 += m3]
  094  40800000000001b9  call 0x1b9
  095  0000000000000000  nop
  096  8000000000000000  nop
  097  0119dc0000002180  r6 = mulhu r7, r7; r0 = pm[i3 += m0]
  098  0000000000004c80  pm[i1 += m0] = r6
  099  20d000000000fffe  ldi dm m0 = 0xfffe
  09a  0e00014a60000000  nop
  09b  0a000000010b8000  if le: dm[i1 += m3] = r1
  09c  0000000001300000  dm[i0 += m0] = r6
  09d  210400000000038c  ldi pm i1 = 0x038c
  09e  07144064eaa50000  if lt: r5 = mulhu r1, r0; fcmp r7, r5; r4 = dm[i2 += m2]
  09f  208400003e1b1e21  ldi y r1 = 0x3e1b1e21
  0a0  000000228c000000  r1 = fadd r4, r6
  0a1  e72d7beca3d7ffed  nop (type 7)
  0a2  01900528a4000000  r4 = fmax r5, r2
  0a3  020000000125c860  if eq: dm[i2 += m3] = r4; pm[i0 += m3] = r4
  0a4  0148cc0000000000  r2 = mulfr r3, r3
  0a5  46000000000000a9  if lt: jump 0x0a9
  0a6  00551c66409c2820  r5 = fmul r4, r7; fcmp r2, r0; r3 = dm[i2 += m0]; r4 = pm[i0 += m1]
  0a7  0c41c40000000000  if gt: r0 = fmul r7, r1
  0a8  07c4dc00011661a0  if lt: dm[i3 += m0] = r2; modify pm[i3 += m1]
label2:
  0a9  8000000000000000  nop
  0aa  009c8c0000ac0000  r7 = mul r2, r3; r5 = dm[i2 += m0]
  0ab  60000003000000ac  do 0x0ac count 3
label3:
  0ac  120000266e002100  if never: r3 = fadd r3, r7; r0 = pm[i2 += m0]
  0ad  06951e48e2000000  if lt: r5 = mul r4, r7; cmp r7, r1
  0ae  20180000249865fc  ldi both r6 = 0x249865fc
  0af  08000382c69f0000  if ge: r1 = rot r6, r3; r3 = dm[i3 += m2]
  0b0  000000a28097a960  r1 = fneg r4; r2 = dm[i3 += m3]; r4 = pm[i2 += m3]
  0b1  0104062a4ea10000  r1 = mulhu r0, r1; r5 = sub r2, r7; r4 = dm[i0 += m2]
  0b2  20c400000000008b  ldi dm i1 = 0x008b
  0b3  0000000001800000  modify dm[i0 += m0]
  0b4  2010000000000001  ldi both r4 = 0x00000001
  0b5  01911a0402000000  r2 = add r0, r1
  0b6  00c9902ce7838000  r2 = mulhs r6, r4; r6 = fadd r7, r3; modify dm[i1 += m3]
  0b7  0400038eee000000  if ne: r7 = rot r7, r7
  0b8  60000002000000b9  do 0x0b9 count 2
label4:
  0b9  20040000aaaaaaaa  ldi both r1 = 0xaaaaaaaa
  0ba  60000000000000be  do 0x0be count 0
  0bb  011448400b830000  r5 = mulhu r1, r2; r0 = fsub r0, r5; modify dm[i1 += m2]
  0bc  0110480000b60000  r4 = mulhu r1, r2; r6 = dm[i3 += m0]
  0bd  204400004b800000  ldi x r1 = 0x4b800000
label5:
  0be  1108d80000002ca0  if vc: r2 = mulhu r3, r6; r6 = pm[i1 += m1]
  0bf  00000000013de100  dm[i2 += m3] = r7; modify pm[i2 += m0]
  0c0  0350c3a08b152de0  if eq: r4 = mulfr r3, r0; r0 = fext r4, r5; dm[i2 += m2] = r2; r6 = pm[i3 += m3]
  0c1  10000320088f8000  if vc: r0 = pass r0; r1 = dm[i3 += m3]
  0c2  08488fc468000000  if ge: r2 = fmul r2, r3; r2 = fdep r3, r4
  0c3  0ad4c0c4ccb18000  if le: r5 = mulhs r3, r0; r2 = fix r6; r6 = dm[i0 += m3]
  0c4  60000004000000c5  do 0x0c5 count 4
label6:
  0c5  014984e0eb848000  r2 = mulfr r6, r1; r0 = float r7; modify dm[i2 += m1]
  0c6  080000e20581af60  if ge: r1 = float r0; modify dm[i0 += m3]; r7 = pm[i2 += m3]
  0c7  005c5c00000022a0  r7 = fmul r1, r7; r1 = pm[i1 += m1]
  0c8  20d0000000000002  ldi dm m0 = 0x0002
  0c9  01cd006aaa0029c0  fcmp r5, r5; r4 = pm[i3 += m2]
  0ca  2098000034000000  ldi y r6 = 0x34000000
  0cb  0000000001828000  modify dm[i1 += m1]
  0cc  209400008334b202  ldi y r5 = 0x8334b202
  0cd  0041580000000000  r0 = fmul r5, r6
  0ce  080002028e002dc0  if ge: r1 = add r4, r7; r6 = pm[i3 += m2]
  0cf  00000000011ba340  dm[i1 += m3] = r3; r1 = pm[i2 += m2]
  0d0  60000001000000d4  do 0x0d4 count 1
  0d1  0000000000a02a60  r4 = dm[i0 += m0]; r5 = pm[i0 += m3]
  0d2  1000036e6f2f0000  if vc: r7 = ash r3, r7; dm[i3 += m2] = r5
  0d3  0141480000000000  r0 = mulfr r5, r2
label7:
  0d4  0200026261348000  if eq: r1 = and r3, r0; dm[i2 += m1] = r6
  0d5  0051dc0000aec820  r4 = fmul r7, r7; r5 = dm[i3 += m1]; pm[i0 += m1] = r4
  0d6  005d1c0000000000  r7 = fmul r4, r7
  0d7  0000002e4e000000  r7 = fadd r2, r7
  0d8  60000003000000dd  do 0x0dd count 3
  0d9  12000106831920c0  if never: r3 = fmin r4, r1; dm[i0 += m2] = r3; r0 = pm[i1 += m2]
  0da  0b5590222e000000  if le: r5 = mulfr r6, r4; r1 = fadd r1, r7
  0db  00000044229d0000  r2 = fsub r1, r1; r3 = dm[i2 += m2]
  0dc  080000e48c006040  if ge: r2 = float r4; modify pm[i0 += m2]
label8:
  0dd  209800007fc00000  ldi y r6 = 0x7fc00000
  0de  209c00007f800001  ldi y r7 = 0x7f800001
  0df  000000000094a580  r2 = dm[i2 += m1]; r2 = pm[i3 += m0]
  0e0  0400020c20002460  if ne: r6 = add r1, r0; r2 = pm[i0 += m3]
  0e1  0cc9148eed258000  if gt: r2 = mulhs r4, r5; r7 = fabs r7; dm[i2 += m3] = r4
  0e2  12d48c000182c3c0  if never: r5 = mulhs r2, r3; modify dm[i1 += m1]; pm[i3 += m2] = r1
  0e3  00000000008c8000  r1 = dm[i2 += m1]
  0e4  00840c0000000000  r1 = mul r0, r3
  0e5  00000062c73122e0  fcmp r6, r3; dm[i0 += m2] = r6; r1 = pm[i1 += m3]
  0e6  0c0003c0c6002080  if gt: r0 = fdep r6, r3; r0 = pm[i1 += m0]
  0e7  00518fa4c8002c60  r4 = fmul r6, r3; r2 = fext r6, r4; r6 = pm[i0 += m3]
  0e8  01c5c8e264006080  r1 = float r3; modify pm[i1 += m0]
  0e9  0119980000006000  r6 = mulhu r6, r6; modify pm[i0 += m0]
  0ea  2110000000000002  ldi pm m0 = 0x0002
  0eb  20500000bf4f67e8  ldi x r4 = 0xbf4f67e8
  0ec  0a0003ca0cb30000  if le: r5 = fdep r0, r6; r6 = dm[i1 += m2]
  0ed  208c0000b118f814  ldi y r3 = 0xb118f814
  0ee  0188c226a00043a0  r3 = sub r5, r0; pm[i3 += m1] = r1
  0ef  208c000000000805  ldi y r3 = 0x00000805
  0f0  0800004aa6006060  if ge: r5 = fsub r5, r3; modify pm[i0 += m3]
  0f1  20040000fa161594  ldi both r1 = 0xfa161594
  0f2  060003826c004ba0  if lt: r1 = rot r3, r6; pm[i3 += m1] = r5
  0f3  00558c6e4a000000  r5 = fmul r6, r3; fcmp r2, r5
  0f4  01dc800000bcca20  r7 = dm[i2 += m1]; pm[i0 += m1] = r5
  0f5  60000001000000f6  do 0x0f6 count 1
label9:
  0f6  2048000004d7a1a4  ldi x r2 = 0x04d7a1a4
  0f7  01c48c00013d0000  dm[i2 += m2] = r7
  0f8  07d513c6e2960000  if lt: r3 = fdep r7, r1; r2 = dm[i3 += m0]
  0f9  46000000000000fb  if lt: jump 0x0fb
  0fa  0000002ee4a68000  r7 = fadd r7, r2; r4 = dm[i3 += m1]
label10:
  0fb  004d8d20660023a0  r3 = fmul r6, r3; r0 = fmax r3, r3; r1 = pm[i3 += m1]
  0fc  0e0003e4e6000000  nop
  0fd  204c000020000000  ldi x r3 = 0x20000000
  0fe  0a0003e8288c8000  if le: r1 = dm[i2 += m1]
  0ff  20940000c3445c91  ldi y r5 = 0xc3445c91
  100  20040000bd799d39  ldi both r1 = 0xbd799d39
  101  000003c28e000000  r1 = fdep r4, r7
  102  204c000040000000  ldi x r3 = 0x40000000
  103  5200000000000106  if never: jump 0x106
  104  0dd106ec820022a0  if gt: r6 = max r4, r1; r1 = pm[i1 += m1]
  105  0000022c6ead0000  r6 = sub r3, r7; r5 = dm[i2 += m2]
label11:
  106  201800004675dcee  ldi both r6 = 0x4675dcee
  107  0000000000006180  modify pm[i3 += m0]
  108  005d0f20a0970000  r7 = fmul r4, r3; r0 = pass r5; r2 = dm[i3 += m2]
  109  20d800000000fffe  ldi dm m2 = 0xfffe
  10a  0758dc0000002bc0  if lt: r6 = mulfr r3, r7; r5 = pm[i3 += m2]
  10b  0000012acf0d24a0  r5 = fmax r6, r7; dm[i2 += m2] = r1; r2 = pm[i1 += m1]
  10c  1000000000950000  if vc: r2 = dm[i2 += m2]
  10d  004118e0e3820000  r0 = fmul r4, r6; r0 = float r7; modify dm[i1 += m0]
  10e  01140c84829b8000  r5 = mulhu r0, r3; r2 = fabs r4; r3 = dm[i1 += m3]
  10f  201000001f800000  ldi both r4 = 0x1f800000
  110  035d860ace000000  if eq: r7 = mulfr r6, r1; r5 = add r6, r7
  111  6000000400000116  do 0x116 count 4
  112  1200008a8c000000  if never: r5 = fabs r4
  113  6000000200000115  do 0x115 count 2
  114  201c0000431b59b0  ldi both r7 = 0x431b59b0
label13:
  115  2040000000000805  ldi x r0 = 0x00000805
label12:
  116  201c00003ca528de  ldi both r7 = 0x3ca528de
  117  0000008880002b40  r4 = fabs r4; r5 = pm[i2 += m2]
  118  00541000000028a0  r5 = fmul r0, r4; r4 = pm[i1 += m1]
  119  05518c0000000000  if ne: r4 = mulfr r6, r3
  11a  0188512a88b30000  r5 = fmax r4, r4; r6 = dm[i1 += m2]
  11b  13d90d22e6000000  if never: r1 = fmax r7, r3
  11c  420000000000011f  if eq: jump 0x11f
  11d  000001260e000000  r3 = fmax r0, r7
  11e  0044500000002160  r1 = fmul r1, r4; r0 = pm[i2 += m3]
label14:
  11f  81e0000000000000  nop
  120  2014000000000080  ldi both r5 = 0x00000080
  121  0e00000001822320  if vs: modify dm[i1 += m0]; r1 = pm[i2 += m1]
  122  00dd980000bdc1c0  r7 = mulhs r6, r6; r7 = dm[i2 += m3]; pm[i3 += m2] = r0
  123  00000248631c2840  cmp r3, r1; dm[i2 += m0] = r3; r4 = pm[i0 += m2]
  124  6000000000000125  do 0x125 count 0
label15:
  125  005542844f13a2a0  r5 = fmul r5, r0; r2 = or r2, r7; dm[i1 += m3] = r2; r1 = pm[i1 += m1]
  126  4c800000000001b9  if gt: call 0x1b9
  127  c07bcd75da2a6eb0  nop (type 6)
  128  0000004880000000  r4 = fsub r4, r0
  129  20dc000000000003  ldi dm m3 = 0x0003
  12a  600000020000012b  do 0x12b count 2
label16:
  12b  20040000bdd85943  ldi both r1 = 0xbdd85943
  12c  1000000001218000  if vc: dm[i0 += m3] = r4
  12d  0058000000000000  r6 = fmul r0, r0
  12e  0000002cae000000  r6 = fadd r5, r7
  12f  0058dc28ce000000  r6 = fmul r3, r7; r4 = fadd r6, r7
  130  0244d8a42a000000  if eq: r1 = fmul r3, r6; r2 = fneg r1
  131  0000000000002560  r2 = pm[i2 += m3]
  132  000002a444000000  r2 = xor r2, r2
  133  20080000ffc00001  ldi both r2 = 0xffc00001
  134  6000000400000136  do 0x136 count 4
  135  0000014aa9848000  modify dm[i2 += m1]
label17:
  136  1200002e46000000  if never: r7 = fadd r2, r3
  137  0000028826002220  r4 = or r1, r3; r1 = pm[i0 += m1]
  138  1200000001148000  if never: dm[i2 += m1] = r2
  139  201c000037209b05  ldi both r7 = 0x37209b05
  13a  20980000cf000000  ldi y r6 = 0xcf000000
  13b  00581648ee0027c0  r6 = fmul r0, r5; cmp r7, r7; r3 = pm[i3 += m2]
  13c  5200000000000140  if never: jump 0x140
  13d  0094d26ea2000000  r5 = mul r3, r4; r7 = and r5, r1
  13e  120002e46c824f40  if never: r2 = max r3, r6; r0 = dm[i1 += m0]; pm[i2 += m2] = r7
  13f  0044d400000023a0  r1 = fmul r3, r5; r1 = pm[i3 += m1]
label18:
  140  0000000000bd2320  r7 = dm[i2 += m2]; r1 = pm[i2 += m1]
  141  6000000500000146  do 0x146 count 5
  142  208000002b2cec3f  ldi y r0 = 0x2b2cec3f
  143  000000e6a0bb6000  r3 = float r5; r7 = dm[i1 += m2]; modify pm[i0 += m0]
  144  20480000b3800000  ldi x r2 = 0xb3800000
  145  0000000001840000  modify dm[i2 += m0]
label19:
  146  2084000033800000  ldi y r1 = 0x33800000
  147  000000e44e002d00  r2 = float r2; r6 = pm[i2 += m0]
  148  1308dcc8c32f0000  if never: r2 = mulhu r3, r7; r4 = fix r6; dm[i3 += m2] = r5
  149  2104000000000383  ldi pm i1 = 0x0383
  14a  000002c8ad820000  r4 = min r5, r6; modify dm[i1 += m0]
  14b  0e5dcc0000000000  if vs: r7 = fmul r7, r3
  14c  0000000000bb8000  r7 = dm[i1 += m3]
  14d  009dd80000000000  r7 = mul r7, r6
  14e  0000002e82bce0c0  r7 = fadd r4, r1; r7 = dm[i2 += m1]; modify pm[i1 += m2]
  14f  6000000300000154  do 0x154 count 3
  150  0000000001388000  dm[i0 += m1] = r7
  151  6000000100000153  do 0x153 count 1
  152  11d40366aa9e0000  if vc: r3 = ash r5, r5; r3 = dm[i3 += m0]
label21:
  153  0600000001840000  if lt: modify dm[i2 += m0]
label20:
  154  099c500000aa8000  if ge: r5 = dm[i1 += m1]
  155  1000000000b24d80  if vc: r6 = dm[i1 += m0]; pm[i3 += m0] = r6
  156  42800000000001b9  if eq: call 0x1b9
  157  480000000000015b  if ge: jump 0x15b
  158  0600032cc28c22e0  if lt: r6 = pass r6; r1 = dm[i2 += m0]; r1 = pm[i1 += m3]
  159  0e0002a4249e0000  if vs: r2 = xor r1, r2; r3 = dm[i3 += m0]
  15a  0058d3224e000000  r6 = fmul r3, r4; r1 = pass r2
label22:
  15b  0000002e4728a080  r7 = fadd r2, r3; dm[i0 += m1] = r5; r0 = pm[i1 += m0]
  15c  6000000000000161  do 0x161 count 0
  15d  01540f0426002e20  r5 = mulfr r0, r3; r2 = abs r1; r7 = pm[i0 += m1]
  15e  6000000200000160  do 0x160 count 2
  15f  00000000012f2c20  dm[i3 += m2] = r5; r6 = pm[i0 += m1]
label24:
  160  208c000034000000  ldi y r3 = 0x34000000
label23:
  161  100000a4029dca80  if vc: r2 = fneg r0; r3 = dm[i2 += m3]; pm[i1 += m0] = r5
  162  00000000000020a0  r0 = pm[i1 += m1]
  163  00000000008a0000  r1 = dm[i1 += m0]
  164  0000000000922440  r2 = dm[i1 += m0]; r2 = pm[i0 += m2]
  165  0000000000872040  r0 = dm[i3 += m2]; r0 = pm[i0 += m2]
  166  0000002ac8000000  r5 = fadd r6, r4
  167  0000034e240044e0  r7 = lsh r1, r2; pm[i1 += m3] = r2
  168  20840000431a1315  ldi y r1 = 0x431a1315
  169  600000050000016b  do 0x16b count 5
  16a  110140ce8d1b8000  if vc: r0 = mulhu r5, r0; r7 = fix r4; dm[i1 += m3] = r3
label25:
  16b  2000000080000000  ldi both r0 = 0x80000000
  16c  01885504eb0b26e0  r2 = fmin r7, r5; dm[i1 += m2] = r1; r3 = pm[i1 += m3]
  16d  00d1428e40002220  r4 = mulhs r5, r0; r7 = or r2, r0; r1 = pm[i0 += m1]
  16e  00000200c982a8c0  r0 = add r6, r4; modify dm[i1 += m1]; r4 = pm[i1 += m2]
  16f  0000000000b88000  r7 = dm[i0 += m1]
  170  009c800000000000  r7 = mul r2, r0
  171  0000024c2c000000  cmp r1, r6
  172  21c00000f1341de4  ldi none
  173  208000003cc1dc9f  ldi y r0 = 0x3cc1dc9f
  174  0a0003e046844fa0  if le: r0 = dm[i2 += m0]; pm[i3 += m1] = r7
  175  000002e04a8b43c0  r0 = max r2, r5; r1 = dm[i1 += m2]; pm[i3 += m2] = r1
  176  00c1404c269e0000  r0 = mulhs r5, r0; r6 = fsub r1, r3; r3 = dm[i3 += m0]
  177  0058952ec93d0000  r6 = fmul r2, r5; r7 = fmax r6, r4; dm[i2 += m2] = r7
  178  0000000000002da0  r6 = pm[i3 += m1]
  179  000002ac20000000  r6 = xor r1, r0
  17a  2018000033800001  ldi both r6 = 0x33800001
  17b  20d8000000000000  ldi dm m2 = 0x0000
  17c  0000000000000000  nop
  17d  209c0000bca0dedb  ldi y r7 = 0xbca0dedb
  17e  01989764ca000000  r2 = ash r6, r5
  17f  6000000200000184  do 0x184 count 2
  180  00410f0800000000  r0 = fmul r4, r3; r4 = abs r0
  181  6000000300000183  do 0x183 count 3
  182  0081040000000000  r0 = mul r4, r1
label27:
  183  01844862c0000000  fcmp r6, r0
label26:
  184  200c0000ffff0000  ldi both r3 = 0xffff0000
  185  4c00000000000189  if gt: jump 0x189
  186  01985c0000000000  nop
  187  000000e62b3820a0  r3 = float r1; dm[i0 += m0] = r7; r0 = pm[i1 += m1]
  188  00d01aca6e000000  r4 = mulhs r0, r6; r5 = min r3, r7
label28:
  189  00000000000049a0  pm[i3 += m1] = r4
  18a  080003a82f072fc0  if ge: r4 = fext r1, r7; dm[i3 += m2] = r0; r7 = pm[i3 += m2]
  18b  204c0000ffffffff  ldi x r3 = 0xffffffff
  18c  000000ac200045e0  r6 = fneg r1; pm[i3 += m3] = r2
  18d  011d87cecb2e8000  r7 = mulhu r6, r1; r7 = fdep r6, r5; dm[i3 += m1] = r5
  18e  6000000200000190  do 0x190 count 2
  18f  0090c84ca0000000  r4 = mul r3, r2; r6 = fsub r5, r0
label29:
  190  01410d024f878000  r0 = mulfr r4, r3; r1 = fmin r2, r7; modify dm[i3 += m3]
  191  21c00000e4c79e60  ldi none
  192  0000000000006080  modify pm[i1 += m0]
  193  00901400008d0000  r4 = mul r0, r5; r1 = dm[i2 += m2]
  194  00000000008741c0  r0 = dm[i3 += m2]; pm[i3 += m2] = r0
  195  40800000000001b9  call 0x1b9
  196  09994c0000002da0  if ge: r6 = pm[i3 += m1]
  197  600000000000019a  do 0x19a count 0
  198  000002404f288000  cmp r2, r7; dm[i0 += m1] = r5
  199  004c4eac660022e0  r3 = fmul r1, r3; r6 = xor r3, r3; r1 = pm[i1 += m3]
label30:
  19a  040000ae250b2600  if ne: r7 = fneg r1; dm[i1 += m2] = r1; r3 = pm[i0 += m0]
  19b  520000000000019e  if never: jump 0x19e
  19c  0e00038cae002560  if vs: r6 = rot r5, r7; r2 = pm[i2 += m3]
  19d  00000000000060e0  modify pm[i1 += m3]
label31:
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
  1b9  00494ca4e2000000  r2 = fmul r5, r3; r2 = fneg r7
  1ba  0090000000810000  r4 = mul r0, r0; r0 = dm[i0 += m2]
  1bb  000002cc6c930000  r6 = min r3, r6; r2 = dm[i1 += m2]
  1bc  0a0002c82eaeae40  if le: r4 = min r1, r7; r5 = dm[i3 += m1]; r7 = pm[i0 += m2]
  1bd  40800000000001c0  call 0x1c0
  1be  000002e8ed018000  r4 = max r7, r6; dm[i0 += m3] = r0
  1bf  4100000000000000  return
sub1:
  1c0  00dd406ec6abe160  r7 = mulhs r5, r0; fcmp r6, r3; r5 = dm[i1 += m3]; modify pm[i2 += m3]
  1c1  00d112c84c000000  r4 = mulhs r4, r4; r4 = min r2, r6
  1c2  0111d60c0e8ec3c0  r4 = mulhu r7, r5; r6 = add r0, r7; r1 = dm[i3 += m1]; pm[i3 += m2] = r1
  1c3  040000c06c002020  if ne: r0 = fix r3; r0 = pm[i0 += m1]
  1c4  000000c664a42640  r3 = fix r3; r4 = dm[i2 += m0]; r3 = pm[i0 += m2]
  1c5  120000e601808000  if never: r3 = float r0; modify dm[i0 += m1]
  1c6  4100000000000000  return
  300  3400000047d15d6e  data
  301  3ce3a73b76f23128  data
  302  000000017f800000  data
  303  bda213437f800000  data
  304  be53f6b03f33d2f3  data
  305  88e4b3f300800000  data
  306  3f7fffff00000021  data
  307  bf8bbeb9bc99edf4  data
  308  00000001c1626213  data
  309  000000211f800000  data
  30a  00001f037fffffff  data
  30b  d85fbc370000007f  data
  30c  634eecc680000001  data
  30d  340000000000007f  data
  30e  0000ffff0000001f  data
  30f  00000000be892b71  data
  310  4000000133800000  data
  311  340000004b7fffff  data
  312  338000017f800000  data
  313  00000000f1650b48  data
  314  7f80000000000000  data
  315  c0f2eb4e73000000  data
  316  be13abcbbc5896fe  data
  317  c1bd54683f800002  data
  318  4000000140522dfa  data
  319  3de1489d34000000  data
  31a  4b80000000000000  data
  31b  7f80000033800000  data
  31c  3d6cfa1900000000  data
  31d  1cc8540d80000000  data
  31e  00001f03c2ce4a27  data
  31f  0080000100001f03  data
  320  0080000133800000  data
  321  800000003c2927bc  data
  322  f1a961977f800001  data
  323  0000007f19c43bcd  data
  324  c36a4aa03f800001  data
  325  beeecbb0be3248b7  data
  326  200000008602d6d7  data
  327  b380000042634de2  data
  328  2000000020000000  data
  329  c2ff832e7a600981  data
  32a  338000017fffffff  data
  32b  3f79a8e7f13f0f43  data
  32c  c03f697c404bd0e1  data
  32d  3f8000033f800000  data
  32e  3f80000000000001  data
  32f  bf15eb93ff7fffff  data
  330  3e781e8a7f800001  data
  331  ffff00004f000000  data
  332  be648d8ecf000000  data
  333  3e741d42bc8e6f84  data
  334  0000000000000000  data
  335  42f42401b3800000  data
  336  33800000000000df  data
  337  be2379aa3f800001  data
  338  73000000bcf8f648  data
  339  3ef066b3bf78ef3c  data
  33a  3d6a335780000000  data
  33b  7300000034000000  data
  33c  4034246a00000000  data
  33d  807fffff00000001  data
  33e  3eb63fe0bfc9be84  data
  33f  338000010000007f  data
  340  0000001f73294a5f  data
  341  0000001f7f800001  data
  342  b38000000000001f  data
  343  3f7fffff7fffffff  data
  344  3f800001c155dd56  data
  345  b1b0ef77ffffffff  data
  346  338000007fffffff  data
  347  800000007f7fffff  data
  348  1f8000004b7fffff  data
  349  563b78b920000000  data
  34a  8080000000000021  data
  34b  3f8000003fc00000  data
  34c  4000000000000020  data
  34d  bdf07e3feaeb3f20  data
  34e  418cecb4ffc00001  data
  34f  55555555cf000000  data
  350  7fffffff4b7fffff  data
  351  400000003f800001  data
  352  8af74d3100800001  data
  353  ffff00003de35612  data
  354  e8acdc1500000001  data
  355  80000001bcbce5b3  data
  356  3ffffffec03bae48  data
  357  7fc00000522962fe  data
  358  000000dfffc00001  data
  359  e8d73c7abfad7047  data
  35a  555555553ab6ccf0  data
  35b  4f0000003c54c153  data
  35c  000000df34000000  data
  35d  3d749c92c3229d91  data
  35e  c25d7793000000df  data
  35f  06ddbe9a9b6203c4  data
  360  ffff000034000000  data
  361  be0a16c53cbab320  data
  362  340000004f000000  data
  363  007fffff00000805  data
  364  c1dde08b00800000  data
  365  3e939fdc34000000  data
  366  34000000cf000000  data
  367  3ffcb1f400000021  data
  368  ffffffffbc7ed379  data
  369  4f000000cf000000  data
  36a  3f80000101000001  data
  36b  7fffffff33800000  data
  36c  009d04d67fc00000  data
  36d  807fffff34000000  data
  36e  7f800000401ae019  data
  36f  d8f140b5c06bbdd1  data
  370  b3800000c137feaf  data
  371  bf800000807fffff  data
  372  3fc00000b3800000  data
  373  00000000aaaaaaaa  data
  374  7f800001b3800000  data
  375  3f8000013fcd503a  data
  376  ffc0000133800001  data
  377  000000e03f7fffff  data
  378  ff800000bf604eb5  data
  379  abd90be03e13e7eb  data
  37a  ff7fffff00000805  data
  37b  3f800001b0700135  data
  37c  82460b6000000080  data
  37d  3380000080000000  data
  37e  3c4abf3f0000007f  data
  37f  cb21ec1f7fc00000  data
  380  43608e4cb3800000  data
  381  4b7fffff34000000  data
  382  bfbd787f91e3cb4f  data
  383  413d3ac534000000  data
  384  000000e00000007f  data
  385  000008054b800000  data
  386  3400000000800001  data
  387  3f69b55374ef9504  data
  388  cb669f1420000000  data
  389  5555555501000001  data
  38a  000000003f800001  data
  38b  94eca56301000001  data
  38c  bd294416bc202721  data
  38d  1f8000002821d5c5  data
  38e  3d1c4d527fffffff  data
  38f  4352fb3bbf6c09c2  data
  390  4f0000000000001f  data
  391  4f000000b3800000  data
  392  ffffffff0000007f  data
  393  823318d9432b5b63  data
  394  34000000cf000000  data
  395  3f800001b3800000  data
  396  bede15093feb1faf  data
  397  3dec1b0133800000  data
  398  ff7fffff40000000  data
  399  000000013ef75e75  data
  39a  bf800000b3800000  data
  39b  b380000080000000  data
  39c  40000000becea000  data
  39d  3f8000007f7fffff  data
  39e  0080000100000021  data
  39f  3ff6e8e300000020  data
  3a0  0000007fbde21ec9  data
  3a1  c0ceb01d80800000  data
  3a2  354e0ad77f800000  data
  3a3  4000000233800000  data
  3a4  be4d83544b800000  data
  3a5  ffc00001c2609ae3  data
  3a6  ffff0000ff800000  data
  3a7  bfda42b87fc00000  data
  3a8  808000007fffffff  data
  3a9  3f7fffffaaaaaaaa  data
  3aa  0000001f80000000  data
  3ab  3fec1ed6abbef968  data
  3ac  0100000100800000  data
  3ad  3f80000380800000  data
  3ae  b3800000aaaaaaaa  data
  3af  800000007fffffff  data
  3b0  2370f9bbb3800000  data
  3b1  c2fc57484b7ffffe  data
  3b2  2d58015733800000  data
  3b3  7300000055555555  data
  3b4  3d087cfcb321e52a  data
  3b5  33800000bf800000  data
  3b6  b38000007fffffff  data
  3b7  34000000c13c8c30  data
  3b8  430eca9e7fffffff  data
  3b9  c1d668ee746695cf  data
  3ba  d513cb85bc435eda  data
  3bb  010000014b7ffffe  data
  3bc  b3800000bce192c7  data
  3bd  c9904ac54b800000  data
  3be  3f800003cf000000  data
  3bf  4f000000ff7fffff  data
  3c0  ffff000040000000  data
  3c1  000000007f800001  data
  3c2  7be506150000ffff  data
  3c3  007fffff00000020  data
  3c4  3f54b6d0aaaaaaaa  data
  3c5  008000003f800000  data
  3c6  408ebece807fffff  data
  3c7  3f800001c30247fa  data
  3c8  000000004095f980  data
  3c9  ffff0000cb77eb30  data
  3ca  cf000000430ac359  data
  3cb  c0de0d43bfe7bb54  data
  3cc  65265c6aff7fffff  data
  3cd  6c3f79f84b7fffff  data
  3ce  00001f03ffffffff  data
  3cf  bc282d7f00000021  data
  3d0  4000000000000021  data
  3d1  4f000000380fd72e  data
  3d2  34000000879cf5f4  data
  3d3  be42736ab3800000  data
  3d4  0080000100000021  data
  3d5  0000080500000080  data
  3d6  7fffffff3fc00000  data
  3d7  bc6d4a523f800001  data
  3d8  000000e03f800002  data
  3d9  7fffffff7f800000  data
  3da  4b7fffff43045100  data
  3db  3f20ec1a3fc6a661  data
  3dc  3f800000ea5e1780  data
  3dd  4069817cdaeb529f  data
  3de  0000001f4b800000  data
  3df  3ffffffeffff0000  data
  3e0  f65c1d9c3f800000  data
  3e1  b38000000000001f  data
  3e2  800000013f800000  data
  3e3  00000805bd1167f7  data
  3e4  5814424cffffffff  data
  3e5  bf01fbd54f92b712  data
  3e6  7f800001bfd07eb2  data
  3e7  4b80000041485a12  data
  3e8  bfa4ce803f800001  data
  3e9  40994dd77fc00000  data
  3ea  40e8b0e03e876070  data
  3eb  ff7fffff40000002  data
  3ec  8d759b1a0000ffff  data
  3ed  008000007fc00000  data
  3ee  3f80000000000805  data
  3ef  640121024b7fffff  data
  3f0  c1fdf30f7fffffff  data
  3f1  379ebb6a7f7fffff  data
  3f2  0000001fdfbc7ac0  data
  3f3  007fffffc2bd092d  data
  3f4  3400000080000001  data
  3f5  b38000003f7fffff  data
  3f6  e6b4a80880000000  data
  3f7  3c73fe2fffc00001  data
  3f8  3f7fffffff800000  data
  3f9  00001f034f000000  data
  3fa  01d71246bc25c868  data
  3fb  3f7fffff33800001  data
  3fc  3f2afd52c3245c00  data
  3fd  3fc0000000800001  data
  3fe  7f7fffff00000000  data
  3ff  b3800000ffc00001  data
