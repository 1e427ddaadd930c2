// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c000000000034c  ldi dm i0 = 0x034c
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c4000000000383  ldi dm i1 = 0x0383
  045  20e400000000000b  ldi dm l1 = 0x000b
  046  20f4000000000380  ldi dm b1 = 0x0380
  047  20c800000000356b  ldi dm i2 = 0x356b
  048  20e8000000000020  ldi dm l2 = 0x0020
  049  20f80000000003c0  ldi dm b2 = 0x03c0
  04a  20cc0000000003e1  ldi dm i3 = 0x03e1
  04b  20ec000000000000  ldi dm l3 = 0x0000
  04c  20fc000000000000  ldi dm b3 = 0x0000
  04d  20d000000000fffe  ldi dm m0 = 0xfffe
  04e  20d4000000000003  ldi dm m1 = 0x0003
  04f  20d8000000000002  ldi dm m2 = 0x0002
  050  20dc000000000001  ldi dm m3 = 0x0001
  051  2140000000000004  ldi dm brev = 0x4
  052  2100000000000255  ldi pm i0 = 0x0255
  053  2120000000000000  ldi pm l0 = 0x0000
  054  2130000000000000  ldi pm b0 = 0x0000
  055  2104000000000280  ldi pm i1 = 0x0280
  056  212400000000000a  ldi pm l1 = 0x000a
  057  2134000000000280  ldi pm b1 = 0x0280
  058  2108000000001805  ldi pm i2 = 0x1805
  059  2128000000000020  ldi pm l2 = 0x0020
  05a  21380000000002c0  ldi pm b2 = 0x02c0
  05b  210c0000000002ea  ldi pm i3 = 0x02ea
  05c  212c000000000000  ldi pm l3 = 0x0000
  05d  213c000000000000  ldi pm b3 = 0x0000
  05e  211000000000fffd  ldi pm m0 = 0xfffd
  05f  2114000000000001  ldi pm m1 = 0x0001
  060  2118000000000001  ldi pm m2 = 0x0001
  061  211c000000000001  ldi pm m3 = 0x0001
  062  2180000000000004  ldi pm brev = 0x4
  063  20400000000000df  ldi x r0 = 0x000000df
  064  208000004b7ffffd  ldi y r0 = 0x4b7ffffd
  065  2044000033800001  ldi x r1 = 0x33800001
  066  20840000658d9847  ldi y r1 = 0x658d9847
  067  2048000034000000  ldi x r2 = 0x34000000
  068  2088000000800000  ldi y r2 = 0x00800000
  069  204c0000ffc00001  ldi x r3 = 0xffc00001
  06a  208c0000d3501aba  ldi y r3 = 0xd3501aba
  06b  205000003fc00000  ldi x r4 = 0x3fc00000
  06c  20900000b3800000  ldi y r4 = 0xb3800000
  06d  2054000000000805  ldi x r5 = 0x00000805
  06e  2094000000000001  ldi y r5 = 0x00000001
  06f  2058000040bf3800  ldi x r6 = 0x40bf3800
  070  2098000078d8d8da  ldi y r6 = 0x78d8d8da
  071  205c00003f800000  ldi x r7 = 0x3f800000
  072  209c0000be89de13  ldi y r7 = 0xbe89de13
  073  0000000000000000  nop
  074  0000000000000000  nop
  075  0000024000000000  cmp r0, r0
  076  21c00000b129c168  ldi none
  077  009d58a08e002740  r7 = mul r5, r6; r0 = fneg r4; r3 = pm[i2 += m2]
  078  20100000a77f0ad4  ldi both r4 = 0xa77f0ad4
  079  f3b28943d6e7d5cc  nop (type 7)
  07a  20cc0000000003e5  ldi dm i3 = 0x03e5
  07b  211800000000ffff  ldi pm m2 = 0xffff
  07c  004442a2a89c0000  r1 = fmul r1, r0; r1 = xor r5, r4; r3 = dm[i2 += m0]
  07d  5200000000000082  if never: jump 0x082
  07e  005dc40000002980  r7 = fmul r7, r1; r4 = pm[i3 += m0]
  07f  01d49b04a1832e20  r2 = abs r5; modify dm[i1 += m2]; r7 = pm[i0 += m1]
  080  01d413482d2d0000  r4 = lsh r1, r6; dm[i2 += m2] = r5
  081  020003a246968000  if eq: r1 = fext r2, r3; r2 = dm[i3 += m1]
label1:
  082  0000000000a2a820  r4 = dm[i1 += m1]; r4 = pm[i0 += m1]
  083  01c8cb2e6c0048a0  r7 = pass r3; pm[i1 += m1] = r4
  084  035457e06c0060a0  if eq: r5 = mulfr r1, r5; modify pm[i1 += m1]
  085  015d808e833ca700  r7 = mulfr r6, r0; r7 = fabs r4; dm[i2 += m1] = r7; r3 = pm[i2 += m0]
  086  045446ce68000000  if ne: r5 = fmul r1, r1; r7 = min r3, r4
  087  04000000010cc740  if ne: dm[i2 += m1] = r1; pm[i2 += m2] = r3
  088  00000202889a0000  r1 = add r4, r4; r3 = dm[i1 += m0]
  089  4280000000000199  if eq: call 0x199
  08a  4280000000000194  if eq: call 0x194
  08b  0000000000000000  nop
  08c  07190cc6eca60000  if lt: r6 = mulhu r4, r3; r3 = fix r7; r4 = dm[i3 += m0]
  08d  6000000200000090  do 0x090 count 2
  08e  0000000000a72b00  r4 = dm[i3 += m2]; r5 = pm[i2 += m0]
  08f  0400002680000000  if ne: r3 = fadd r4, r0
label2:
  090  0000000000002580  r2 = pm[i3 += m0]
  091  01894ce20f848000  r1 = float r0; modify dm[i2 += m1]
  092  0110980000000000  r4 = mulhu r2, r6
  093  0051c02e6e000000  r4 = fmul r7, r0; r7 = fadd r3, r7
  094  20440000000000df  ldi x r1 = 0x000000df
  095  04000106c9060000  if ne: r3 = fmin r6, r4; dm[i3 += m0] = r0
  096  01cdcb4a6c002320  r5 = lsh r3, r6; r1 = pm[i2 += m1]
  097  0000000000a10000  r4 = dm[i0 += m2]
  098  0090540000000000  r4 = mul r1, r5
  099  20100000c01fbec4  ldi both r4 = 0xc01fbec4
  09a  120002468f290000  if never: cmp r4, r7; dm[i0 += m2] = r5
  09b  0a5d080000000000  if le: r7 = fmul r4, r2
  09c  005d96a6c5180000  r7 = fmul r6, r5; r3 = xor r6, r2; dm[i0 += m0] = r3
  09d  20080000b204a4ff  ldi both r2 = 0xb204a4ff
  09e  098d82ac8d3c4620  if ge: r6 = xor r4, r6; dm[i2 += m0] = r7; pm[i0 += m1] = r3
  09f  000002202c002da0  r0 = sub r1, r6; r6 = pm[i3 += m1]
  0a0  44000000000000a5  if ne: jump 0x0a5
  0a1  019d844a2a000000  r5 = fsub r1, r5
  0a2  04c150a66c000000  if ne: r0 = mulhs r5, r4; r3 = fneg r3
  0a3  0140508464aea220  r0 = mulfr r1, r4; r2 = fabs r3; r5 = dm[i3 += m1]; r1 = pm[i0 += m1]
  0a4  0e0003a86c904700  if vs: r4 = fext r3, r6; r2 = dm[i0 += m0]; pm[i2 += m0] = r3
label3:
  0a5  60000000000000a6  do 0x0a6 count 0
label4:
  0a6  005d86e60a000000  r7 = fmul r6, r1; r3 = max r0, r5
  0a7  008c4c0000002da0  r3 = mul r1, r3; r6 = pm[i3 += m1]
  0a8  105013a2c6000000  if vc: r4 = fmul r0, r4; r1 = fext r6, r3
  0a9  8000000000000000  nop
  0aa  120003eeac004ce0  if never: pm[i1 += m3] = r6
  0ab  01c8800000846000  r0 = dm[i2 += m0]; modify pm[i0 += m0]
  0ac  0050940000002e60  r4 = fmul r2, r5; r7 = pm[i0 += m3]
  0ad  00c9d088c60026c0  r2 = mulhs r7, r4; r4 = fabs r6; r3 = pm[i1 += m2]
  0ae  00dc5268220020a0  r7 = mulhs r1, r4; r4 = and r1, r1; r0 = pm[i1 += m1]
  0af  205400004b7fffff  ldi x r5 = 0x4b7fffff
  0b0  01001400009c60c0  r0 = mulhu r0, r5; r3 = dm[i2 += m0]; modify pm[i1 += m2]
  0b1  4080000000000199  call 0x199
  0b2  0055480000000000  r5 = fmul r5, r2
  0b3  60000003000000b7  do 0x0b7 count 3
  0b4  0144c80000000000  r1 = mulfr r3, r2
  0b5  01554400008f2960  r5 = mulfr r5, r1; r1 = dm[i3 += m2]; r4 = pm[i2 += m3]
  0b6  01910e408b808000  cmp r4, r5; modify dm[i0 += m1]
label5:
  0b7  0400000000000000  nop
  0b8  018c9b8660b3aec0  r3 = rot r3, r0; r6 = dm[i1 += m3]; r7 = pm[i1 += m2]
  0b9  000000000083a180  r0 = dm[i1 += m3]; r0 = pm[i3 += m0]
  0ba  60000004000000bc  do 0x0bc count 4
  0bb  0000002e40000000  r7 = fadd r2, r0
label6:
  0bc  10815844e8000000  if vc: r0 = mul r5, r6; r2 = fsub r7, r4
  0bd  0000000000002c00  r6 = pm[i0 += m0]
  0be  46000000000000c0  if lt: jump 0x0c0
  0bf  01051000000021a0  r1 = mulhu r4, r4; r0 = pm[i3 += m1]
label7:
  0c0  0845440000002740  if ge: r1 = fmul r5, r1; r3 = pm[i2 += m2]
  0c1  4a000000000000c5  if le: jump 0x0c5
  0c2  0bc4110c2f3f0000  if le: r6 = fmin r1, r7; dm[i3 += m2] = r7
  0c3  005cd8402e8f0000  r7 = fmul r3, r6; r0 = fsub r1, r7; r1 = dm[i3 += m2]
  0c4  0044dc0000000000  r1 = fmul r3, r7
label8:
  0c5  0f5d9d24e2000000  if vs: r7 = mulfr r6, r7; r2 = fmax r7, r1
  0c6  010c06c888000000  r3 = mulhu r0, r1; r4 = min r4, r4
  0c7  0000000000000000  nop
  0c8  0185188268810000  r1 = fabs r3; r0 = dm[i0 += m2]
  0c9  201800000000ffff  ldi both r6 = 0x0000ffff
  0ca  000000cee72761e0  r7 = fix r7; dm[i3 += m2] = r4; modify pm[i3 += m3]
  0cb  00d04b0442002d00  r4 = mulhs r1, r2; r2 = abs r2; r6 = pm[i2 += m0]
  0cc  60000000000000cd  do 0x0cd count 0
label9:
  0cd  1255dea22e002ae0  if never: r5 = fmul r7, r7; r1 = xor r1, r7; r5 = pm[i1 += m3]
  0ce  000002628e000000  r1 = and r4, r7
  0cf  000002c6c40041c0  r3 = min r6, r2; pm[i3 += m2] = r0
  0d0  2094000000000001  ldi y r5 = 0x00000001
  0d1  00000000013f2940  dm[i3 += m2] = r7; r4 = pm[i2 += m2]
  0d2  080003e2cc000000  nop
  0d3  01cdc80000b80000  r7 = dm[i0 += m0]
  0d4  00544f80c4000000  r5 = fmul r1, r3; r0 = rot r6, r2
  0d5  06811902aeb80000  if lt: r0 = mul r4, r6; r1 = fmin r5, r7; r7 = dm[i0 += m0]
  0d6  004180a062808000  r0 = fmul r6, r0; r0 = fneg r3; r0 = dm[i0 += m1]
  0d7  2104000000000284  ldi pm i1 = 0x0284
  0d8  00000000008a8000  r1 = dm[i1 += m1]
  0d9  0085880000000000  r1 = mul r6, r2
  0da  60000003000000db  do 0x0db count 3
label10:
  0db  0000000000000000  nop
  0dc  005004e422000000  r4 = fmul r0, r1; r2 = float r1
  0dd  0000000000000000  nop
  0de  60000002000000e1  do 0x0e1 count 2
  0df  208c0000c2b0a98e  ldi y r3 = 0xc2b0a98e
  0e0  00000000000060a0  modify pm[i1 += m1]
label11:
  0e1  10c95800000060a0  if vc: r2 = mulhs r5, r6; modify pm[i1 += m1]
  0e2  0000000000928000  r2 = dm[i1 += m1]
  0e3  46000000000000e6  if lt: jump 0x0e6
  0e4  000000a8e2000000  r4 = fneg r7
  0e5  019d5c8aacb88000  r5 = fabs r5; r7 = dm[i0 += m1]
label12:
  0e6  11811c00009f2000  if vc: r3 = dm[i3 += m2]; r0 = pm[i0 += m0]
  0e7  2010000000001f03  ldi both r4 = 0x00001f03
  0e8  0000000000000000  nop
  0e9  000003ae66002d20  r7 = fext r3, r3; r6 = pm[i2 += m1]
  0ea  8000000000000000  nop
  0eb  20100000ffff0000  ldi both r4 = 0xffff0000
  0ec  06000024a8810000  if lt: r2 = fadd r5, r4; r0 = dm[i0 += m2]
  0ed  1351d9082b2022c0  if never: r4 = mulfr r7, r6; r4 = fmin r1, r5; dm[i0 += m0] = r4; r1 = pm[i1 += m2]
  0ee  20840000be18a464  ldi y r1 = 0xbe18a464
  0ef  01dcd70e20000000  r7 = abs r1
  0f0  ea2207b4712032bf  nop (type 7)
  0f1  035c40e825390000  if eq: r7 = mulfr r1, r0; r4 = float r1; dm[i0 += m2] = r7
  0f2  00000062a732a000  fcmp r5, r3; dm[i1 += m1] = r6; r0 = pm[i0 += m0]
  0f3  004cd72020002b00  r3 = fmul r3, r5; r0 = pass r1; r5 = pm[i2 += m0]
  0f4  00dd48ca468725e0  r7 = mulhs r5, r2; r5 = fix r2; r0 = dm[i3 += m2]; r2 = pm[i3 += m3]
  0f5  01558000000060a0  r5 = mulfr r6, r0; modify pm[i1 += m1]
  0f6  000000846d830000  r2 = fabs r3; modify dm[i1 += m2]
  0f7  124158a2cf3c0000  if never: r0 = fmul r5, r6; r1 = fneg r6; dm[i2 += m0] = r7
  0f8  015c144844002160  r7 = mulfr r0, r5; r4 = fsub r2, r2; r0 = pm[i2 += m3]
  0f9  210c0000000002f0  ldi pm i3 = 0x02f0
  0fa  0000012880b26060  r4 = fmax r4, r0; r6 = dm[i1 += m0]; modify pm[i0 += m3]
  0fb  040002408aac8000  if ne: cmp r4, r5; r5 = dm[i2 += m1]
  0fc  0000002064000000  r0 = fadd r3, r2
  0fd  4c00000000000102  if gt: jump 0x102
  0fe  05d4034ea92a23a0  if ne: r7 = lsh r5, r4; dm[i1 += m0] = r5; r1 = pm[i3 += m1]
  0ff  000000ce6137cea0  r7 = fix r3; dm[i3 += m3] = r6; pm[i1 += m1] = r7
  100  000000aa82002de0  r5 = fneg r4; r6 = pm[i3 += m3]
  101  0200006c029144a0  if eq: fcmp r0, r1; r2 = dm[i0 += m2]; pm[i1 += m1] = r2
label13:
  102  00415c00000025e0  r0 = fmul r5, r7; r2 = pm[i3 += m3]
  103  20cc0000000003db  ldi dm i3 = 0x03db
  104  4c80000000000199  if gt: call 0x199
  105  1200000000002d80  if never: r6 = pm[i3 += m0]
  106  064903e6200021c0  if lt: r2 = fmul r4, r0; r0 = pm[i3 += m2]
  107  211c000000000003  ldi pm m3 = 0x0003
  108  0000000000000000  nop
  109  0084440000000000  r1 = mul r1, r1
  10a  400000000000010e  jump 0x10e
  10b  000000c620bd21e0  r3 = fix r1; r7 = dm[i2 += m2]; r0 = pm[i3 += m3]
  10c  00cd980000946040  r3 = mulhs r6, r6; r2 = dm[i2 += m0]; modify pm[i0 += m2]
  10d  0051880000000000  r4 = fmul r6, r2
label14:
  10e  0000000000b22ca0  r6 = dm[i1 += m0]; r6 = pm[i1 += m1]
  10f  0080c80000002120  r0 = mul r3, r2; r0 = pm[i2 += m1]
  110  0e0000aa0e006100  if vs: r5 = fneg r0; modify pm[i2 += m0]
  111  200000007761df3c  ldi both r0 = 0x7761df3c
  112  0200004e4e002620  if eq: r7 = fsub r2, r7; r3 = pm[i0 += m1]
  113  055d5c48c9298000  if ne: r7 = mulfr r5, r7; r4 = fsub r6, r4; dm[i0 += m3] = r5
  114  21c00000d3fa06a0  ldi none
  115  209c000001000001  ldi y r7 = 0x01000001
  116  1051880000000000  if vc: r4 = fmul r6, r2
  117  00dd8e46cc0060a0  r7 = mulhs r6, r3; cmp r6, r6; modify pm[i1 += m1]
  118  0a0002eaeb1c8000  if le: r5 = max r7, r5; dm[i2 += m1] = r3
  119  211800000000fffd  ldi pm m2 = 0xfffd
  11a  00000000000061e0  modify pm[i3 += m3]
  11b  1048100000002960  if vc: r2 = fmul r0, r4; r4 = pm[i2 += m3]
  11c  21c000005057e36c  ldi none
  11d  005d40e06b1d4660  r7 = fmul r5, r0; r0 = float r3; dm[i2 += m2] = r3; pm[i0 += m3] = r3
  11e  01c95c0000004340  pm[i2 += m2] = r1
  11f  5000000000000123  if vc: jump 0x123
  120  00dcc92620002b60  r7 = mulhs r3, r2; r3 = fmax r1, r0; r5 = pm[i2 += m3]
  121  080002a680006180  if ge: r3 = xor r4, r0; modify pm[i3 += m0]
  122  00000020848a6080  r0 = fadd r4, r2; r1 = dm[i1 += m0]; modify pm[i1 += m0]
label15:
  123  2110000000000001  ldi pm m0 = 0x0001
  124  2104000000000288  ldi pm i1 = 0x0288
  125  011c55442ab20000  r7 = mulhu r1, r5; r6 = dm[i1 += m0]
  126  0840d04466000000  if ge: r0 = fmul r3, r4; r2 = fsub r3, r3
  127  0000030a40002be0  r5 = abs r2; r5 = pm[i3 += m3]
  128  2054000058165559  ldi x r5 = 0x58165559
  129  600000010000012b  do 0x12b count 1
  12a  019d9488080060e0  r4 = fabs r0; modify pm[i1 += m3]
label16:
  12b  0d19400000000000  if gt: r6 = mulhu r5, r0
  12c  200400003f800000  ldi both r1 = 0x3f800000
  12d  4000000000000130  jump 0x130
  12e  0a00000000810000  if le: r0 = dm[i0 += m2]
  12f  02d5c3acc6800000  if eq: r5 = mulhs r7, r0; r6 = fext r6, r3; r0 = dm[i0 += m0]
label17:
  130  0c000000000020a0  if gt: r0 = pm[i1 += m1]
  131  21c00000680f1172  ldi none
  132  019c9c40ca004420  r0 = fsub r6, r5; pm[i0 += m1] = r2
  133  09d4490686000000  if ge: r3 = fmin r4, r3
  134  209c0000ffffffff  ldi y r7 = 0xffffffff
  135  0000004c6c0021e0  r6 = fsub r3, r6; r0 = pm[i3 += m3]
  136  0100dc0000000000  r0 = mulhu r3, r7
  137  000000000083e100  r0 = dm[i1 += m3]; modify pm[i2 += m0]
  138  600000020000013d  do 0x13d count 2
  139  005d80282d18c5c0  r7 = fmul r6, r0; r4 = fadd r1, r6; dm[i0 += m1] = r3; pm[i3 += m2] = r2
  13a  20980000ffffffff  ldi y r6 = 0xffffffff
  13b  20840000bedeec00  ldi y r1 = 0xbedeec00
  13c  02911c00012629a0  if eq: r4 = mul r4, r7; dm[i3 += m0] = r4; r4 = pm[i3 += m1]
label18:
  13d  0e0003ec8abd2180  if vs: r7 = dm[i2 += m2]; r0 = pm[i3 += m0]
  13e  600000000000013f  do 0x13f count 0
label19:
  13f  01c116e604006000  r3 = max r0, r2; modify pm[i0 += m0]
  140  01c5550e22a08000  r7 = fmin r1, r1; r4 = dm[i0 += m1]
  141  000002c4ea93c360  r2 = min r7, r5; r2 = dm[i1 += m3]; pm[i2 += m3] = r1
  142  4a00000000000145  if le: jump 0x145
  143  0600000001398000  if lt: dm[i0 += m3] = r7
  144  01158926c0bbe1e0  r5 = mulhu r6, r2; r3 = fmax r6, r0; r7 = dm[i1 += m3]; modify pm[i3 += m3]
label20:
  145  0000026a06002120  r5 = and r0, r3; r0 = pm[i2 += m1]
  146  038954000182a7e0  if eq: modify dm[i1 += m1]; r3 = pm[i3 += m3]
  147  460000000000014b  if lt: jump 0x14b
  148  005895420e000000  r6 = fmul r2, r5
  149  000003ee8f008000  dm[i0 += m1] = r0
  14a  0cd4000000002280  if gt: r5 = mulhs r0, r0; r1 = pm[i1 += m0]
label21:
  14b  0101840000822a00  r0 = mulhu r6, r1; r0 = dm[i1 += m0]; r5 = pm[i0 += m0]
  14c  600000040000014d  do 0x14d count 4
label22:
  14d  0000010ee2a7ae60  r7 = fmin r7, r1; r4 = dm[i3 += m3]; r7 = pm[i0 += m3]
  14e  0c0000a826000000  if gt: r4 = fneg r1
  14f  0059040000000000  r6 = fmul r4, r1
  150  0000002cc4000000  r6 = fadd r6, r2
  151  20c800000000b7d1  ldi dm i2 = 0xb7d1
  152  6000000000000153  do 0x153 count 0
label23:
  153  2058000000000001  ldi x r6 = 0x00000001
  154  0000000000002c40  r6 = pm[i0 += m2]
  155  000002acaa000000  r6 = xor r5, r5
  156  20180000bd90b800  ldi both r6 = 0xbd90b800
  157  0000000000000000  nop
  158  110dc80000838000  if vc: r3 = mulhu r7, r2; r0 = dm[i1 += m3]
  159  0000022e209ce020  r7 = sub r1, r0; r3 = dm[i2 += m1]; modify pm[i0 += m1]
  15a  4c80000000000199  if gt: call 0x199
  15b  084cce26c49f8000  if ge: r3 = fmul r3, r3; r3 = sub r6, r2; r3 = dm[i3 += m3]
  15c  600000040000015f  do 0x15f count 4
  15d  2080000000000020  ldi y r0 = 0x00000020
  15e  1340534c8e000000  if never: r0 = mulfr r1, r4; r6 = lsh r4, r7
label24:
  15f  0add50a6e4bc8000  if le: r7 = mulhs r5, r4; r3 = fneg r7; r7 = dm[i2 += m1]
  160  0c59d80000000000  if gt: r6 = fmul r7, r6
  161  00000120a6a30000  r0 = fmax r5, r3; r4 = dm[i1 += m2]
  162  0000024604002280  cmp r0, r2; r1 = pm[i1 += m0]
  163  00dc940000000000  r7 = mulhs r2, r5
  164  209c00003f7fffff  ldi y r7 = 0x3f7fffff
  165  205c000000000080  ldi x r7 = 0x00000080
  166  0a000026850529e0  if le: r3 = fadd r4, r2; dm[i2 += m2] = r0; r4 = pm[i3 += m3]
  167  0000000000002440  r2 = pm[i0 += m2]
  168  0000000000000000  nop
  169  0000022ce0000000  r6 = sub r7, r0
  16a  0000000000002880  r4 = pm[i1 += m0]
  16b  000002a868000000  r4 = xor r3, r4
  16c  2010000073000000  ldi both r4 = 0x73000000
  16d  00000386698229c0  r3 = rot r3, r4; modify dm[i1 += m0]; r4 = pm[i3 += m2]
  16e  0c4c9fca6e000000  if gt: r3 = fmul r2, r7; r5 = fdep r3, r7
  16f  205000008f68e190  ldi x r4 = 0x8f68e190
  170  0000008aae000000  r5 = fabs r5
  171  6000000400000174  do 0x174 count 4
  172  000000c8e4998000  r4 = fix r7; r3 = dm[i0 += m3]
  173  00959c2a029dac20  r5 = mul r6, r7; r5 = fadd r0, r1; r3 = dm[i2 += m3]; r6 = pm[i0 += m1]
label25:
  174  025d0ce6c9188000  if eq: r7 = fmul r4, r3; r3 = float r6; dm[i0 += m1] = r3
  175  0000034201050000  r1 = lsh r0, r0; dm[i2 += m2] = r0
  176  20c0000000000349  ldi dm i0 = 0x0349
  177  00419cc68d358000  r0 = fmul r6, r7; r3 = fix r4; dm[i2 += m3] = r6
  178  4c80000000000194  if gt: call 0x194
  179  2140000000000000  ldi dm brev = 0x0
  17a  20c0000000000700  ldi dm i0 = 0x0700
  17b  20d0000000000001  ldi dm m0 = 0x0001
  17c  20e0000000000000  ldi dm l0 = 0x0000
  17d  20f0000000000000  ldi dm b0 = 0x0000
  17e  0000000001000000  dm[i0 += m0] = r0
  17f  0000000001080000  dm[i0 += m0] = r1
  180  0000000001100000  dm[i0 += m0] = r2
  181  0000000001180000  dm[i0 += m0] = r3
  182  0000000001200000  dm[i0 += m0] = r4
  183  0000000001280000  dm[i0 += m0] = r5
  184  0000000001300000  dm[i0 += m0] = r6
  185  0000000001380000  dm[i0 += m0] = r7
  186  200c000000000001  ldi both r3 = 0x00000001
  187  2010000000000002  ldi both r4 = 0x00000002
  188  0000000000000000  nop
  189  0114cc0000000000  r5 = mulhu r3, r3
  18a  0294cc0000000000  if eq: r5 = mul r3, r3
  18b  0694d00000000000  if lt: r5 = mul r3, r4
  18c  0118cc0000000000  r6 = mulhu r3, r3
  18d  0e99100000000000  if vs: r6 = mul r4, r4
  18e  0000000000000000  nop
  18f  0000000000000000  nop
  190  0000028aac000000  r5 = or r5, r6
  191  0000000000000000  nop
  192  0000000001280000  dm[i0 += m0] = r5
  193  8040000000000000  halt
sub0:
  194  0f44d92c86000000  if vs: r1 = mulfr r3, r6; r6 = fmax r4, r3
  195  015c480000000000  r7 = mulfr r1, r2
  196  4080000000000199  call 0x199
  197  008010ec4e002e00  r0 = mul r0, r4; r6 = float r2; r7 = pm[i0 += m0]
  198  4100000000000000  return
sub1:
  199  0000000000b5ad00  r6 = dm[i2 += m3]; r6 = pm[i2 += m0]
  19a  0000022c6c958000  r6 = sub r3, r6; r2 = dm[i2 += m3]
  19b  00c1dd4a6e0060a0  r0 = mulhs r7, r7; modify pm[i1 += m1]
  19c  4100000000000000  return
  200  bf501700c0af4400  data
  201  c90f0cc880000000  data
  202  be10af1c42e57800  data
  203  415fe18633800000  data
  204  7f80000100001f03  data
  205  1f80000040000000  data
  206  ffffffff80000000  data
  207  3d4bdac03f800000  data
  208  3f741c00807fffff  data
  209  3fc0000040000002  data
  20a  c3b48675ff7fffff  data
  20b  1f80000000000001  data
  20c  cc87487c0000007f  data
  20d  00000805bd2cd980  data
  20e  ffffffff7f7fffff  data
  20f  3fbca44dbe82f800  data
  210  aaaaaaaa18322352  data
  211  7f80000155555555  data
  212  3e0cce8ed3399cba  data
  213  55555555bf800000  data
  214  7f7fffff40000002  data
  215  b3800000c2eaf929  data
  216  7fc0000000000001  data
  217  3ffffffe80000001  data
  218  aaaaaaaa3f800001  data
  219  007fffff7fc00000  data
  21a  40e92c003fa27c4a  data
  21b  7b7528f1ca6188cc  data
  21c  3f800001000000e0  data
  21d  5d8d40b53d1b1b82  data
  21e  0000000133800000  data
  21f  ffff00003f800000  data
  220  40356289ff7fffff  data
  221  c04f265672a9ad33  data
  222  340000003c8a5c00  data
  223  ff800000807fffff  data
  224  40f4dc0041cec7f0  data
  225  338000004b800001  data
  226  ffc000015e009c19  data
  227  400000003cb755ef  data
  228  5555555500000000  data
  229  ffff000000000805  data
  22a  33800000b3800000  data
  22b  0000008000001f03  data
  22c  007fffff4b800000  data
  22d  00001f033f800001  data
  22e  0000001f0000ffff  data
  22f  be1ea1293e26bd07  data
  230  4b8000010000007f  data
  231  7f8000019a6dc9f1  data
  232  7f80000100000080  data
  233  40264e127fc00000  data
  234  33800001eee40086  data
  235  33800000f6c7c649  data
  236  ff80000000000080  data
  237  c0140d183ca67000  data
  238  3f8000014b7fffff  data
  239  3d087400007fffff  data
  23a  20000000c4d450f8  data
  23b  dd5a7cd1d6891c53  data
  23c  41ec015e4b800000  data
  23d  ae8bade9c2465152  data
  23e  00000020807fffff  data
  23f  3380000140180089  data
  240  0000ffffc04140ed  data
  241  010000016ab1c101  data
  242  2735f01633800001  data
  243  3c31b000c02bcba2  data
  244  814fde9042a53038  data
  245  0000ffff0000ffff  data
  246  4b800000bfa7addb  data
  247  3c874e217fffffff  data
  248  338000004046be2a  data
  249  3cfa1ce77f7fffff  data
  24a  f3ede4366e02a8e9  data
  24b  b3800000c2a73c98  data
  24c  c34a04b46d89351f  data
  24d  c0da31503f800001  data
  24e  e0a1eb363de149a4  data
  24f  7f800000fdf9ca60  data
  250  8000000180800000  data
  251  c35a58c020f8c3e7  data
  252  000000dfffffffff  data
  253  2d5bece120000000  data
  254  3eb52e80ff7fffff  data
  255  434cba4d00000805  data
  256  cf0000004b800000  data
  257  3f87a463cf000000  data
  258  0000ffffcf000000  data
  259  000000804b7fffff  data
  25a  340000003ee67905  data
  25b  c35b809180800000  data
  25c  aaaaaaaabf800000  data
  25d  80000000c22cc0fe  data
  25e  c58e26f400000001  data
  25f  00800000ff800000  data
  260  bce7995934000000  data
  261  3380000033800000  data
  262  0000000089f05fa8  data
  263  c0160e5433800001  data
  264  40851bb53cd5e763  data
  265  4b8000001a161ff4  data
  266  c15c88004344dbd8  data
  267  c070c41c7fc00000  data
  268  bde75c204b800000  data
  269  400000003fc00000  data
  26a  0000000120000000  data
  26b  ff800000bd4c5000  data
  26c  340000003fffffff  data
  26d  807fffff41538800  data
  26e  3cacac00428d1bdb  data
  26f  41d5732e80000000  data
  270  7f800000ffc00001  data
  271  3f80000140fddb58  data
  272  007fffff807fffff  data
  273  000000003fbb2d8d  data
  274  340000000000ffff  data
  275  f72fdd313dddee32  data
  276  000000dfbc34987a  data
  277  bda5516a4b7fffff  data
  278  4b80000133800001  data
  279  3ff8e75d00001f03  data
  27a  1f80000000001f03  data
  27b  ffc0000100000000  data
  27c  8000000000800001  data
  27d  00000080404e8065  data
  27e  1069bf5f00000021  data
  27f  bf24edee33800001  data
  280  730000004131c800  data
  281  007fffff00000020  data
  282  4f00000055555555  data
  283  008000004b7fffff  data
  284  4b7fffff7fffffff  data
  285  be9a2012ffff0000  data
  286  bc4a720b00000080  data
  287  0000001f4b7fffff  data
  288  3f8000003c5e1370  data
  289  3f88a80000000020  data
  28a  000000e000000020  data
  28b  0000ffff00000000  data
  28c  20000000c009aba2  data
  28d  3d9420c893e11543  data
  28e  000000004f000000  data
  28f  ffffffffb3800000  data
  290  7f80000155555555  data
  291  d3f5e600000000df  data
  292  3f7fffff80000000  data
  293  c122d8003f7fffff  data
  294  0000001f40a12a75  data
  295  ff7fffff3d2d1000  data
  296  5555555544bb29ac  data
  297  7fc000003dbff071  data
  298  800000007fffffff  data
  299  bd56300000000001  data
  29a  2d6bea7500800001  data
  29b  7fc000007fc00000  data
  29c  c298700089c089c7  data
  29d  b3800000be9c8241  data
  29e  0000007fbdc64800  data
  29f  4f00000080000000  data
  2a0  0000000000000805  data
  2a1  3fc00000000000e0  data
  2a2  3f7fffff3e62ecab  data
  2a3  00000805d77c22ca  data
  2a4  0000000042ed5b7d  data
  2a5  8080000034000000  data
  2a6  3f1564ab01000001  data
  2a7  c12e880000000020  data
  2a8  00000000ff800000  data
  2a9  c07a080040000000  data
  2aa  3da64ee273000000  data
  2ab  20000000415688af  data
  2ac  bcfd5ee3c0c6dc3d  data
  2ad  7fc00000bdc91000  data
  2ae  423920997f800000  data
  2af  be58d0003dcd0abe  data
  2b0  ffc000013ec092fb  data
  2b1  4b80000000800000  data
  2b2  3fc0000040a83a99  data
  2b3  7300000033800000  data
  2b4  000000dfb3800000  data
  2b5  cf0000000921cea6  data
  2b6  3ca4d067be62e94d  data
  2b7  b380000041c05c00  data
  2b8  3f800002007fffff  data
  2b9  807fffff3c881493  data
  2ba  0000002026bd71be  data
  2bb  aaaaaaaa00800001  data
  2bc  bd44100001000001  data
  2bd  ffc0000100000000  data
  2be  000000df3f800001  data
  2bf  c3442b6bbc0478e7  data
  2c0  73000000bff90ece  data
  2c1  400000003f800001  data
  2c2  00000805b3800000  data
  2c3  bf89eb9f4016daa2  data
  2c4  40af8f3affc00001  data
  2c5  730000001f800000  data
  2c6  3c4d9800437c9013  data
  2c7  bfde49ef7f600c09  data
  2c8  bf1511c23e5ec800  data
  2c9  c281afca1f800000  data
  2ca  00001f037f7fffff  data
  2cb  0000007fcf000000  data
  2cc  807fffff00800001  data
  2cd  aa778b633e110a3c  data
  2ce  73000000000000e0  data
  2cf  b38000003f800000  data
  2d0  7f800001be6d1000  data
  2d1  bf0750003e94798e  data
  2d2  c0e734f93e290a7e  data
  2d3  c198b8003f800001  data
  2d4  3e15698a4b7fffff  data
  2d5  0100000140000000  data
  2d6  73000000007fffff  data
  2d7  ae18a209793fde15  data
  2d8  3f8000003ef0b2c0  data
  2d9  4281fa5233800001  data
  2da  c25364002cbd0a79  data
  2db  73000000bffb3c71  data
  2dc  400000000000001f  data
  2dd  400000003f7fffff  data
  2de  000000018e41f92b  data
  2df  7fc000004f000000  data
  2e0  00000020007fffff  data
  2e1  3f7ffffe4f000000  data
  2e2  cf0000003eaf9fd2  data
  2e3  bd8588003f7fffff  data
  2e4  bef82ea3c1ee1000  data
  2e5  000000e0c2b1e8e4  data
  2e6  3e39a4ef80000001  data
  2e7  000000003d177800  data
  2e8  0000008073000000  data
  2e9  8000000100000805  data
  2ea  205f23e6fcd57745  data
  2eb  bf7308007fffffff  data
  2ec  3f7ffffe80000001  data
  2ed  0100000173000000  data
  2ee  20000000c0bdb000  data
  2ef  807fffff00000001  data
  2f0  7300000033800000  data
  2f1  bdd1ebb100800000  data
  2f2  800000000000001f  data
  2f3  44cb35d734000000  data
  2f4  4b7ffffeaaaaaaaa  data
  2f5  3380000133800001  data
  2f6  400000006ceef727  data
  2f7  c36dae70bef9d517  data
  2f8  000000df80000001  data
  2f9  3f7fffff43b33850  data
  2fa  7f8000012550296c  data
  2fb  000000803d9fc400  data
  2fc  338000003d49f000  data
  2fd  bfff281500800000  data
  2fe  800000003ffffffe  data
  2ff  8080000000000020  data
