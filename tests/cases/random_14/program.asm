// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c0000000000055  ldi dm i0 = 0x0055
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c4000000000083  ldi dm i1 = 0x0083
  045  20e400000000001c  ldi dm l1 = 0x001c
  046  20f4000000000080  ldi dm b1 = 0x0080
  047  20c800000000ada4  ldi dm i2 = 0xada4
  048  20e8000000000010  ldi dm l2 = 0x0010
  049  20f80000000000c0  ldi dm b2 = 0x00c0
  04a  20cc0000000000e8  ldi dm i3 = 0x00e8
  04b  20ec000000000000  ldi dm l3 = 0x0000
  04c  20fc000000000000  ldi dm b3 = 0x0000
  04d  20d0000000000000  ldi dm m0 = 0x0000
  04e  20d4000000000003  ldi dm m1 = 0x0003
  04f  20d800000000ffff  ldi dm m2 = 0xffff
  050  20dc00000000fffe  ldi dm m3 = 0xfffe
  051  2140000000000004  ldi dm brev = 0x4
  052  2100000000000344  ldi pm i0 = 0x0344
  053  2120000000000000  ldi pm l0 = 0x0000
  054  2130000000000000  ldi pm b0 = 0x0000
  055  2104000000000385  ldi pm i1 = 0x0385
  056  2124000000000015  ldi pm l1 = 0x0015
  057  2134000000000380  ldi pm b1 = 0x0380
  058  210800000000d4b8  ldi pm i2 = 0xd4b8
  059  2128000000000020  ldi pm l2 = 0x0020
  05a  21380000000003c0  ldi pm b2 = 0x03c0
  05b  210c0000000003e3  ldi pm i3 = 0x03e3
  05c  212c000000000000  ldi pm l3 = 0x0000
  05d  213c000000000000  ldi pm b3 = 0x0000
  05e  2110000000000002  ldi pm m0 = 0x0002
  05f  211400000000fffe  ldi pm m1 = 0xfffe
  060  211800000000fffd  ldi pm m2 = 0xfffd
  061  211c00000000ffff  ldi pm m3 = 0xffff
  062  2180000000000004  ldi pm brev = 0x4
  063  2040000080000000  ldi x r0 = 0x80000000
  064  20800000bf800000  ldi y r0 = 0xbf800000
  065  204400004b800000  ldi x r1 = 0x4b800000
  066  208400007f800001  ldi y r1 = 0x7f800001
  067  2048000041124309  ldi x r2 = 0x41124309
  068  20880000b63c0286  ldi y r2 = 0xb63c0286
  069  204c000080000000  ldi x r3 = 0x80000000
  06a  208c000000800001  ldi y r3 = 0x00800001
  06b  20500000bd9d2444  ldi x r4 = 0xbd9d2444
  06c  209000009cad5390  ldi y r4 = 0x9cad5390
  06d  2054000000000080  ldi x r5 = 0x00000080
  06e  209400003c803719  ldi y r5 = 0x3c803719
  06f  2058000055555555  ldi x r6 = 0x55555555
  070  209800007fc00000  ldi y r6 = 0x7fc00000
  071  205c000000000000  ldi x r7 = 0x00000000
  072  209c000073000000  ldi y r7 = 0x73000000
  073  0000000000000000  nop
  074  0000000000000000  nop
  075  0000024000000000  cmp r0, r0
  076  0000000000000000  nop
  077  8180000000000000  nop
  078  209c0000427dc1ba  ldi y r7 = 0x427dc1ba
  079  0000000000000000  nop
  07a  040000c6a6002e40  if ne: r3 = fix r5; r7 = pm[i0 += m2]
  07b  211000000000fffd  ldi pm m0 = 0xfffd
  07c  01510000000022c0  r4 = mulfr r4, r0; r1 = pm[i1 += m2]
  07d  208c00009aeeeeb5  ldi y r3 = 0x9aeeeeb5
  07e  000000480b828000  r4 = fsub r0, r5; modify dm[i1 += m1]
  07f  009c4d4a4a002880  r7 = mul r1, r3; r4 = pm[i1 += m0]
  080  0000000000002400  r2 = pm[i0 += m0]
  081  0000000001370000  dm[i3 += m2] = r6
  082  051447c4aa8e0000  if ne: r5 = mulhu r1, r1; r2 = fdep r5, r5; r1 = dm[i3 += m0]
  083  000002c6a2a8a700  r3 = min r5, r1; r5 = dm[i0 += m1]; r3 = pm[i2 += m0]
  084  0e0000ee07352fc0  if vs: r7 = float r0; dm[i2 += m2] = r6; r7 = pm[i3 += m2]
  085  000002044c9f6080  r2 = add r2, r6; r3 = dm[i3 += m2]; modify pm[i1 += m0]
  086  81e0000000000000  nop
  087  0000000000002340  r1 = pm[i2 += m2]
  088  8000000000000000  nop
  089  00000124aab80000  r2 = fmax r5, r5; r7 = dm[i0 += m0]
  08a  0154976666004d40  r5 = mulfr r2, r5; r3 = ash r3, r3; pm[i2 += m2] = r6
  08b  005dd000008e8000  r7 = fmul r7, r4; r1 = dm[i3 += m1]
  08c  4c8000000000016f  if gt: call 0x16f
  08d  02451c0000934fe0  if eq: r1 = fmul r4, r7; r2 = dm[i1 += m2]; pm[i3 += m3] = r7
  08e  0000000000002f60  r7 = pm[i2 += m3]
  08f  0105140000006020  r1 = mulhu r4, r5; modify pm[i0 += m1]
  090  1200022e8c912280  if never: r7 = sub r4, r6; r2 = dm[i0 += m2]; r1 = pm[i1 += m0]
  091  2104000000000380  ldi pm i1 = 0x0380
  092  e54927e6f45e2a6b  nop (type 7)
  093  01c0cc0000a40000  r4 = dm[i2 += m0]
  094  201000004b7fffff  ldi both r4 = 0x4b7fffff
  095  09c81000011f2d40  if ge: dm[i3 += m2] = r3; r6 = pm[i2 += m2]
  096  00cdc106e00046e0  r3 = mulhs r7, r0; r3 = fmin r7, r0; pm[i1 += m3] = r3
  097  0708400000002440  if lt: r2 = mulhu r1, r0; r2 = pm[i0 += m2]
  098  209c0000b3800000  ldi y r7 = 0xb3800000
  099  12cc1400009a0000  if never: r3 = mulhs r0, r5; r3 = dm[i1 += m0]
  09a  420000000000009d  if eq: jump 0x09d
  09b  040000e026000000  if ne: r0 = float r1
  09c  01d4980000002b20  r5 = pm[i2 += m1]
label1:
  09d  204c00004fb328bc  ldi x r3 = 0x4fb328bc
  09e  0189dc8628b027e0  r3 = fabs r1; r6 = dm[i0 += m0]; r3 = pm[i3 += m3]
  09f  0a88dbea66000000  if le: r2 = mul r3, r6
  0a0  004d9b4cab810000  r3 = fmul r6, r6; r6 = lsh r5, r5; modify dm[i0 += m2]
  0a1  46000000000000a4  if lt: jump 0x0a4
  0a2  00000242aaab0000  cmp r5, r5; r5 = dm[i1 += m2]
  0a3  014cd00000000000  r3 = mulfr r3, r4
label2:
  0a4  0000012862000000  r4 = fmax r3, r1
  0a5  60000004000000aa  do 0x0aa count 4
  0a6  0a00002626aa2e20  if le: r3 = fadd r1, r3; r5 = dm[i1 += m0]; r7 = pm[i0 += m1]
  0a7  60000003000000a9  do 0x0a9 count 3
  0a8  20440000be6d01c5  ldi x r1 = 0xbe6d01c5
label4:
  0a9  1200004060002520  if never: r0 = fsub r3, r0; r2 = pm[i2 += m1]
label3:
  0aa  000000468985e180  r3 = fsub r4, r4; modify dm[i2 += m3]; modify pm[i3 += m0]
  0ab  00d44d4e891b0000  r5 = mulhs r1, r3; dm[i1 += m2] = r3
  0ac  60000002000000b1  do 0x0b1 count 2
  0ad  209800003de1c431  ldi y r6 = 0x3de1c431
  0ae  60000001000000b0  do 0x0b0 count 1
  0af  01409a6e44bb25e0  r0 = mulfr r2, r6; r7 = and r2, r2; r7 = dm[i1 += m2]; r2 = pm[i3 += m3]
label6:
  0b0  019c5fc462a36160  r2 = fdep r3, r1; r4 = dm[i1 += m2]; modify pm[i2 += m3]
label5:
  0b1  0000000000000000  nop
  0b2  011dcc0001328000  r7 = mulhu r7, r3; dm[i1 += m1] = r6
  0b3  00000044e8910000  r2 = fsub r7, r4; r2 = dm[i0 += m2]
  0b4  8000000000000000  nop
  0b5  8160000000000000  nop
  0b6  000003e6ee004d40  pm[i2 += m2] = r6
  0b7  000003aa41060000  r5 = fext r2, r0; dm[i3 += m0] = r0
  0b8  00000228e8002780  r4 = sub r7, r4; r3 = pm[i3 += m0]
  0b9  048c106ca2000000  if ne: r3 = mul r0, r4; fcmp r5, r1
  0ba  20140000ffff0000  ldi both r5 = 0xffff0000
  0bb  02000000000026c0  if eq: r3 = pm[i1 += m2]
  0bc  8000000000000000  nop
  0bd  11d09c00009244c0  if vc: r2 = dm[i1 += m0]; pm[i1 += m2] = r2
  0be  000003e0628b0000  r1 = dm[i1 += m2]
  0bf  0b00580000ac24e0  if le: r0 = mulhu r1, r6; r5 = dm[i2 += m0]; r2 = pm[i1 += m3]
  0c0  60000002000000c1  do 0x0c1 count 2
label7:
  0c1  20840000506a625b  ldi y r1 = 0x506a625b
  0c2  60000003000000c4  do 0x0c4 count 3
  0c3  00000000000022e0  r1 = pm[i1 += m3]
label8:
  0c4  0e0000cc0b0baf20  if vs: r6 = fix r0; dm[i1 += m3] = r1; r7 = pm[i2 += m1]
  0c5  4c000000000000c8  if gt: jump 0x0c8
  0c6  018c4aa849180000  r4 = xor r2, r4; dm[i0 += m0] = r3
  0c7  0400000000868000  if ne: r0 = dm[i3 += m1]
label9:
  0c8  0000030e09368000  r7 = abs r0; dm[i3 += m1] = r6
  0c9  0000020cc6af8000  r6 = add r6, r3; r5 = dm[i3 += m3]
  0ca  2118000000000000  ldi pm m2 = 0x0000
  0cb  448000000000016f  if ne: call 0x16f
  0cc  0000000000002280  r1 = pm[i1 += m0]
  0cd  60000003000000d2  do 0x0d2 count 3
  0ce  0000000000820000  r0 = dm[i1 += m0]
  0cf  60000003000000d1  do 0x0d1 count 3
  0d0  200c0000c00b8f72  ldi both r3 = 0xc00b8f72
label11:
  0d1  040003e6ec978000  if ne: r2 = dm[i3 += m3]
label10:
  0d2  11d9410e0a002f40  if vc: r7 = fmin r0, r5; r7 = pm[i2 += m2]
  0d3  00c00044e6b0a400  r0 = mulhs r0, r0; r2 = fsub r7, r3; r6 = dm[i0 += m1]; r2 = pm[i0 += m0]
  0d4  60000004000000d7  do 0x0d7 count 4
  0d5  0e4d18c68883ac00  if vs: r3 = fmul r4, r6; r3 = fix r4; r0 = dm[i1 += m3]; r6 = pm[i0 += m0]
  0d6  000002ac8d258000  r6 = xor r4, r6; dm[i2 += m3] = r4
label12:
  0d7  0cd8cb868a000000  if gt: r6 = mulhs r3, r2; r3 = rot r4, r5
  0d8  e1f290909fa2d840  nop (type 7)
  0d9  000003e046a92a80  r5 = dm[i0 += m2]; r5 = pm[i1 += m0]
  0da  21c0000027016ab1  ldi none
  0db  8000000000000000  nop
  0dc  0400000000004320  if ne: pm[i2 += m1] = r1
  0dd  20840000ffffffff  ldi y r1 = 0xffffffff
  0de  8000000000000000  nop
  0df  0040d40000000000  r0 = fmul r3, r5
  0e0  000000200a000000  r0 = fadd r0, r5
  0e1  000002ee46002a40  r7 = max r2, r3; r5 = pm[i0 += m2]
  0e2  0058cba424832160  r6 = fmul r3, r2; r2 = fext r1, r2; r0 = dm[i1 += m2]; r0 = pm[i2 += m3]
  0e3  60000001000000e8  do 0x0e8 count 1
  0e4  0a000000010e8000  if le: dm[i3 += m1] = r1
  0e5  60000001000000e7  do 0x0e7 count 1
  0e6  0054d80000000000  r5 = fmul r3, r6
label14:
  0e7  2014000000000021  ldi both r5 = 0x00000021
label13:
  0e8  084cd00000b78000  if ge: r3 = fmul r3, r4; r6 = dm[i3 += m3]
  0e9  0a00006cad828000  if le: fcmp r5, r6; modify dm[i1 += m1]
  0ea  2100000000000345  ldi pm i0 = 0x0345
  0eb  44000000000000ee  if ne: jump 0x0ee
  0ec  0049540000002000  r2 = fmul r5, r5; r0 = pm[i0 += m0]
  0ed  0800000000000000  nop
label15:
  0ee  0000000000002a80  r5 = pm[i1 += m0]
  0ef  000002aa0a000000  r5 = xor r0, r5
  0f0  201400005dedd073  ldi both r5 = 0x5dedd073
  0f1  50000000000000f3  if vc: jump 0x0f3
  0f2  009c82e4808b0000  r7 = mul r2, r0; r2 = max r4, r0; r1 = dm[i1 += m2]
label16:
  0f3  11c01c000101e040  if vc: dm[i0 += m3] = r0; modify pm[i0 += m2]
  0f4  211c00000000fffe  ldi pm m3 = 0xfffe
  0f5  0000000000002b20  r5 = pm[i2 += m1]
  0f6  000002aa00000000  r5 = xor r0, r0
  0f7  20140000be64245d  ldi both r5 = 0xbe64245d
  0f8  60000005000000f9  do 0x0f9 count 5
label17:
  0f9  00540d0202000000  r5 = fmul r0, r3; r1 = fmin r0, r1
  0fa  0000006e25210000  fcmp r1, r2; dm[i0 += m2] = r4
  0fb  000000c80a000000  r4 = fix r0
  0fc  07d58c26411526c0  if lt: r3 = fadd r2, r0; dm[i2 += m2] = r2; r3 = pm[i1 += m2]
  0fd  201400003ede4fdc  ldi both r5 = 0x3ede4fdc
  0fe  208800003d98643d  ldi y r2 = 0x3d98643d
  0ff  000000e2ce000000  r1 = float r6
  100  0ad9d00000004b00  if le: r6 = mulhs r7, r4; pm[i2 += m0] = r5
  101  428000000000016f  if eq: call 0x16f
  102  000003206a002da0  r0 = pass r3; r6 = pm[i3 += m1]
  103  06585246c3198000  if lt: r6 = fmul r1, r4; cmp r6, r1; dm[i0 += m3] = r3
  104  00000000009e2080  r3 = dm[i3 += m0]; r0 = pm[i1 += m0]
  105  0200006a8a880000  if eq: fcmp r4, r5; r1 = dm[i0 += m0]
  106  0000000000b08000  r6 = dm[i0 += m1]
  107  00451400009ce040  r1 = fmul r4, r5; r3 = dm[i2 += m1]; modify pm[i0 += m2]
  108  aa418ccfea45318a  nop (type 5)
  109  0115564e68aea840  r5 = mulhu r5, r5; cmp r3, r4; r5 = dm[i3 += m1]; r4 = pm[i0 += m2]
  10a  08dc9144c1092180  if ge: r7 = mulhs r2, r4; dm[i0 += m2] = r1; r0 = pm[i3 += m0]
  10b  408000000000016f  call 0x16f
  10c  0000028688000000  r3 = or r4, r4
  10d  0059972a4c0040c0  r6 = fmul r6, r5; r5 = pass r2; pm[i1 += m2] = r0
  10e  20dc000000000000  ldi dm m3 = 0x0000
  10f  0000000000000000  nop
  110  0054d122c1360000  r5 = fmul r3, r4; r1 = fmax r6, r0; dm[i3 += m0] = r6
  111  200800007fffffff  ldi both r2 = 0x7fffffff
  112  0f10d88aa0004920  if vs: r4 = mulhu r3, r6; r5 = fabs r5; pm[i2 += m1] = r4
  113  20500000bf1c5bf9  ldi x r4 = 0xbf1c5bf9
  114  00990c0000000000  r6 = mul r4, r3
  115  00d1d4c6eaa98000  r4 = mulhs r7, r5; r3 = fix r7; r5 = dm[i0 += m3]
  116  0200000000000000  nop
  117  020000ce68000000  if eq: r7 = fix r3
  118  0000036ceea1cd80  r6 = ash r7, r7; r4 = dm[i0 += m3]; pm[i3 += m0] = r6
  119  0499162e052d2d20  if ne: r6 = mul r4, r5; r7 = sub r0, r2; dm[i2 += m2] = r5; r6 = pm[i2 += m1]
  11a  600000000000011f  do 0x11f count 0
  11b  20140000edcd8c7e  ldi both r5 = 0xedcd8c7e
  11c  600000020000011e  do 0x11e count 2
  11d  00445b68aead0000  r1 = fmul r1, r6; r4 = ash r5, r7; r5 = dm[i2 += m2]
label19:
  11e  0000030c48b20000  r6 = abs r2; r6 = dm[i1 += m0]
label18:
  11f  00495aeccc000000  r2 = fmul r5, r6; r6 = max r6, r6
  120  4480000000000177  if ne: call 0x177
  121  04000224c8954b80  if ne: r2 = sub r6, r4; r2 = dm[i2 += m2]; pm[i3 += m0] = r5
  122  015543ca8d2c8000  r5 = mulfr r5, r0; r5 = fdep r4, r6; dm[i2 += m1] = r5
  123  0000000000b28000  r6 = dm[i1 += m1]
  124  085102e083340000  if ge: r4 = fmul r4, r0; r0 = max r4, r1; dm[i2 += m0] = r6
  125  0400000001264140  if ne: dm[i3 += m0] = r4; pm[i2 += m2] = r0
  126  200000007fc00000  ldi both r0 = 0x7fc00000
  127  460000000000012a  if lt: jump 0x12a
  128  0354440000002600  if eq: r5 = mulfr r1, r1; r3 = pm[i0 += m0]
  129  13cc054e2485a2e0  if never: r0 = dm[i2 += m3]; r1 = pm[i1 += m3]
label20:
  12a  01d1080000002cc0  r6 = pm[i1 += m2]
  12b  0000000000b5ad20  r6 = dm[i2 += m3]; r6 = pm[i2 += m1]
  12c  2098000033800000  ldi y r6 = 0x33800000
  12d  4400000000000131  if ne: jump 0x131
  12e  0000002ee0000000  r7 = fadd r7, r0
  12f  0115502c2d3626a0  r5 = mulhu r5, r4; r6 = fadd r1, r6; dm[i3 += m0] = r6; r3 = pm[i1 += m1]
  130  00000000000029e0  r4 = pm[i3 += m3]
label21:
  131  af17c2a67df85d49  nop (type 5)
  132  00000000012429e0  dm[i2 += m0] = r4; r4 = pm[i3 += m3]
  133  21c00000bf398bd9  ldi none
  134  008d10280c84e020  r3 = mul r4, r4; r4 = fadd r0, r6; r0 = dm[i2 += m1]; modify pm[i0 += m1]
  135  06000344a6002aa0  if lt: r2 = lsh r5, r3; r5 = pm[i1 += m1]
  136  0140540000afa160  r0 = mulfr r1, r5; r5 = dm[i3 += m3]; r0 = pm[i2 += m3]
  137  0000000000b62ee0  r6 = dm[i3 += m0]; r7 = pm[i1 += m3]
  138  500000000000013d  if vc: jump 0x13d
  139  0000000000be0000  r7 = dm[i3 += m0]
  13a  005146a228002a20  r4 = fmul r5, r1; r1 = xor r1, r4; r5 = pm[i0 += m1]
  13b  0000000000858000  r0 = dm[i2 += m3]
  13c  00804064049825e0  r0 = mul r1, r0; fcmp r0, r2; r3 = dm[i0 += m0]; r2 = pm[i3 += m3]
label22:
  13d  00000000009125a0  r2 = dm[i0 += m2]; r2 = pm[i3 += m1]
  13e  015980cc44002d00  r6 = mulfr r6, r0; r6 = fix r2; r6 = pm[i2 += m0]
  13f  4e00000000000141  if vs: jump 0x141
  140  00c8c3e2c0002880  r2 = mulhs r3, r0; r4 = pm[i1 += m0]
label23:
  141  0400002a24004c80  if ne: r5 = fadd r1, r2; pm[i1 += m0] = r6
  142  201000001de38c23  ldi both r4 = 0x1de38c23
  143  00cd500000000000  r3 = mulhs r5, r4
  144  2018000000000000  ldi both r6 = 0x00000000
  145  000000a802828000  r4 = fneg r0; r0 = dm[i1 += m1]
  146  6000000400000149  do 0x149 count 4
  147  06d40508a2002f00  if lt: r5 = mulhs r0, r1; r4 = fmin r5, r1; r7 = pm[i2 += m0]
  148  204800006ec7dd40  ldi x r2 = 0x6ec7dd40
label24:
  149  12dd00e8ea006080  if never: r7 = mulhs r4, r0; r4 = float r7; modify pm[i1 += m0]
  14a  1394cc6c00002b20  if never: fcmp r0, r0; r5 = pm[i2 += m1]
  14b  21c00000488cccd3  ldi none
  14c  0000000000aa0000  r5 = dm[i1 += m0]
  14d  0094000000000000  r5 = mul r0, r0
  14e  8000000000000000  nop
  14f  4000000000000154  jump 0x154
  150  00498a8c2e0040e0  r2 = fmul r6, r2; r6 = or r1, r7; pm[i1 += m3] = r0
  151  08c918888f868000  if ge: r2 = mulhs r4, r6; r4 = fabs r4; modify dm[i3 += m1]
  152  0000038ca0882e80  r6 = rot r5, r0; r1 = dm[i0 += m0]; r7 = pm[i1 += m0]
  153  040003aae187a1e0  if ne: r5 = fext r7, r0; modify dm[i3 += m3]; r0 = pm[i3 += m3]
label25:
  154  2140000000000000  ldi dm brev = 0x0
  155  20c0000000000700  ldi dm i0 = 0x0700
  156  20d0000000000001  ldi dm m0 = 0x0001
  157  20e0000000000000  ldi dm l0 = 0x0000
  158  20f0000000000000  ldi dm b0 = 0x0000
  159  0000000001000000  dm[i0 += m0] = r0
  15a  0000000001080000  dm[i0 += m0] = r1
  15b  0000000001100000  dm[i0 += m0] = r2
  15c  0000000001180000  dm[i0 += m0] = r3
  15d  0000000001200000  dm[i0 += m0] = r4
  15e  0000000001280000  dm[i0 += m0] = r5
  15f  0000000001300000  dm[i0 += m0] = r6
  160  0000000001380000  dm[i0 += m0] = r7
  161  200c000000000001  ldi both r3 = 0x00000001
  162  2010000000000002  ldi both r4 = 0x00000002
  163  0000000000000000  nop
  164  0114cc0000000000  r5 = mulhu r3, r3
  165  0294cc0000000000  if eq: r5 = mul r3, r3
  166  0694d00000000000  if lt: r5 = mul r3, r4
  167  0118cc0000000000  r6 = mulhu r3, r3
  168  0e99100000000000  if vs: r6 = mul r4, r4
  169  0000000000000000  nop
  16a  0000000000000000  nop
  16b  0000028aac000000  r5 = or r5, r6
  16c  0000000000000000  nop
  16d  0000000001280000  dm[i0 += m0] = r5
  16e  8040000000000000  halt
sub0:
  16f  00000106ad0d2440  r3 = fmin r5, r6; dm[i2 += m2] = r1; r2 = pm[i0 += m2]
  170  00995924ad278000  r6 = mul r5, r6; r2 = fmax r5, r6; dm[i3 += m3] = r4
  171  004c44000181a800  r3 = fmul r1, r1; modify dm[i0 += m3]; r4 = pm[i0 += m0]
  172  0000000000000000  nop
  173  0000000000000000  nop
  174  4080000000000177  call 0x177
  175  0110052a273a8000  r4 = mulhu r0, r1; r5 = fmax r1, r3; dm[i1 += m1] = r7
  176  4100000000000000  return
sub1:
  177  0c00002402bda5a0  if gt: r2 = fadd r0, r1; r7 = dm[i2 += m3]; r2 = pm[i3 += m1]
  178  005498c42f3f0000  r5 = fmul r2, r6; r2 = fix r1; dm[i3 += m2] = r7
  179  02000000011160a0  if eq: dm[i0 += m2] = r2; modify pm[i1 += m1]
  17a  4100000000000000  return
  300  c375bae1e9a70eb8  data
  301  ec639025ffff0000  data
  302  33800000b3800000  data
  303  c180e3733e4ecc3c  data
  304  340000003f800001  data
  305  bca62d55b3800000  data
  306  00000001c364c9ca  data
  307  c343536abe8102a2  data
  308  8000000175d91366  data
  309  bd28b174b3800000  data
  30a  00000021b3800000  data
  30b  000000004327bb4b  data
  30c  00000805c27c602c  data
  30d  800000003f800002  data
  30e  c2d0cb2900001f03  data
  30f  7097ff5bbf800000  data
  310  8bcae16f80000000  data
  311  7d9dde005abc97e1  data
  312  bda2375340000002  data
  313  bdaba31f73000000  data
  314  265c85c33ef55eb7  data
  315  4239c515446fc0ec  data
  316  40000000bf81d12a  data
  317  be6917557fc00000  data
  318  000000dfc354983b  data
  319  ffffffffff7fffff  data
  31a  00001f03bfeab5e6  data
  31b  7fc0000034000000  data
  31c  338000003f800003  data
  31d  3dfa09065abbd454  data
  31e  3cdfc1c500000000  data
  31f  3de9588e3c5bed44  data
  320  808000003f800000  data
  321  b9339cbf4157886f  data
  322  4130f4ef33800000  data
  323  4000000100000805  data
  324  4318b65a7f800000  data
  325  8000000099e898d5  data
  326  4f0000007d33ecc2  data
  327  fb563a5940000002  data
  328  ffff0000bf6c4eea  data
  329  00000020653c85bf  data
  32a  3d5cdd289e937291  data
  32b  0000001f40993b57  data
  32c  7f800001c04d4d9f  data
  32d  340000003fbb2fc2  data
  32e  3e8efeb140000000  data
  32f  3f7fffff33800000  data
  330  7f7fffff00800001  data
  331  c19ac10940000002  data
  332  340000003f7fffff  data
  333  bc4ceb0ec173aaba  data
  334  0000ffffc122e733  data
  335  5a036ff2ffc00001  data
  336  0000007f00800001  data
  337  c1bed5a83fffffff  data
  338  20000000f7da87ef  data
  339  400000011f800000  data
  33a  3ffffffe3f7fffff  data
  33b  73000000bf800000  data
  33c  0000008073000000  data
  33d  aaaaaaaa00000020  data
  33e  340000001f800000  data
  33f  41b60eccaaaaaaaa  data
  340  3f7fffff3f800001  data
  341  1f800000c1eb3475  data
  342  c32c812333800000  data
  343  ffffffff7f800000  data
  344  07e5f7e6c1d56c6b  data
  345  3f53b1bc34000000  data
  346  0000007f34000000  data
  347  41cf3edc33800001  data
  348  4b8000003d2a9ef5  data
  349  28d93a64000000e0  data
  34a  be784a6300800001  data
  34b  cf00000080000000  data
  34c  3cc94e7f00001f03  data
  34d  413da46f3f7fffff  data
  34e  426a5ea7000000e0  data
  34f  3380000080000001  data
  350  338000013f7ffffe  data
  351  807fffff00001f03  data
  352  44d1e9e71f800000  data
  353  430d03807f800000  data
  354  ff7fffff00000080  data
  355  40000001ffc00001  data
  356  c06c2f323f800003  data
  357  0000000000000021  data
  358  807fffffb3800000  data
  359  3f7fffffffffffff  data
  35a  414c6ead34000000  data
  35b  4b7fffffc13b5f04  data
  35c  338000016f005bac  data
  35d  4b800000be4d6073  data
  35e  4b80000080000000  data
  35f  7fc00000bca503dc  data
  360  000000213f800001  data
  361  80800000bec1e90f  data
  362  bd2f5155000000df  data
  363  7f80000133800000  data
  364  4b7fffff000000df  data
  365  c217c3533ec62ef8  data
  366  ff8000003f7fffff  data
  367  3400000034000000  data
  368  007fffff20000000  data
  369  e1db0f233f34a48d  data
  36a  00000020423a33fd  data
  36b  80000001ff7fffff  data
  36c  ffc0000142a1aff8  data
  36d  3c9ed68f00000020  data
  36e  bd13a405bfe39ea6  data
  36f  b79a1a957f800001  data
  370  0000001f34000000  data
  371  ffffffff80000000  data
  372  000000203f7eeb5a  data
  373  c0ba9ca300800001  data
  374  3cc0f9ea3f7fffff  data
  375  4ee1b130b3800000  data
  376  3fc39500ffc00001  data
  377  bc2bb77ccf000000  data
  378  48d5d156ff800000  data
  379  01000001007fffff  data
  37a  800000010000007f  data
  37b  007fffff5372cddc  data
  37c  4f00000042143a30  data
  37d  3f7fffff9c5512f5  data
  37e  415f213affffffff  data
  37f  3380000071692910  data
  380  00001f037f7fffff  data
  381  c02d3eeb7fffffff  data
  382  3ffffffe33800000  data
  383  8000000080000000  data
  384  c2726cac40b3bc83  data
  385  010000017fc00000  data
  386  3fc0000033800000  data
  387  3ed89784b7b1c604  data
  388  730000006b657122  data
  389  c01eb8d27d00f33a  data
  38a  3dcf0bde34000000  data
  38b  34000000bf800000  data
  38c  b380000000000080  data
  38d  00001f03bf8a08e3  data
  38e  3da9bf8ef06a94cb  data
  38f  c262a6c933800000  data
  390  b38000003c6a22d2  data
  391  3fc00000807fffff  data
  392  3f800000c0ea2ad7  data
  393  3f800002432a462b  data
  394  000000013f7fffff  data
  395  beaaa38ebddd3d00  data
  396  090310baf9ce77f4  data
  397  bcf454944b7ffffd  data
  398  2cb7e4ce7f7fffff  data
  399  4b80000034000000  data
  39a  ffff00003eabde3a  data
  39b  3c98522d34000000  data
  39c  7f80000033800001  data
  39d  c12ced2823216230  data
  39e  4f00000000000020  data
  39f  bd9c0d14c2761191  data
  3a0  338000003cd8e5f7  data
  3a1  00000020bf06bf0b  data
  3a2  31f268aabf25fb34  data
  3a3  ffc0000100800000  data
  3a4  0100000142e91f2e  data
  3a5  000000010000ffff  data
  3a6  00001f03440006cc  data
  3a7  bf28cd043e882a63  data
  3a8  010000010000007f  data
  3a9  bc9ce325c2ee7996  data
  3aa  410add19fddbf894  data
  3ab  c22b2f0633800001  data
  3ac  0000008000000001  data
  3ad  730000003e644ff4  data
  3ae  7f8000003f800000  data
  3af  0000080540cc710a  data
  3b0  0d15c09f80800000  data
  3b1  8e6b50e2807fffff  data
  3b2  43216a6f34000000  data
  3b3  21e79affff800000  data
  3b4  3c78e72480000000  data
  3b5  bfabf19b7f800000  data
  3b6  c335f80c807fffff  data
  3b7  b380000000001f03  data
  3b8  3d952d36b3800000  data
  3b9  b380000080000001  data
  3ba  000000e0007fffff  data
  3bb  730000004f000000  data
  3bc  3ee961bb00000020  data
  3bd  30a2d0ca3f800001  data
  3be  420f9209007fffff  data
  3bf  7f80000140e656d1  data
  3c0  1f80000033800000  data
  3c1  ffffffffcf000000  data
  3c2  000000e03ffffffe  data
  3c3  c114853dff7fffff  data
  3c4  ea6510d780000000  data
  3c5  4b7fffff00000001  data
  3c6  7fffffff3f7fffff  data
  3c7  3f800000c26ea3cf  data
  3c8  0000000141bf35df  data
  3c9  807fffff80000001  data
  3ca  3380000068fd92a0  data
  3cb  807fffff75cf39b6  data
  3cc  b380000033b39ab0  data
  3cd  b3800000b3800000  data
  3ce  0000008034000000  data
  3cf  4b7fffff3d201fa7  data
  3d0  7fc00000bfbd89cc  data
  3d1  bc98854b3da2dfc5  data
  3d2  0000007f00000080  data
  3d3  3f7fffffff800000  data
  3d4  4267e5e67f800001  data
  3d5  4b80000042fcc0e9  data
  3d6  0000ffff7f800000  data
  3d7  c20fb3cb1f800000  data
  3d8  805859b23ffffffe  data
  3d9  bfe2469752d81c43  data
  3da  bdaad26e7e5ba242  data
  3db  3b13bf34ffffffff  data
  3dc  3f800001c1625c0e  data
  3dd  551ebaab6695681c  data
  3de  c109b2c5c1ea0103  data
  3df  18a7ed41436da355  data
  3e0  0000ffffbfe72ab3  data
  3e1  007fffff80800000  data
  3e2  7f7fffff211a6d55  data
  3e3  340000003f02e4b5  data
  3e4  4b7ffffd00001f03  data
  3e5  3f0fc80999ecb9d1  data
  3e6  7f7fffff6dbcfc88  data
  3e7  ffff000041429b7b  data
  3e8  338000003f800001  data
  3e9  bc2239cc73000000  data
  3ea  42021e3d000000e0  data
  3eb  33800001421cf50b  data
  3ec  0080000180000001  data
  3ed  3f800000bc50d566  data
  3ee  7fc000004f000000  data
  3ef  ffffffff1f800000  data
  3f0  000000000b4f33cb  data
  3f1  000000213df328e0  data
  3f2  3f7fffff007fffff  data
  3f3  7f7fffff0000001f  data
  3f4  bccfabdb33800000  data
  3f5  b380000000000000  data
  3f6  0000000055555555  data
  3f7  c1d2347b729dab46  data
  3f8  33800000bc9e07c3  data
  3f9  df72d6c5bd81ad74  data
  3fa  3f82f80b0000001f  data
  3fb  0000002155555555  data
  3fc  000000003fc00000  data
  3fd  bf80000033800000  data
  3fe  402d994540bb16aa  data
  3ff  1f800000e5a94a6a  data
