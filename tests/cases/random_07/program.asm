// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c000000000004d  ldi dm i0 = 0x004d
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c4000000000084  ldi dm i1 = 0x0084
  045  20e4000000000012  ldi dm l1 = 0x0012
  046  20f4000000000080  ldi dm b1 = 0x0080
  047  20c8000000001615  ldi dm i2 = 0x1615
  048  20e8000000000008  ldi dm l2 = 0x0008
  049  20f80000000000c0  ldi dm b2 = 0x00c0
  04a  20cc0000000000ed  ldi dm i3 = 0x00ed
  04b  20ec000000000000  ldi dm l3 = 0x0000
  04c  20fc000000000000  ldi dm b3 = 0x0000
  04d  20d0000000000002  ldi dm m0 = 0x0002
  04e  20d4000000000000  ldi dm m1 = 0x0000
  04f  20d8000000000001  ldi dm m2 = 0x0001
  050  20dc000000000000  ldi dm m3 = 0x0000
  051  2140000000000004  ldi dm brev = 0x4
  052  210000000000034c  ldi pm i0 = 0x034c
  053  2120000000000000  ldi pm l0 = 0x0000
  054  2130000000000000  ldi pm b0 = 0x0000
  055  2104000000000382  ldi pm i1 = 0x0382
  056  2124000000000009  ldi pm l1 = 0x0009
  057  2134000000000380  ldi pm b1 = 0x0380
  058  2108000000009438  ldi pm i2 = 0x9438
  059  2128000000000008  ldi pm l2 = 0x0008
  05a  21380000000003c0  ldi pm b2 = 0x03c0
  05b  210c0000000003e6  ldi pm i3 = 0x03e6
  05c  212c000000000000  ldi pm l3 = 0x0000
  05d  213c000000000000  ldi pm b3 = 0x0000
  05e  211000000000ffff  ldi pm m0 = 0xffff
  05f  2114000000000000  ldi pm m1 = 0x0000
  060  2118000000000000  ldi pm m2 = 0x0000
  061  211c00000000ffff  ldi pm m3 = 0xffff
  062  2180000000000004  ldi pm brev = 0x4
  063  20400000b3800000  ldi x r0 = 0xb3800000
  064  208000003f800001  ldi y r0 = 0x3f800001
  065  20440000b3800000  ldi x r1 = 0xb3800000
  066  208400000000007f  ldi y r1 = 0x0000007f
  067  2048000073000000  ldi x r2 = 0x73000000
  068  2088000000000000  ldi y r2 = 0x00000000
  069  204c0000d79eef93  ldi x r3 = 0xd79eef93
  06a  208c000040000001  ldi y r3 = 0x40000001
  06b  205000003fc00000  ldi x r4 = 0x3fc00000
  06c  20900000ffffffff  ldi y r4 = 0xffffffff
  06d  20540000000000e0  ldi x r5 = 0x000000e0
  06e  209400003f7fffff  ldi y r5 = 0x3f7fffff
  06f  2058000040000000  ldi x r6 = 0x40000000
  070  20980000ccb03e2d  ldi y r6 = 0xccb03e2d
  071  205c0000402e8d31  ldi x r7 = 0x402e8d31
  072  209c00003f800002  ldi y r7 = 0x3f800002
  073  0000000000000000  nop
  074  0000000000000000  nop
  075  0000024000000000  cmp r0, r0
  076  01cd1a02c718a6a0  r1 = add r6, r3; dm[i0 += m1] = r3; r3 = pm[i1 += m1]
  077  8000000000000000  nop
  078  004808ce6a002720  r2 = fmul r0, r2; r7 = fix r3; r3 = pm[i2 += m1]
  079  600000020000007d  do 0x07d count 2
  07a  0101080000000000  r0 = mulhu r4, r2
  07b  0c509000009420c0  if gt: r4 = fmul r2, r4; r2 = dm[i2 += m0]; r0 = pm[i1 += m2]
  07c  20840000000000e0  ldi y r1 = 0x000000e0
label1:
  07d  0000010600bca0c0  r3 = fmin r0, r0; r7 = dm[i2 += m1]; r0 = pm[i1 += m2]
  07e  01180ee222006080  r6 = mulhu r0, r3; r1 = max r1, r1; modify pm[i1 += m0]
  07f  005c900001060000  r7 = fmul r2, r4; dm[i3 += m0] = r0
  080  4000000000000083  jump 0x083
  081  06c59726c4910000  if lt: r1 = mulhs r6, r5; r3 = pass r6; r2 = dm[i0 += m2]
  082  000003ae28000000  r7 = fext r1, r4
label2:
  083  0000000000b68000  r6 = dm[i3 += m1]
  084  0098180000000000  r6 = mul r0, r6
  085  01dc840000b78000  r6 = dm[i3 += m3]
  086  13cd0800000060a0  if never: modify pm[i1 += m1]
  087  4400000000000089  if ne: jump 0x089
  088  000000ae092a0000  r7 = fneg r0; dm[i1 += m0] = r5
label3:
  089  00000206c6002dc0  r3 = add r6, r3; r6 = pm[i3 += m2]
  08a  0045100000000000  r1 = fmul r4, r4
  08b  0000002202000000  r1 = fadd r0, r1
  08c  00000146c492c0a0  r2 = dm[i1 += m1]; pm[i1 += m1] = r0
  08d  0109068e4a000000  r2 = mulhu r4, r1; r7 = or r2, r5
  08e  428000000000019a  if eq: call 0x19a
  08f  1144c882072c0000  if vc: r1 = mulfr r3, r2; r1 = fabs r0; dm[i2 += m0] = r5
  090  0000000000808000  r0 = dm[i0 += m1]
  091  00000000009f8000  r3 = dm[i3 += m3]
  092  008c5c0000000000  r3 = mul r1, r7
  093  004dcc84ccb961e0  r3 = fmul r7, r3; r2 = fabs r6; r7 = dm[i0 += m2]; modify pm[i3 += m3]
  094  0000000000ac6040  r5 = dm[i2 += m0]; modify pm[i0 += m2]
  095  2118000000000001  ldi pm m2 = 0x0001
  096  0059000000000000  r6 = fmul r4, r0
  097  1000000001340000  if vc: dm[i2 += m0] = r6
  098  600000050000009c  do 0x09c count 5
  099  00000206250c0000  r3 = add r1, r2; dm[i2 += m0] = r1
  09a  00000000000061c0  modify pm[i3 += m2]
  09b  0c4dd42668006040  if gt: r3 = fmul r7, r5; r3 = fadd r3, r4; modify pm[i0 += m2]
label4:
  09c  00000000009cad00  r3 = dm[i2 += m1]; r6 = pm[i2 += m0]
  09d  00000100a292a740  r0 = fmin r5, r1; r2 = dm[i1 += m1]; r3 = pm[i2 += m2]
  09e  52000000000000a3  if never: jump 0x0a3
  09f  010dc80000000000  r3 = mulhu r7, r2
  0a0  0a00022ecf840000  if le: r7 = sub r6, r7; modify dm[i2 += m0]
  0a1  115058000125afa0  if vc: r4 = mulfr r1, r6; dm[i2 += m3] = r4; r7 = pm[i3 += m1]
  0a2  00000000000020c0  r0 = pm[i1 += m2]
label5:
  0a3  000000c201838000  r1 = fix r0; modify dm[i1 += m3]
  0a4  060000cc8d82a400  if lt: r6 = fix r4; modify dm[i1 += m1]; r2 = pm[i0 += m0]
  0a5  60000000000000aa  do 0x0aa count 0
  0a6  0ad100eac2b4e140  if le: r4 = mulhs r4, r0; r5 = float r6; r6 = dm[i2 += m1]; modify pm[i2 += m2]
  0a7  01cc1e8e2c000000  r7 = or r1, r6
  0a8  0c550084e4000000  if gt: r5 = fmul r4, r0; r2 = fabs r7
  0a9  0000010ace000000  r5 = fmin r6, r7
label6:
  0aa  0704d7aacc004d80  if lt: r1 = mulhu r3, r5; r5 = fext r6, r6; pm[i3 += m0] = r6
  0ab  0400020cec000000  if ne: r6 = add r7, r6
  0ac  000000c244000000  r1 = fix r2
  0ad  00851c0000002b80  r1 = mul r4, r7; r5 = pm[i3 += m0]
  0ae  038c5c0001840000  if eq: modify dm[i2 += m0]
  0af  8000000000000000  nop
  0b0  009482424f390000  r5 = mul r2, r0; cmp r2, r7; dm[i0 += m2] = r7
  0b1  0000000000bc8000  r7 = dm[i2 += m1]
  0b2  0f4458862a868000  if vs: r1 = mulfr r1, r6; r3 = fabs r1; r0 = dm[i3 += m1]
  0b3  01094c0000000000  r2 = mulhu r5, r3
  0b4  0bc9d40001360000  if le: dm[i3 += m0] = r6
  0b5  00580c0000000000  r6 = fmul r0, r3
  0b6  20800000bc715f5f  ldi y r0 = 0xbc715f5f
  0b7  01c8c00001878000  modify dm[i3 += m3]
  0b8  019d09408502a520  dm[i1 += m1] = r0; r2 = pm[i2 += m1]
  0b9  0000000000bbab60  r7 = dm[i1 += m3]; r5 = pm[i2 += m3]
  0ba  209c00009aaf7a28  ldi y r7 = 0x9aaf7a28
  0bb  000002c0c933a6c0  r0 = min r6, r4; dm[i1 += m3] = r6; r3 = pm[i1 += m2]
  0bc  60000000000000c0  do 0x0c0 count 0
  0bd  200800002a07ebd3  ldi both r2 = 0x2a07ebd3
  0be  100000000088a040  if vc: r1 = dm[i0 += m1]; r0 = pm[i0 += m2]
  0bf  0000000000b94c60  r7 = dm[i0 += m2]; pm[i0 += m3] = r6
label7:
  0c0  0e9c1c0000000000  if vs: r7 = mul r0, r7
  0c1  40000000000000c4  jump 0x0c4
  0c2  0c0000e864baa540  if gt: r4 = float r3; r7 = dm[i1 += m1]; r2 = pm[i2 += m2]
  0c3  0158572aac000000  r6 = mulfr r1, r5; r5 = pass r5
label8:
  0c4  0000000001238000  dm[i1 += m3] = r4
  0c5  0100536660002540  r0 = mulhu r1, r4; r3 = ash r3, r0; r2 = pm[i2 += m2]
  0c6  0600000000ade080  if lt: r5 = dm[i2 += m3]; modify pm[i1 += m0]
  0c7  0dc0d8ea24800000  if gt: r5 = float r1; r0 = dm[i0 += m0]
  0c8  0ac1402844b20000  if le: r0 = mulhs r5, r0; r4 = fadd r2, r2; r6 = dm[i1 += m0]
  0c9  20580000c370d0ef  ldi x r6 = 0xc370d0ef
  0ca  0b090d0824000000  if le: r2 = mulhu r4, r3; r4 = fmin r1, r2
  0cb  0000000000002dc0  r6 = pm[i3 += m2]
  0cc  000002acc0000000  r6 = xor r6, r0
  0cd  20180000ff800000  ldi both r6 = 0xff800000
  0ce  20000000ff7fffff  ldi both r0 = 0xff7fffff
  0cf  07c9c800009d2540  if lt: r3 = dm[i2 += m2]; r2 = pm[i2 += m2]
  0d0  00488800011c61a0  r2 = fmul r2, r2; dm[i2 += m0] = r3; modify pm[i3 += m1]
  0d1  20d0000000000000  ldi dm m0 = 0x0000
  0d2  00c80400011a0000  r2 = mulhs r0, r1; dm[i1 += m0] = r3
  0d3  0140df48acbc0000  r0 = mulfr r3, r7; r4 = lsh r5, r6; r7 = dm[i2 += m0]
  0d4  01819c268185a8a0  r3 = fadd r4, r0; modify dm[i2 += m3]; r4 = pm[i1 += m1]
  0d5  0290940001220000  if eq: r4 = mul r2, r5; dm[i1 += m0] = r4
  0d6  4280000000000194  if eq: call 0x194
  0d7  01809c0000a48000  r4 = dm[i2 += m1]
  0d8  0115880000ae0000  r5 = mulhu r6, r2; r5 = dm[i3 += m0]
  0d9  e5189581bf9562e5  nop (type 7)
  0da  2040000000800000  ldi x r0 = 0x00800000
  0db  01c9070c68b90000  r6 = abs r3; r7 = dm[i0 += m2]
  0dc  0600010aee998000  if lt: r5 = fmin r7, r7; r3 = dm[i0 += m3]
  0dd  52000000000000e1  if never: jump 0x0e1
  0de  11c9902426000000  if vc: r2 = fadd r1, r3
  0df  0455028242006120  if ne: r5 = fmul r4, r0; r1 = or r2, r1; modify pm[i2 += m1]
  0e0  01dd1b406b82a7a0  r0 = lsh r3, r5; modify dm[i1 += m1]; r3 = pm[i3 += m1]
label9:
  0e1  000000606c9b0000  fcmp r3, r6; r3 = dm[i1 += m2]
  0e2  11dc9acc02000000  if vc: r6 = min r0, r1
  0e3  200c0000c339037e  ldi both r3 = 0xc339037e
  0e4  60000004000000e9  do 0x0e9 count 4
  0e5  0a0003ea4c000000  nop
  0e6  1258440000002460  if never: r6 = fmul r1, r1; r2 = pm[i0 += m3]
  0e7  20180000007fffff  ldi both r6 = 0x007fffff
  0e8  00c0480000930000  r0 = mulhs r1, r2; r2 = dm[i1 += m2]
label10:
  0e9  004c514686800000  r3 = fmul r1, r4; r0 = dm[i0 += m0]
  0ea  0045df4006000000  r1 = fmul r7, r7; r0 = lsh r0, r3
  0eb  2104000000000382  ldi pm i1 = 0x0382
  0ec  00000000000020c0  r0 = pm[i1 += m2]
  0ed  000003ccc4b10000  r6 = fdep r6, r2; r6 = dm[i0 += m2]
  0ee  111d480001848000  if vc: r7 = mulhu r5, r2; modify dm[i2 += m1]
  0ef  0094192828830000  r5 = mul r0, r6; r4 = fmax r1, r4; r0 = dm[i1 += m2]
  0f0  0400008609168000  if ne: r3 = fabs r0; dm[i3 += m1] = r2
  0f1  81c0000000000000  nop
  0f2  0000000001192140  dm[i0 += m2] = r3; r0 = pm[i2 += m2]
  0f3  201c0000631e2d16  ldi both r7 = 0x631e2d16
  0f4  0189500000b76180  r6 = dm[i3 += m2]; modify pm[i3 += m0]
  0f5  20980000418a379f  ldi y r6 = 0x418a379f
  0f6  60000001000000f8  do 0x0f8 count 1
  0f7  2004000000800001  ldi both r1 = 0x00800001
label11:
  0f8  01cc56608b398000  r0 = and r4, r5; dm[i0 += m3] = r7
  0f9  2110000000000003  ldi pm m0 = 0x0003
  0fa  209c00003efddab2  ldi y r7 = 0x3efddab2
  0fb  00dd9e8645820000  r7 = mulhs r6, r7; r3 = or r2, r2; modify dm[i1 += m0]
  0fc  00000320a8000000  r0 = pass r5
  0fd  0000000000b9ade0  r7 = dm[i0 += m3]; r6 = pm[i3 += m3]
  0fe  13050a28c6000000  if never: r1 = mulhu r4, r2; r4 = sub r6, r3
  0ff  6000000100000101  do 0x101 count 1
  100  01904eae21136120  r7 = xor r1, r0; dm[i1 += m2] = r2; modify pm[i2 += m1]
label12:
  101  0140d5284c002600  r0 = mulfr r3, r5; r4 = fmax r2, r6; r3 = pm[i0 += m0]
  102  0000000000a10000  r4 = dm[i0 += m2]
  103  0091180000000000  r4 = mul r4, r6
  104  100000e0ac000000  if vc: r0 = float r5
  105  000000a0c4000000  r0 = fneg r6
  106  0054982c6a890000  r5 = fmul r2, r6; r6 = fadd r3, r5; r1 = dm[i0 += m2]
  107  6000000000000109  do 0x109 count 0
  108  0ad55024ecbd0000  if le: r5 = mulhs r5, r4; r2 = fadd r7, r6; r7 = dm[i2 += m2]
label13:
  109  00000086ee006020  r3 = fabs r7; modify pm[i0 += m1]
  10a  005c800000002e20  r7 = fmul r2, r0; r7 = pm[i0 += m1]
  10b  01099ac84a000000  r2 = mulhu r6, r6; r4 = min r2, r5
  10c  a52047c3b6c14aa3  nop (type 5)
  10d  6000000100000112  do 0x112 count 1
  10e  00484e8c0d0a0000  r2 = fmul r1, r3; r6 = or r0, r6; dm[i1 += m0] = r1
  10f  6000000100000111  do 0x111 count 1
  110  0200006a0d264780  if eq: fcmp r0, r6; dm[i3 += m0] = r4; pm[i3 += m0] = r3
label15:
  111  0000000000a461a0  r4 = dm[i2 += m0]; modify pm[i3 += m1]
label14:
  112  000001208b37ae00  r0 = fmax r4, r5; dm[i3 += m3] = r6; r7 = pm[i0 += m0]
  113  c23adc0d357973f6  nop (type 6)
  114  211c000000000000  ldi pm m3 = 0x0000
  115  00485c0000000000  r2 = fmul r1, r7
  116  00000024ca000000  r2 = fadd r6, r5
  117  005c080000002b40  r7 = fmul r0, r2; r5 = pm[i2 += m2]
  118  209400006d2785e8  ldi y r5 = 0x6d2785e8
  119  000001288f87a9e0  r4 = fmax r4, r7; modify dm[i3 += m3]; r4 = pm[i3 += m3]
  11a  020003a0a6000000  if eq: r0 = fext r5, r3
  11b  480000000000011f  if ge: jump 0x11f
  11c  05085228420029e0  if ne: r2 = mulhu r1, r4; r4 = sub r2, r1; r4 = pm[i3 += m3]
  11d  12000122e497a640  if never: r1 = fmax r7, r2; r2 = dm[i3 += m3]; r3 = pm[i0 += m2]
  11e  0cdcd8000093aaa0  if gt: r7 = mulhs r3, r6; r2 = dm[i1 += m3]; r5 = pm[i1 += m1]
label16:
  11f  20040000b3800000  ldi both r1 = 0xb3800000
  120  0f09d78ae73b0000  if vs: r2 = mulhu r7, r5; r5 = rot r7, r3; dm[i1 += m2] = r7
  121  0000030c0d1b2bc0  r6 = abs r0; dm[i1 += m2] = r3; r5 = pm[i3 += m2]
  122  0105c4e644004d60  r1 = mulhu r7, r1; r3 = float r2; pm[i2 += m3] = r6
  123  01445a84a8004c20  r1 = mulfr r1, r6; r2 = or r5, r4; pm[i0 += m1] = r6
  124  f6cdbb975267bdf6  nop (type 7)
  125  4c00000000000127  if gt: jump 0x127
  126  015cd3e042000000  r7 = mulfr r3, r4
label17:
  127  00000000000026e0  r3 = pm[i1 += m3]
  128  8000000000000000  nop
  129  208c00000000ffff  ldi y r3 = 0x0000ffff
  12a  00dd90000099a000  r7 = mulhs r6, r4; r3 = dm[i0 += m3]; r0 = pm[i0 += m0]
  12b  b67a74eb37369746  nop (type 5)
  12c  0d510d4ee1278000  if gt: r4 = mulfr r4, r3; dm[i3 += m3] = r4
  12d  205400004000f508  ldi x r5 = 0x4000f508
  12e  00000044080044a0  r2 = fsub r0, r4; pm[i1 += m1] = r2
  12f  0c000000009f0000  if gt: r3 = dm[i3 += m2]
  130  0000000000b52c40  r6 = dm[i2 += m2]; r6 = pm[i0 += m2]
  131  5000000000000134  if vc: jump 0x134
  132  00000000009f0000  r3 = dm[i3 += m2]
  133  08590cac22004be0  if ge: r6 = fmul r4, r3; r6 = fneg r1; pm[i3 += m3] = r5
label18:
  134  6000000000000135  do 0x135 count 0
label19:
  135  0b08c40001222040  if le: r2 = mulhu r3, r1; dm[i1 += m0] = r4; r0 = pm[i0 += m2]
  136  0089580000000000  r2 = mul r5, r6
  137  204c0000fbf2e1f9  ldi x r3 = 0xfbf2e1f9
  138  00509642c00029c0  r4 = fmul r2, r5; cmp r6, r0; r4 = pm[i3 += m2]
  139  011c014c2a004060  r7 = mulhu r0, r0; pm[i0 += m3] = r0
  13a  0981c482a33ba560  if ge: r1 = fabs r5; dm[i1 += m3] = r7; r2 = pm[i2 += m3]
  13b  020002e204002760  if eq: r1 = max r0, r2; r3 = pm[i2 += m3]
  13c  0c00000001080000  if gt: dm[i0 += m0] = r1
  13d  4e00000000000141  if vs: jump 0x141
  13e  1299992848000000  if never: r6 = mul r6, r6; r4 = fmax r2, r4
  13f  0098180000000000  r6 = mul r0, r6
  140  0000000000002840  r4 = pm[i0 += m2]
label20:
  141  000002268e8b2420  r3 = sub r4, r7; r1 = dm[i1 += m2]; r2 = pm[i0 += m1]
  142  4600000000000147  if lt: jump 0x147
  143  005d9c6480004580  r7 = fmul r6, r7; fcmp r4, r0; pm[i3 += m0] = r2
  144  01188764a2002200  r6 = mulhu r2, r1; r2 = ash r5, r1; r1 = pm[i0 += m0]
  145  03c1cc0000006060  if eq: modify pm[i0 += m3]
  146  0099d2466b84a0a0  r6 = mul r7, r4; cmp r3, r5; modify dm[i2 += m1]; r0 = pm[i1 += m1]
label21:
  147  000000ca80000000  r5 = fix r4
  148  01d89bc06aa9e100  r0 = fdep r3, r5; r5 = dm[i0 += m3]; modify pm[i2 += m0]
  149  000000c046002a20  r0 = fix r2; r5 = pm[i0 += m1]
  14a  600000000000014b  do 0x14b count 0
label22:
  14b  01001508e2000000  r0 = mulhu r0, r5; r4 = fmin r7, r1
  14c  20140000426a0cb2  ldi both r5 = 0x426a0cb2
  14d  0000000000afab80  r5 = dm[i3 += m3]; r5 = pm[i3 += m0]
  14e  018194eaee000000  r5 = float r7
  14f  6000000200000154  do 0x154 count 2
  150  0000000000af4440  r5 = dm[i3 += m2]; pm[i0 += m2] = r2
  151  6000000200000153  do 0x153 count 2
  152  08dd1220e9858000  if ge: r7 = mulhs r4, r4; r0 = sub r7, r4; modify dm[i2 += m3]
label24:
  153  208800001f800000  ldi y r2 = 0x1f800000
label23:
  154  00000084692d2e60  r2 = fabs r3; dm[i2 += m2] = r5; r7 = pm[i0 += m3]
  155  0c00004e01260000  if gt: r7 = fsub r0, r0; dm[i3 += m0] = r4
  156  00000060a0000000  fcmp r5, r0
  157  0000000000000000  nop
  158  4080000000000194  call 0x194
  159  0188800001866160  modify dm[i3 += m0]; modify pm[i2 += m3]
  15a  dcead46f0e2930ee  nop (type 6)
  15b  600000050000015c  do 0x15c count 5
label25:
  15c  09984c00009c0000  if ge: r3 = dm[i2 += m0]
  15d  08000000000025e0  if ge: r2 = pm[i3 += m3]
  15e  0a00032802000000  if le: r4 = pass r0
  15f  0000000000822b20  r0 = dm[i1 += m0]; r5 = pm[i2 += m1]
  160  20c0000000000049  ldi dm i0 = 0x0049
  161  6000000100000164  do 0x164 count 1
  162  0855914882002bc0  if ge: r5 = fmul r6, r4; r5 = pm[i3 += m2]
  163  000002c084ada1a0  r0 = min r4, r2; r5 = dm[i2 += m3]; r0 = pm[i3 += m1]
label26:
  164  0000000000004160  pm[i2 += m3] = r0
  165  000000000084a180  r0 = dm[i2 += m1]; r0 = pm[i3 += m0]
  166  1199988020002420  if vc: r0 = fabs r1; r2 = pm[i0 += m1]
  167  000000000088e100  r1 = dm[i0 += m1]; modify pm[i2 += m0]
  168  440000000000016c  if ne: jump 0x16c
  169  0154180001358000  r5 = mulfr r0, r6; dm[i2 += m3] = r6
  16a  0040838ca6000000  r0 = fmul r2, r0; r6 = rot r5, r3
  16b  10000000008d8000  if vc: r1 = dm[i2 += m3]
label27:
  16c  4200000000000171  if eq: jump 0x171
  16d  0400000001108000  if ne: dm[i0 += m1] = r2
  16e  00d5dfa4ea85ce00  r5 = mulhs r7, r7; r2 = fext r7, r5; r0 = dm[i2 += m3]; pm[i0 += m0] = r7
  16f  0000000000000000  nop
  170  004c97e2e4b98000  r3 = fmul r2, r5; r7 = dm[i0 += m3]
label28:
  171  0000030a833d61c0  r5 = abs r4; dm[i2 += m2] = r7; modify pm[i3 += m2]
  172  000000480a9c8000  r4 = fsub r0, r5; r3 = dm[i2 += m1]
  173  8000000000000000  nop
  174  004c0a2222b724c0  r3 = fmul r0, r2; r1 = sub r1, r1; r6 = dm[i3 += m2]; r2 = pm[i1 += m2]
  175  0c000000009bcf40  if gt: r3 = dm[i1 += m3]; pm[i2 += m2] = r7
  176  208400003f800000  ldi y r1 = 0x3f800000
  177  0c000342e3870000  if gt: r1 = lsh r7, r1; modify dm[i3 += m2]
  178  000003a26b022120  r1 = fext r3, r5; dm[i1 += m0] = r0; r0 = pm[i2 += m1]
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
  194  0000000000002360  r1 = pm[i2 += m3]
  195  00dc5e8a6281a9c0  r7 = mulhs r1, r7; r5 = or r3, r1; r0 = dm[i0 += m3]; r4 = pm[i3 += m2]
  196  120003ccc2000000  if never: r6 = fdep r6, r1
  197  408000000000019a  call 0x19a
  198  000002024c002060  r1 = add r2, r6; r0 = pm[i0 += m3]
  199  4100000000000000  return
sub1:
  19a  00000040ec002660  r0 = fsub r7, r6; r3 = pm[i0 += m3]
  19b  0000000000000000  nop
  19c  000001026d2d8000  r1 = fmin r3, r6; dm[i2 += m3] = r5
  19d  0048100001070000  r2 = fmul r0, r4; dm[i3 += m2] = r0
  19e  1084d3aae0000000  if vc: r1 = mul r3, r4; r5 = fext r7, r0
  19f  0118d80000002600  r6 = mulhu r3, r6; r3 = pm[i0 += m0]
  1a0  4100000000000000  return
  300  3e2bfb7501000001  data
  301  7547baa401000001  data
  302  4b8000004073b782  data
  303  ff80000000800000  data
  304  3ef358db40000000  data
  305  c37aef7155555555  data
  306  ffc0000180000000  data
  307  0000ffffea2819c5  data
  308  808000003c9a27e0  data
  309  20000000c2770cb5  data
  30a  c095684c437ff512  data
  30b  1d738a1689937fcf  data
  30c  3f8000003c7b208d  data
  30d  ffff00007fffffff  data
  30e  1f8000000000007f  data
  30f  3380000000000021  data
  310  00000000b3800000  data
  311  55555555be2aeab4  data
  312  be8067fa14c98491  data
  313  5093d29000000000  data
  314  bbf7e5e300001f03  data
  315  6eb70e0cffffffff  data
  316  1a519659ff7fffff  data
  317  00000000707b2aeb  data
  318  555555550000007f  data
  319  402365c800000001  data
  31a  bc4f9a2100000001  data
  31b  3f040aa5c21bf7f3  data
  31c  bc6047ad00000080  data
  31d  3f8000013ec170da  data
  31e  bfdd6a1f33800001  data
  31f  4b7fffffc2e03c84  data
  320  c257f20d857e5b81  data
  321  000000dfb3800000  data
  322  40181774ff800000  data
  323  40a95d6580800000  data
  324  bc1a2b9c33800001  data
  325  7f7fffffffc00001  data
  326  7fffffff3f54b158  data
  327  000000217f800001  data
  328  3f7fffff1f800000  data
  329  3f80000234000000  data
  32a  b380000055555555  data
  32b  42dfe1ab00000001  data
  32c  831e0ecd00000020  data
  32d  ff7fffff3f800001  data
  32e  3d07702f20000000  data
  32f  000000204b7ffffd  data
  330  42e1568c000000e0  data
  331  bfd2469c4b7fffff  data
  332  436c35990000ffff  data
  333  000000df000000e0  data
  334  3f80000000000020  data
  335  340000007f7fffff  data
  336  340000007f800000  data
  337  000000df7f7fffff  data
  338  4b800001ff7fffff  data
  339  3cabfa1cb52c452f  data
  33a  ff7fffffffff0000  data
  33b  b38000003dfc12a0  data
  33c  0000ffffea43357b  data
  33d  000000213f800000  data
  33e  ad14d9cab3800000  data
  33f  42a6204100000001  data
  340  338000001955a627  data
  341  3c8a5f28bd2f490c  data
  342  41f7fd95000000df  data
  343  e62e03044b800000  data
  344  c1f7ebfb40943209  data
  345  3400000020000000  data
  346  4135e69b007fffff  data
  347  233ccf944c31b7c8  data
  348  55555555c37f2f2a  data
  349  bdab2749cf000000  data
  34a  00000021000000e0  data
  34b  c02c247300800000  data
  34c  3e2158a67f7fffff  data
  34d  4000000100800001  data
  34e  bf8fc7344afbae93  data
  34f  cf0000003f800001  data
  350  bd6255de00000805  data
  351  4b800000c1a8ff9e  data
  352  3f9c9b204b7fffff  data
  353  4000000101000001  data
  354  33800000bc5f39a6  data
  355  ca80ea5a7f800000  data
  356  3e47180b00800001  data
  357  808000005c5c4bac  data
  358  40000000bf3ae873  data
  359  338000007fffffff  data
  35a  3cacc8cabf75f28d  data
  35b  c262eba973000000  data
  35c  4021995c33800000  data
  35d  cf00000000000000  data
  35e  43d743cdbec1dd9b  data
  35f  be08e6d53fc00000  data
  360  0000ffff08114abd  data
  361  010000013b888b52  data
  362  0000ffffff800000  data
  363  c598a01c3f7fffff  data
  364  26603c49a2379779  data
  365  7fffffffc0a0fa7d  data
  366  416977163ca22f90  data
  367  3d51f642d3ec544a  data
  368  0000008000000001  data
  369  7f8000003ce1e7da  data
  36a  3ffffffeded8c3b2  data
  36b  ffff00003f7fffff  data
  36c  7f80000026bcfe1d  data
  36d  5555555520000000  data
  36e  0261ae99bdf3f4a7  data
  36f  40000000cf000000  data
  370  000000e0426d841b  data
  371  0000002034000000  data
  372  33800000bc40188e  data
  373  000000213f7fffff  data
  374  40295fa773000000  data
  375  0000007f33800001  data
  376  7fc0000033800001  data
  377  cb78c57bf2e5dbc9  data
  378  3f33c664000000df  data
  379  7a36566c3f800000  data
  37a  c237d19bff800000  data
  37b  1f27b0c5000000e0  data
  37c  34000000ff800000  data
  37d  807fffff00800000  data
  37e  0000002100000001  data
  37f  c0fb3788c08fac44  data
  380  33800000f7cfc361  data
  381  80800000da116078  data
  382  0000002073000000  data
  383  c2c8a16c368cc29d  data
  384  4b7ffffe3c6a832e  data
  385  000000807fffffff  data
  386  000000e00000007f  data
  387  b3800000c0a6e4c1  data
  388  3f8000013f800000  data
  389  340000007fc00000  data
  38a  aaaaaaaa3f800000  data
  38b  b2b2374d00000805  data
  38c  807fffffbd1298e4  data
  38d  0000ffff56de19bf  data
  38e  40000000000000e0  data
  38f  beefdfcc00000000  data
  390  ffffffff34000000  data
  391  3ffffffec026ae8e  data
  392  ecbafbc24033f46b  data
  393  aaaaaaaa4b800000  data
  394  0080000080000001  data
  395  caca9fddc2f0b40f  data
  396  007fffff80000000  data
  397  f614eb44b3800000  data
  398  000000df55555555  data
  399  c27eaaecb3800000  data
  39a  00001f033c64a7da  data
  39b  ffffffff00000001  data
  39c  20000000bda136ab  data
  39d  400000013c651cea  data
  39e  be6e1b7f80800000  data
  39f  3f7fffff7f800000  data
  3a0  8080000000000000  data
  3a1  008000006df20878  data
  3a2  bc02640fbe308bed  data
  3a3  9024df3c7fc00000  data
  3a4  be08fe9489224551  data
  3a5  fbf54bda55555555  data
  3a6  c17d334ecbcf1df1  data
  3a7  becd55bec2d6f253  data
  3a8  000000e04b7fffff  data
  3a9  7f800001e96e581f  data
  3aa  84c10f0b3fc7a4d5  data
  3ab  c1d265243d6ae9d3  data
  3ac  209b2e8641cdb98a  data
  3ad  ff800000b718e534  data
  3ae  f9e3d5a800000805  data
  3af  c08ab99100000080  data
  3b0  730000003cd046c9  data
  3b1  80800000c35c1a44  data
  3b2  7f7fffff41716507  data
  3b3  aaaaaaaaeaefea85  data
  3b4  ff8000003d761b74  data
  3b5  4b7fffff00800001  data
  3b6  43c6ba3e42354150  data
  3b7  3cd422c840000000  data
  3b8  340000004f000000  data
  3b9  32d21f28c200b01c  data
  3ba  b38000007fffffff  data
  3bb  3ca18fb64a5eb1e7  data
  3bc  c185a7b6b3800000  data
  3bd  3f7fffffba9adc03  data
  3be  bf7824b8c2716327  data
  3bf  00000001f927b394  data
  3c0  420b69074b7fffff  data
  3c1  3c94c3230000ffff  data
  3c2  40cf33cbaaaaaaaa  data
  3c3  cf000000559e31b5  data
  3c4  be24cdef80000000  data
  3c5  7fc0000034000000  data
  3c6  3f80000033800001  data
  3c7  3f8000003f77ab65  data
  3c8  8080000000000021  data
  3c9  00000080ffffffff  data
  3ca  338000004b7fffff  data
  3cb  3e5ef96b7fc00000  data
  3cc  4b800000401943e0  data
  3cd  00000020c33dcae7  data
  3ce  0000080534000000  data
  3cf  ed86cc2e33800000  data
  3d0  7f80000100001f03  data
  3d1  59ce9df942e463a1  data
  3d2  340000003fc00000  data
  3d3  4b7fffff7f800000  data
  3d4  2bf59418436b8746  data
  3d5  0000ffff00800000  data
  3d6  3fffffff34000000  data
  3d7  3e18f469bd124e38  data
  3d8  7fffffffe075c0f2  data
  3d9  cf000000bf607420  data
  3da  33800000bf7f486b  data
  3db  0000007f7fc00000  data
  3dc  338000004265cfbe  data
  3dd  ff7fffff4b7fffff  data
  3de  ffffffff0000ffff  data
  3df  3f800000c285d5a8  data
  3e0  3fbd4903693cd8a7  data
  3e1  3fd85fb4b7026f87  data
  3e2  4f0000002e9e361c  data
  3e3  400000004f000000  data
  3e4  80000000bded00c2  data
  3e5  800000001f800000  data
  3e6  000000003f7fffff  data
  3e7  7fffffff00000001  data
  3e8  bc0bab0da3104d27  data
  3e9  418fdf864206ee57  data
  3ea  3f80000162e6f3a6  data
  3eb  3dc6d6a93f800002  data
  3ec  80800000c1363ef0  data
  3ed  3400000000000020  data
  3ee  696eb9ce00000021  data
  3ef  3fc000003c53470d  data
  3f0  43316f3b40f397a0  data
  3f1  ffff0000ffff0000  data
  3f2  61d4b00f00000021  data
  3f3  807fffff73000000  data
  3f4  7702e25eff800000  data
  3f5  3380000000800001  data
  3f6  3380000055555555  data
  3f7  bf8000007f7fffff  data
  3f8  9b6b69aebf800000  data
  3f9  3400000033800000  data
  3fa  ffff000041236c02  data
  3fb  c18ce1c900800000  data
  3fc  7f8000007f800001  data
  3fd  00000001abc57838  data
  3fe  0080000141bebc7c  data
  3ff  bd0fa3c500000001  data
