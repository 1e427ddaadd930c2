// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c0000000000251  ldi dm i0 = 0x0251
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c4000000000285  ldi dm i1 = 0x0285
  045  20e4000000000017  ldi dm l1 = 0x0017
  046  20f4000000000280  ldi dm b1 = 0x0280
  047  20c800000000e098  ldi dm i2 = 0xe098
  048  20e8000000000004  ldi dm l2 = 0x0004
  049  20f80000000002c0  ldi dm b2 = 0x02c0
  04a  20cc0000000002ee  ldi dm i3 = 0x02ee
  04b  20ec000000000000  ldi dm l3 = 0x0000
  04c  20fc000000000000  ldi dm b3 = 0x0000
  04d  20d0000000000001  ldi dm m0 = 0x0001
  04e  20d4000000000000  ldi dm m1 = 0x0000
  04f  20d800000000fffe  ldi dm m2 = 0xfffe
  050  20dc00000000fffe  ldi dm m3 = 0xfffe
  051  2140000000000004  ldi dm brev = 0x4
  052  2100000000000349  ldi pm i0 = 0x0349
  053  2120000000000000  ldi pm l0 = 0x0000
  054  2130000000000000  ldi pm b0 = 0x0000
  055  210400000000038f  ldi pm i1 = 0x038f
  056  2124000000000010  ldi pm l1 = 0x0010
  057  2134000000000380  ldi pm b1 = 0x0380
  058  210800000000c95a  ldi pm i2 = 0xc95a
  059  2128000000000004  ldi pm l2 = 0x0004
  05a  21380000000003c0  ldi pm b2 = 0x03c0
  05b  210c0000000003e9  ldi pm i3 = 0x03e9
  05c  212c000000000000  ldi pm l3 = 0x0000
  05d  213c000000000000  ldi pm b3 = 0x0000
  05e  2110000000000000  ldi pm m0 = 0x0000
  05f  211400000000fffd  ldi pm m1 = 0xfffd
  060  2118000000000002  ldi pm m2 = 0x0002
  061  211c000000000000  ldi pm m3 = 0x0000
  062  2180000000000004  ldi pm brev = 0x4
  063  20400000bcd19eae  ldi x r0 = 0xbcd19eae
  064  208000001f800000  ldi y r0 = 0x1f800000
  065  204400003fc00000  ldi x r1 = 0x3fc00000
  066  208400001f800000  ldi y r1 = 0x1f800000
  067  204800007f7fffff  ldi x r2 = 0x7f7fffff
  068  20880000d806e6c4  ldi y r2 = 0xd806e6c4
  069  204c00003f6e94ef  ldi x r3 = 0x3f6e94ef
  06a  208c0000b3800000  ldi y r3 = 0xb3800000
  06b  2050000029b614eb  ldi x r4 = 0x29b614eb
  06c  209000003f800000  ldi y r4 = 0x3f800000
  06d  205400003de6014b  ldi x r5 = 0x3de6014b
  06e  2094000034000000  ldi y r5 = 0x34000000
  06f  205800007f800000  ldi x r6 = 0x7f800000
  070  209800000000001f  ldi y r6 = 0x0000001f
  071  205c00003f7fffff  ldi x r7 = 0x3f7fffff
  072  209c00003f823dfe  ldi y r7 = 0x3f823dfe
  073  0000000000000000  nop
  074  0000000000000000  nop
  075  0000024000000000  cmp r0, r0
  076  21c00000c37eafcb  ldi none
  077  4080000000000176  call 0x176
  078  500000000000007c  if vc: jump 0x07c
  079  0000000000ba2e60  r7 = dm[i1 += m0]; r7 = pm[i0 += m3]
  07a  000000620386a320  fcmp r0, r1; modify dm[i3 += m1]; r1 = pm[i2 += m1]
  07b  000000000183a700  modify dm[i1 += m3]; r3 = pm[i2 += m0]
label1:
  07c  204800000000001f  ldi x r2 = 0x0000001f
  07d  01c9510e40000000  r7 = fmin r2, r0
  07e  0000006e28004560  fcmp r1, r4; pm[i2 += m3] = r2
  07f  000000e60a81ad80  r3 = float r0; r0 = dm[i0 += m3]; r6 = pm[i3 += m0]
  080  004540a68a83a240  r1 = fmul r5, r0; r3 = fneg r4; r0 = dm[i1 += m3]; r1 = pm[i0 += m2]
  081  0000022ce69faf20  r6 = sub r7, r3; r3 = dm[i3 += m3]; r7 = pm[i2 += m1]
  082  005057aca4000000  r4 = fmul r1, r5; r6 = fext r5, r2
  083  12514c8aecbca440  if never: r4 = fmul r5, r3; r5 = fabs r7; r7 = dm[i2 += m1]; r2 = pm[i0 += m2]
  084  6000000500000087  do 0x087 count 5
  085  2048000000800001  ldi x r2 = 0x00800001
  086  0000002844000000  r4 = fadd r2, r2
label2:
  087  000002a20f238000  r1 = xor r0, r7; dm[i1 += m3] = r4
  088  20d400000000fffd  ldi dm m1 = 0xfffd
  089  210c0000000003e1  ldi pm i3 = 0x03e1
  08a  600000020000008c  do 0x08c count 2
  08b  00dc440000002200  r7 = mulhs r1, r1; r1 = pm[i0 += m0]
label3:
  08c  011cd8000129a3c0  r7 = mulhu r3, r6; dm[i0 += m3] = r5; r1 = pm[i3 += m2]
  08d  20d4000000000001  ldi dm m1 = 0x0001
  08e  0000000000002d80  r6 = pm[i3 += m0]
  08f  0400000000aba1c0  if ne: r5 = dm[i1 += m3]; r0 = pm[i3 += m2]
  090  6000000500000095  do 0x095 count 5
  091  000000000098a340  r3 = dm[i0 += m1]; r1 = pm[i2 += m2]
  092  000000c46c002c40  r2 = fix r3; r6 = pm[i0 += m2]
  093  000002e8ec920000  r4 = max r7, r6; r2 = dm[i1 += m0]
  094  005d1086e1850000  r7 = fmul r4, r4; r3 = fabs r7; modify dm[i2 += m2]
label4:
  095  00000000009a26a0  r3 = dm[i1 += m0]; r3 = pm[i1 += m1]
  096  600000030000009a  do 0x09a count 3
  097  00948f4c25868000  r5 = mul r2, r3; r6 = lsh r1, r2; modify dm[i3 += m1]
  098  0000010229810000  r1 = fmin r1, r4; modify dm[i0 += m2]
  099  20080000ffffffff  ldi both r2 = 0xffffffff
label5:
  09a  00819c00008e8000  r0 = mul r6, r7; r1 = dm[i3 += m1]
  09b  440000000000009d  if ne: jump 0x09d
  09c  0049d8000128a460  r2 = fmul r7, r6; dm[i0 += m1] = r5; r2 = pm[i0 += m3]
label6:
  09d  000003a687852020  r3 = fext r4, r3; modify dm[i2 += m2]; r0 = pm[i0 += m1]
  09e  0000000000002900  r4 = pm[i2 += m0]
  09f  000002a8e6000000  r4 = xor r7, r3
  0a0  20100000563f9686  ldi both r4 = 0x563f9686
  0a1  0050100000000000  r4 = fmul r0, r4
  0a2  00000028a6000000  r4 = fadd r5, r3
  0a3  120002444492cc20  if never: cmp r2, r2; r2 = dm[i1 += m1]; pm[i0 += m1] = r6
  0a4  4e000000000000a7  if vs: jump 0x0a7
  0a5  0c000326248a24a0  if gt: r3 = pass r1; r1 = dm[i1 += m0]; r2 = pm[i1 += m1]
  0a6  01190a6e4e000000  r6 = mulhu r4, r2; r7 = and r2, r7
label7:
  0a7  20540000bd0d025b  ldi x r5 = 0xbd0d025b
  0a8  02d5980000002580  if eq: r5 = mulhs r6, r6; r2 = pm[i3 += m0]
  0a9  00000000000023e0  r1 = pm[i3 += m3]
  0aa  4080000000000176  call 0x176
  0ab  42000000000000b0  if eq: jump 0x0b0
  0ac  00451204ae000000  r1 = fmul r4, r4; r2 = add r5, r7
  0ad  020000eaa8002ea0  if eq: r5 = float r5; r7 = pm[i1 += m1]
  0ae  0000024682000000  cmp r4, r1
  0af  01c9cfa8a0a3c6c0  r4 = fext r5, r0; r4 = dm[i1 += m3]; pm[i1 += m2] = r3
label8:
  0b0  0048cc0000002a00  r2 = fmul r3, r3; r5 = pm[i0 += m0]
  0b1  009c90000133a180  r7 = mul r2, r4; dm[i1 += m3] = r6; r0 = pm[i3 += m0]
  0b2  075894482c8f4f20  if lt: r6 = mulfr r2, r5; r4 = fsub r1, r6; r1 = dm[i3 += m2]; pm[i2 += m1] = r7
  0b3  0000004eae000000  r7 = fsub r5, r7
  0b4  e09138ef66c04907  nop (type 7)
  0b5  0e000324858026c0  if vs: r2 = pass r4; modify dm[i0 += m0]; r3 = pm[i1 += m2]
  0b6  004c164ca4000000  r3 = fmul r0, r5; cmp r5, r2
  0b7  60000001000000b8  do 0x0b8 count 1
label9:
  0b8  004d180001128000  r3 = fmul r4, r6; dm[i1 += m1] = r2
  0b9  0000012e80882180  r7 = fmax r4, r0; r1 = dm[i0 += m0]; r0 = pm[i3 += m0]
  0ba  4080000000000176  call 0x176
  0bb  0000032269248000  r1 = pass r3; dm[i2 += m1] = r4
  0bc  208c0000ffff0000  ldi y r3 = 0xffff0000
  0bd  0000000000002100  r0 = pm[i2 += m0]
  0be  000002a046000000  r0 = xor r2, r3
  0bf  20000000be63c109  ldi both r0 = 0xbe63c109
  0c0  04000268c9190000  if ne: r4 = and r6, r4; dm[i0 += m2] = r3
  0c1  0f8dc2420b138000  if vs: cmp r0, r5; dm[i1 += m3] = r2
  0c2  0000000000000000  nop
  0c3  005ddcca4c92a2e0  r7 = fmul r7, r7; r5 = fix r2; r2 = dm[i1 += m1]; r1 = pm[i1 += m3]
  0c4  4480000000000176  if ne: call 0x176
  0c5  50000000000000c9  if vc: jump 0x0c9
  0c6  01cd5bae06000000  r7 = fext r0, r3
  0c7  0000000000000000  nop
  0c8  0c0003cacc000000  if gt: r5 = fdep r6, r6
label10:
  0c9  46000000000000cc  if lt: jump 0x0cc
  0ca  005900a024000000  r6 = fmul r4, r0; r0 = fneg r1
  0cb  018d1c68a084cc80  fcmp r5, r0; r0 = dm[i2 += m1]; pm[i1 += m0] = r6
label11:
  0cc  040000000113afa0  if ne: dm[i1 += m3] = r2; r7 = pm[i3 += m1]
  0cd  00990800000021a0  r6 = mul r4, r2; r0 = pm[i3 += m1]
  0ce  60000000000000d0  do 0x0d0 count 0
  0cf  000003002917cc60  r0 = abs r1; dm[i3 += m3] = r2; pm[i0 += m3] = r6
label12:
  0d0  08584f46612d0000  if ge: r6 = fmul r1, r3; r3 = lsh r3, r0; dm[i2 += m2] = r5
  0d1  0081880000940000  r0 = mul r6, r2; r2 = dm[i2 += m0]
  0d2  2014000000800000  ldi both r5 = 0x00800000
  0d3  8160000000000000  nop
  0d4  0d541f4089822e60  if gt: r5 = mulfr r0, r7; r0 = lsh r4, r4; modify dm[i1 += m0]; r7 = pm[i0 += m3]
  0d5  0118936ea9378000  r6 = mulhu r2, r4; r7 = ash r5, r4; dm[i3 += m3] = r6
  0d6  20980000aae3f94d  ldi y r6 = 0xaae3f94d
  0d7  60000001000000db  do 0x0db count 1
  0d8  0000032e4b0fe1c0  r7 = pass r2; dm[i3 += m3] = r1; modify pm[i3 += m2]
  0d9  01148ec2c8000000  r5 = mulhu r2, r3; r1 = min r6, r4
  0da  20100000bcf0f141  ldi both r4 = 0xbcf0f141
label13:
  0db  00dcd86aae002ee0  r7 = mulhs r3, r6; fcmp r5, r7; r7 = pm[i1 += m3]
  0dc  20cc0000000002f2  ldi dm i3 = 0x02f2
  0dd  00481342a2002a40  r2 = fmul r0, r4; r1 = lsh r5, r1; r5 = pm[i0 += m2]
  0de  01d04c00008c0000  r1 = dm[i2 += m0]
  0df  201800000000ffff  ldi both r6 = 0x0000ffff
  0e0  80e0000000000000  nop
  0e1  211000000000fffd  ldi pm m0 = 0xfffd
  0e2  000001042a002de0  r2 = fmin r1, r5; r6 = pm[i3 += m3]
  0e3  00580fa020000000  r6 = fmul r0, r3; r0 = fext r1, r0
  0e4  005444aae8000000  r5 = fmul r1, r1; r5 = fneg r7
  0e5  000003e4e08a2d00  r1 = dm[i1 += m0]; r6 = pm[i2 += m0]
  0e6  205400007fffffff  ldi x r5 = 0x7fffffff
  0e7  fd433b0d4b99e264  nop (type 7)
  0e8  60000003000000ed  do 0x0ed count 3
  0e9  000002644a000000  r2 = and r2, r5
  0ea  60000003000000ec  do 0x0ec count 3
  0eb  0199cc0000918000  r2 = dm[i0 += m3]
label15:
  0ec  020002a640a9a580  if eq: r3 = xor r2, r0; r5 = dm[i0 += m3]; r2 = pm[i3 += m0]
label14:
  0ed  000000e8c9008000  r4 = float r6; dm[i0 += m1] = r0
  0ee  0151cfa42c002520  r4 = mulfr r7, r3; r2 = fext r1, r6; r2 = pm[i2 += m1]
  0ef  0000000000000000  nop
  0f0  010c18000093a7c0  r3 = mulhu r0, r6; r2 = dm[i1 += m3]; r3 = pm[i3 += m2]
  0f1  000003a46aa9c620  r2 = fext r3, r5; r5 = dm[i0 += m3]; pm[i0 += m1] = r3
  0f2  079cd74c46000000  if lt: r6 = lsh r2, r3
  0f3  0e50980001048000  if vs: r4 = fmul r2, r6; dm[i2 += m1] = r0
  0f4  60000001000000f9  do 0x0f9 count 1
  0f5  00d1014e0e002be0  r4 = mulhs r4, r0; r5 = pm[i3 += m3]
  0f6  10945c0000006140  if vc: r5 = mul r1, r7; modify pm[i2 += m2]
  0f7  03cc800000000000  nop
  0f8  000003c6aaab8000  r3 = fdep r5, r5; r5 = dm[i1 += m3]
label16:
  0f9  205400004b7ffffe  ldi x r5 = 0x4b7ffffe
  0fa  0000000001100000  dm[i0 += m0] = r2
  0fb  0000006a8f0f2020  fcmp r4, r7; dm[i3 += m2] = r1; r0 = pm[i0 += m1]
  0fc  2050000041c85b41  ldi x r4 = 0x41c85b41
  0fd  20840000408c2175  ldi y r1 = 0x408c2175
  0fe  21c000000d4534a1  ldi none
  0ff  210800000000e7ff  ldi pm i2 = 0xe7ff
  100  018d0ccc82a046a0  r6 = fix r4; r4 = dm[i0 += m0]; pm[i1 += m1] = r3
  101  201c0000a008e063  ldi both r7 = 0xa008e063
  102  2050000073000000  ldi x r4 = 0x73000000
  103  01490d04800025e0  r2 = mulfr r4, r3; r2 = fmin r4, r0; r2 = pm[i3 += m3]
  104  020003682cb40000  if eq: r4 = ash r1, r6; r6 = dm[i2 += m0]
  105  0d4993a0cf03aa80  if gt: r2 = mulfr r6, r4; r0 = fext r6, r7; dm[i1 += m3] = r0; r5 = pm[i1 += m0]
  106  4280000000000171  if eq: call 0x171
  107  01d1dca80e004ea0  r4 = fneg r0; pm[i1 += m1] = r7
  108  600000000000010d  do 0x10d count 0
  109  01dc966843050000  r4 = and r2, r1; dm[i2 += m2] = r0
  10a  600000020000010c  do 0x10c count 2
  10b  1088c80000000000  if vc: r2 = mul r3, r2
label18:
  10c  0000034e42ab8000  r7 = lsh r2, r1; r5 = dm[i1 += m3]
label17:
  10d  00000140c4998000  r3 = dm[i0 += m3]
  10e  4400000000000113  if ne: jump 0x113
  10f  0000014684000000  nop
  110  0000032ece000000  r7 = pass r6
  111  0000000000000000  nop
  112  0d8856c88ca40000  if gt: r4 = min r4, r6; r4 = dm[i2 += m0]
label19:
  113  204000005398fa15  ldi x r0 = 0x5398fa15
  114  008c4c0001212920  r3 = mul r1, r3; dm[i0 += m2] = r4; r4 = pm[i2 += m1]
  115  080003c8e6b88000  if ge: r4 = fdep r7, r3; r7 = dm[i0 += m1]
  116  0f0192ec86000000  if vs: r0 = mulhu r6, r4; r6 = max r4, r3
  117  000000c4c181c5a0  r2 = fix r6; modify dm[i0 += m3]; pm[i3 += m1] = r2
  118  0000006c2e004040  fcmp r1, r7; pm[i0 += m2] = r0
  119  100003284c000000  if vc: r4 = pass r2
  11a  0345000000a7a180  if eq: r1 = mulfr r4, r0; r4 = dm[i3 += m3]; r0 = pm[i3 += m0]
  11b  0000000000002560  r2 = pm[i2 += m3]
  11c  01d1cc0000b50000  r6 = dm[i2 += m2]
  11d  01015c000097aaa0  r0 = mulhu r5, r7; r2 = dm[i3 += m3]; r5 = pm[i1 += m1]
  11e  0200000000a8e080  if eq: r5 = dm[i0 += m1]; modify pm[i1 += m0]
  11f  4280000000000171  if eq: call 0x171
  120  0000030c86a96020  r6 = abs r4; r5 = dm[i0 += m2]; modify pm[i0 += m1]
  121  0000020806006180  r4 = add r0, r3; modify pm[i3 += m0]
  122  0044c426e6962060  r1 = fmul r3, r1; r3 = fadd r7, r3; r2 = dm[i3 += m0]; r0 = pm[i0 += m3]
  123  0000000000000000  nop
  124  4e00000000000126  if vs: jump 0x126
  125  00000000011f0000  dm[i3 += m2] = r3
label20:
  126  0000000000002420  r2 = pm[i0 += m1]
  127  000002a460000000  r2 = xor r3, r0
  128  20080000406dd400  ldi both r2 = 0x406dd400
  129  0194d6c40a002320  r2 = min r0, r5; r1 = pm[i2 += m1]
  12a  0000000000bf8000  r7 = dm[i3 += m3]
  12b  0199c4c8ae862700  r4 = fix r5; r0 = dm[i3 += m0]; r3 = pm[i2 += m0]
  12c  0000000000000000  nop
  12d  01dccac4ea000000  r2 = min r7, r5
  12e  019498682a0025e0  fcmp r1, r5; r2 = pm[i3 += m3]
  12f  0ec1d40000000000  if vs: r0 = mulhs r7, r5
  130  20100000b3800000  ldi both r4 = 0xb3800000
  131  4480000000000176  if ne: call 0x176
  132  08c81c0000002020  if ge: r2 = mulhs r0, r7; r0 = pm[i0 += m1]
  133  0e51840000a36000  if vs: r4 = fmul r6, r1; r4 = dm[i1 += m2]; modify pm[i0 += m0]
  134  0000000000004300  pm[i2 += m0] = r1
  135  204400003f4bc800  ldi x r1 = 0x3f4bc800
  136  00ccc40000000000  r3 = mulhs r3, r1
  137  4c80000000000176  if gt: call 0x176
  138  600000040000013d  do 0x13d count 4
  139  20040000007fffff  ldi both r1 = 0x007fffff
  13a  01cdc000009aac60  r3 = dm[i1 += m1]; r6 = pm[i0 += m3]
  13b  20180000b3800000  ldi both r6 = 0xb3800000
  13c  209000003f800000  ldi y r4 = 0x3f800000
label21:
  13d  0000000000002d60  r6 = pm[i2 += m3]
  13e  000003eec8000000  nop
  13f  4000000000000144  jump 0x144
  140  00c0cc0000a70000  r0 = mulhs r3, r3; r4 = dm[i3 += m2]
  141  0000000000006020  modify pm[i0 += m1]
  142  01d0df4c891a2960  r6 = lsh r4, r4; dm[i1 += m0] = r3; r4 = pm[i2 += m3]
  143  0800000001198000  if ge: dm[i0 += m3] = r3
label22:
  144  000003a085234600  r0 = fext r4, r2; dm[i1 += m2] = r4; pm[i0 += m0] = r3
  145  5200000000000147  if never: jump 0x147
  146  000000e6c2a98000  r3 = float r6; r5 = dm[i0 += m3]
label23:
  147  0a0000cce8bb2460  if le: r6 = fix r7; r7 = dm[i1 += m2]; r2 = pm[i0 += m3]
  148  0000000001112980  dm[i0 += m2] = r2; r4 = pm[i3 += m0]
  149  0000000000ad2580  r5 = dm[i2 += m2]; r2 = pm[i3 += m0]
  14a  04cc0664c0002900  if ne: r3 = mulhs r0, r1; r2 = and r6, r0; r4 = pm[i2 += m0]
  14b  4000000000000150  jump 0x150
  14c  0000000000000000  nop
  14d  0000006002b827e0  fcmp r0, r1; r7 = dm[i0 += m0]; r3 = pm[i3 += m3]
  14e  0400000000b1a3a0  if ne: r6 = dm[i0 += m3]; r1 = pm[i3 += m1]
  14f  019103e6e6bf8000  r7 = dm[i3 += m3]
label24:
  150  00000000010d8000  dm[i2 += m3] = r1
  151  201400003e187bb7  ldi both r5 = 0x3e187bb7
  152  20040000ba3f4e00  ldi both r1 = 0xba3f4e00
  153  4e00000000000155  if vs: jump 0x155
  154  000002ee22000000  r7 = max r1, r1
label25:
  155  005c80e220be0000  r7 = fmul r2, r0; r1 = float r1; r7 = dm[i3 += m0]
  156  2140000000000000  ldi dm brev = 0x0
  157  20c0000000000600  ldi dm i0 = 0x0600
  158  20d0000000000001  ldi dm m0 = 0x0001
  159  20e0000000000000  ldi dm l0 = 0x0000
  15a  20f0000000000000  ldi dm b0 = 0x0000
  15b  0000000001000000  dm[i0 += m0] = r0
  15c  0000000001080000  dm[i0 += m0] = r1
  15d  0000000001100000  dm[i0 += m0] = r2
  15e  0000000001180000  dm[i0 += m0] = r3
  15f  0000000001200000  dm[i0 += m0] = r4
  160  0000000001280000  dm[i0 += m0] = r5
  161  0000000001300000  dm[i0 += m0] = r6
  162  0000000001380000  dm[i0 += m0] = r7
  163  200c000000000001  ldi both r3 = 0x00000001
  164  2010000000000002  ldi both r4 = 0x00000002
  165  0000000000000000  nop
  166  0114cc0000000000  r5 = mulhu r3, r3
  167  0294cc0000000000  if eq: r5 = mul r3, r3
  168  0694d00000000000  if lt: r5 = mul r3, r4
  169  0118cc0000000000  r6 = mulhu r3, r3
  16a  0e99100000000000  if vs: r6 = mul r4, r4
  16b  0000000000000000  nop
  16c  0000000000000000  nop
  16d  0000028aac000000  r5 = or r5, r6
  16e  0000000000000000  nop
  16f  0000000001280000  dm[i0 += m0] = r5
  170  8040000000000000  halt
sub0:
  171  01d8cd022a004ba0  r1 = fmin r1, r5; pm[i3 += m1] = r5
  172  019d4c0000818000  r0 = dm[i0 += m3]
  173  4080000000000176  call 0x176
  174  10000000010f0000  if vc: dm[i3 += m2] = r1
  175  4100000000000000  return
sub1:
  176  10000360cd800000  if vc: r0 = ash r6, r6; modify dm[i0 += m0]
  177  000000000112aee0  dm[i1 += m1] = r2; r7 = pm[i1 += m3]
  178  4100000000000000  return
  300  0000007f34000000  data
  301  aaaaaaaabe95d410  data
  302  3fc000003fa83f55  data
  303  b38000003b930efa  data
  304  b3800000807fffff  data
  305  80000000432d4fcf  data
  306  3c160b590000001f  data
  307  3e88b8efcf000000  data
  308  be64cf9b9bc12685  data
  309  7f80000000000805  data
  30a  c286fc003f800001  data
  30b  000000e0417b8c1b  data
  30c  5555555500000000  data
  30d  0080000178c980a3  data
  30e  b38000003f7fffff  data
  30f  b380000040000000  data
  310  cf0000004010b480  data
  311  730000001520a160  data
  312  0000000080000000  data
  313  800000007f800000  data
  314  3c248d0600000805  data
  315  42a3b00000000000  data
  316  3e9cd0b53f800002  data
  317  8000000033800001  data
  318  44de2a39e50dd913  data
  319  405d24b9bf800000  data
  31a  34000000c37f6b3f  data
  31b  5bc4568a5bac6ab4  data
  31c  7f8000004364a400  data
  31d  80000000436e814a  data
  31e  7300000034000000  data
  31f  c19c7408c3675189  data
  320  33800000e751a07b  data
  321  3380000055555555  data
  322  c163080000000020  data
  323  41ccee3921f6e323  data
  324  b38000003d47c38a  data
  325  3f80000033800001  data
  326  cf000000421038b4  data
  327  73000000ff800000  data
  328  be5e2ff23f800000  data
  329  4b800000bd42b000  data
  32a  ffc0000140000001  data
  32b  b38000000000007f  data
  32c  42b04548bfa20800  data
  32d  1f8000001f800000  data
  32e  3ca177daee2b8b2b  data
  32f  000000df40000000  data
  330  00001f0380800000  data
  331  8d6b86700000001f  data
  332  b3800000ffc00001  data
  333  40000000c1b082fe  data
  334  40000000ffffffff  data
  335  00000000ff7fffff  data
  336  000000807d1b1827  data
  337  80000000cf000000  data
  338  3f87ee63c067b000  data
  339  b380000040c76a08  data
  33a  3f800001807fffff  data
  33b  36e47e6451b1edb7  data
  33c  34000000bfc2d073  data
  33d  7fffffff90ea045a  data
  33e  e34b99081563841e  data
  33f  0000002155555555  data
  340  338000013ffffffe  data
  341  000000003d2d94d6  data
  342  555555553fc00000  data
  343  3e734dea80000000  data
  344  807fffff5c1b87f6  data
  345  20000000c2ea413a  data
  346  4b7fffff0000001f  data
  347  ed17c16540000000  data
  348  3f8000013f70b4e1  data
  349  7fc00000be7d5250  data
  34a  e18b4b05bc410633  data
  34b  aaaaaaaa20000000  data
  34c  00001f0380000001  data
  34d  800000005defd615  data
  34e  3eea40a40000ffff  data
  34f  007fffff80800000  data
  350  4b7fffff4220d7c7  data
  351  ffc0000100000000  data
  352  d4ae9c2a73000000  data
  353  4275fb2c3e024747  data
  354  3ea33ce9497f3afd  data
  355  3f8000033f976034  data
  356  4b8000007f800000  data
  357  bfa1a6679eebf4ba  data
  358  00000000007fffff  data
  359  3f1b4800aa22cb36  data
  35a  0000080580000000  data
  35b  3400000000001f03  data
  35c  2000000040735468  data
  35d  bf8059e900000000  data
  35e  3d7415a600000080  data
  35f  000000804f000000  data
  360  3f800001bde17361  data
  361  7da1b7d1007fffff  data
  362  3f800000b3dd7883  data
  363  34000000b3800000  data
  364  33800000b3800000  data
  365  3e871d953f800000  data
  366  42404800423dc88d  data
  367  68418738c2604d54  data
  368  3ffffffe3dea5c00  data
  369  007fffffd532fadc  data
  36a  3e999000c2406d3c  data
  36b  c25504003f70cc7b  data
  36c  34000000079e0ee6  data
  36d  414a5eb734000000  data
  36e  bf961cac3f800001  data
  36f  7f800001ff800000  data
  370  0000000009e27e9e  data
  371  3ffe72183d943000  data
  372  7fc000005b9eed5d  data
  373  0000ffff40000000  data
  374  1f800000bf800000  data
  375  3ec6e32f7f7fffff  data
  376  3f7ffffe3f800001  data
  377  000000003f800000  data
  378  00000000000000df  data
  379  91686e1a1f800000  data
  37a  000000014b800000  data
  37b  00001f03fbffd334  data
  37c  b3800000409631f1  data
  37d  3f7fffff4b800001  data
  37e  8000000176c4ec2d  data
  37f  07a8615900000020  data
  380  4b800000cefc1b7f  data
  381  40e5e4bf00800001  data
  382  3380000000001f03  data
  383  000000e03ee8a89b  data
  384  d7b691de8afe0c0d  data
  385  944fb0b40000001f  data
  386  be028c15c1483000  data
  387  82c44682ff800000  data
  388  7fffffffbcfbca06  data
  389  42346ca13f7fffff  data
  38a  c0493a8f00000001  data
  38b  bef0fe45000000e0  data
  38c  4f000000bcf79000  data
  38d  4180fb9740ec8a82  data
  38e  01000001bcb6ecdf  data
  38f  6ea9207abd94b000  data
  390  3fc8d5e2aaaaaaaa  data
  391  bf5ff00033800000  data
  392  b380000000000080  data
  393  00800000425f5d22  data
  394  95e985313f800000  data
  395  4b7fffff33800000  data
  396  338000017f800001  data
  397  34000000c0d69000  data
  398  0000001f3cf7e800  data
  399  bc39780000000001  data
  39a  31590521000000e0  data
  39b  ffc00001bf72370c  data
  39c  00000000bf975c5c  data
  39d  3f7ffffe007fffff  data
  39e  00000000ff800000  data
  39f  c126dc007fc00000  data
  3a0  00000001bf800000  data
  3a1  c3ec0dc201000001  data
  3a2  0000007fffffffff  data
  3a3  340000007f800001  data
  3a4  40c1e80055555555  data
  3a5  557b0210ff800000  data
  3a6  800000007f800001  data
  3a7  ffff0000b3800000  data
  3a8  fd5ef7c280800000  data
  3a9  3c92dc004f000000  data
  3aa  1f8000007f800000  data
  3ab  c346925133800000  data
  3ac  7f8000004242d18a  data
  3ad  800000003fc00000  data
  3ae  86b721b73e61f800  data
  3af  0000ffff3fd2f8aa  data
  3b0  007fffff00000001  data
  3b1  400000007f800000  data
  3b2  1ac400933c61563a  data
  3b3  7fffffff807fffff  data
  3b4  3dfbec437f800001  data
  3b5  000000014b7fffff  data
  3b6  b38000000deb9838  data
  3b7  00000001434cf000  data
  3b8  3f80000134000000  data
  3b9  3f80000033800000  data
  3ba  3f800001bf800000  data
  3bb  aaaaaaaa7f800000  data
  3bc  ad27d8ad00000001  data
  3bd  0000ffff80000001  data
  3be  2deba84e4b800000  data
  3bf  3ea22c0069519b41  data
  3c0  0100000180000000  data
  3c1  40000002bd90a400  data
  3c2  80000000ff7fffff  data
  3c3  ff80000000000001  data
  3c4  bd303800bf800000  data
  3c5  7f7fffff35198f2c  data
  3c6  3f8000004b800001  data
  3c7  ffc0000177a38b2f  data
  3c8  2d0de7c1bf800000  data
  3c9  3e43abf5807fffff  data
  3ca  20000000807fffff  data
  3cb  0000080541906400  data
  3cc  cf00000042c93024  data
  3cd  3380000080000001  data
  3ce  76c63aa98f37c5e8  data
  3cf  bd72b80000800000  data
  3d0  41e829ae4b800000  data
  3d1  cf000000cca5dc0a  data
  3d2  4000000200000001  data
  3d3  000000003eeb9ab1  data
  3d4  7fc0000000000021  data
  3d5  4b7fffff3d9e2b67  data
  3d6  200000003f800000  data
  3d7  1d5e7fe04f000000  data
  3d8  7300000000000020  data
  3d9  000000e0bd39faac  data
  3da  7f7fffff3ca71773  data
  3db  1f8000007fffffff  data
  3dc  7b7c4e46581157f5  data
  3dd  7fffffff33800000  data
  3de  01000001000000e0  data
  3df  3cfeed6500000001  data
  3e0  bdb481e63f7ffffe  data
  3e1  7f7fffff00800001  data
  3e2  fa00db5b3e6e1000  data
  3e3  3fc0000042cc991a  data
  3e4  bd478c004b7ffffd  data
  3e5  000000df3e4a173b  data
  3e6  b3800000b3800000  data
  3e7  bc66f97e7f800000  data
  3e8  ae2438084b7fffff  data
  3e9  bd0ad800ffffffff  data
  3ea  9ed25b064b800000  data
  3eb  3f7fffff3f800001  data
  3ec  34000000ff800000  data
  3ed  bce62f493d86b800  data
  3ee  4b7ffffe00000000  data
  3ef  0000001fb3800000  data
  3f0  aaaaaaaa0000ffff  data
  3f1  0000007f0000007f  data
  3f2  0000002100000080  data
  3f3  00800000c3659fdd  data
  3f4  4b800000007fffff  data
  3f5  4400455a7f800000  data
  3f6  0000000055555555  data
  3f7  c2ca1304c305fc00  data
  3f8  bc17659eff800000  data
  3f9  be28cdca33800000  data
  3fa  3c543c003f800001  data
  3fb  3f80000138722466  data
  3fc  4b7fffff7fc00000  data
  3fd  1f80000034000000  data
  3fe  7f7fffff40000000  data
  3ff  75a9ecf6bf395b15  data
