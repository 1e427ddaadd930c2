// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c0000000000655  ldi dm i0 = 0x0655
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c4000000000683  ldi dm i1 = 0x0683
  045  20e400000000001c  ldi dm l1 = 0x001c
  046  20f4000000000680  ldi dm b1 = 0x0680
  047  20c800000000ada4  ldi dm i2 = 0xada4
  048  20e8000000000010  ldi dm l2 = 0x0010
  049  20f80000000006c0  ldi dm b2 = 0x06c0
  04a  20cc0000000006e8  ldi dm i3 = 0x06e8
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
  067  204800003f800002  ldi x r2 = 0x3f800002
  068  20880000b63c0286  ldi y r2 = 0xb63c0286
  069  204c000080000000  ldi x r3 = 0x80000000
  06a  208c000000800001  ldi y r3 = 0x00800001
  06b  20500000bd9d2444  ldi x r4 = 0xbd9d2444
  06c  209000009cad5390  ldi y r4 = 0x9cad5390
  06d  2054000000000080  ldi x r5 = 0x00000080
  06e  2094000040000000  ldi y r5 = 0x40000000
  06f  2058000055555555  ldi x r6 = 0x55555555
  070  209800007fc00000  ldi y r6 = 0x7fc00000
  071  205c000000000000  ldi x r7 = 0x00000000
  072  209c000073000000  ldi y r7 = 0x73000000
  073  0000000000000000  nop
  074  0000000000000000  nop
  075  0000024000000000  cmp r0, r0
  076  0000000000000000  nop
  077  8180000000000000  nop
  078  209c00003ffffffe  ldi y r7 = 0x3ffffffe
  079  0000000000000000  nop
  07a  040000c6a6002e40  if ne: r3 = fix r5; r7 = pm[i0 += m2]
  07b  211000000000fffd  ldi pm m0 = 0xfffd
  07c  01510000000022c0  r4 = mulfr r4, r0; r1 = pm[i1 += m2]
  07d  208c0000c0386800  ldi y r3 = 0xc0386800
  07e  4800000000000082  if ge: jump 0x082
  07f  0158440000000000  r6 = mulfr r1, r1
  080  0000000000000000  nop
  081  0255100001340000  if eq: r5 = fmul r4, r4; dm[i2 += m0] = r6
label1:
  082  054144e4c98422e0  if ne: r0 = mulfr r5, r1; r2 = float r6; modify dm[i2 += m0]; r1 = pm[i1 += m3]
  083  4480000000000172  if ne: call 0x172
  084  000003aa61852220  r5 = fext r3, r0; modify dm[i2 += m2]; r1 = pm[i0 += m1]
  085  025c160c06000000  if eq: r7 = fmul r0, r5; r6 = add r0, r3
  086  12899800011fa980  if never: r2 = mul r6, r6; dm[i3 += m3] = r3; r4 = pm[i3 += m0]
  087  201c00003d56f110  ldi both r7 = 0x3d56f110
  088  00000080ae002520  r0 = fabs r5; r2 = pm[i2 += m1]
  089  0045080000000000  r1 = fmul r4, r2
  08a  0000002200000000  r1 = fadd r0, r0
  08b  0f41100000004940  if vs: r0 = mulfr r4, r4; pm[i2 += m2] = r4
  08c  6000000500000090  do 0x090 count 5
  08d  000000e2673527c0  r1 = float r3; dm[i2 += m2] = r6; r3 = pm[i3 += m2]
  08e  00000000000060c0  modify pm[i1 += m2]
  08f  205c000041267391  ldi x r7 = 0x41267391
label2:
  090  2010000092b67009  ldi both r4 = 0x92b67009
  091  02889c000185a640  if eq: r2 = mul r2, r7; modify dm[i2 += m3]; r3 = pm[i0 += m2]
  092  0040dc0000000000  r0 = fmul r3, r7
  093  00000020a2000000  r0 = fadd r5, r1
  094  0a000266a6b8a0e0  if le: r3 = and r5, r3; r7 = dm[i0 += m1]; r0 = pm[i1 += m3]
  095  01910aa282afa300  r1 = xor r4, r1; r5 = dm[i3 += m3]; r1 = pm[i2 += m0]
  096  0000000000000000  nop
  097  010cc24a8a000000  r3 = mulhu r3, r0; cmp r4, r5
  098  20100000bb137502  ldi both r4 = 0xbb137502
  099  1200000000000000  nop
  09a  2090000033800000  ldi y r4 = 0x33800000
  09b  0a84cc0001800000  if le: r1 = mul r3, r3; modify dm[i0 += m0]
  09c  0e00028044bc0000  if vs: r0 = or r2, r2; r7 = dm[i2 += m0]
  09d  0000000001078000  dm[i3 += m3] = r0
  09e  0000000000980000  r3 = dm[i0 += m0]
  09f  008ddc0000000000  r3 = mul r7, r7
  0a0  b1253287dd591a06  nop (type 5)
  0a1  211c00000000ffff  ldi pm m3 = 0xffff
  0a2  209c00007f800000  ldi y r7 = 0x7f800000
  0a3  01854902a4000000  r1 = fmin r5, r2
  0a4  009dcca2840027e0  r7 = mul r7, r3; r1 = fneg r4; r3 = pm[i3 += m3]
  0a5  0a88dbea66000000  if le: r2 = mul r3, r6
  0a6  004d9b4cab810000  r3 = fmul r6, r6; r6 = lsh r5, r5; modify dm[i0 += m2]
  0a7  46000000000000aa  if lt: jump 0x0aa
  0a8  00000242aaab0000  cmp r5, r5; r5 = dm[i1 += m2]
  0a9  014cd00000000000  r3 = mulfr r3, r4
label3:
  0aa  0000012862000000  r4 = fmax r3, r1
  0ab  60000004000000b0  do 0x0b0 count 4
  0ac  0a00002626aa2e20  if le: r3 = fadd r1, r3; r5 = dm[i1 += m0]; r7 = pm[i0 += m1]
  0ad  60000003000000af  do 0x0af count 3
  0ae  20440000be6d01c5  ldi x r1 = 0xbe6d01c5
label5:
  0af  1200004060002520  if never: r0 = fsub r3, r0; r2 = pm[i2 += m1]
label4:
  0b0  000000468985e180  r3 = fsub r4, r4; modify dm[i2 += m3]; modify pm[i3 += m0]
  0b1  00d44d4e891b0000  r5 = mulhs r1, r3; dm[i1 += m2] = r3
  0b2  60000002000000b7  do 0x0b7 count 2
  0b3  209800003de1c431  ldi y r6 = 0x3de1c431
  0b4  60000001000000b6  do 0x0b6 count 1
  0b5  01409a6e44bb25e0  r0 = mulfr r2, r6; r7 = and r2, r2; r7 = dm[i1 += m2]; r2 = pm[i3 += m3]
label7:
  0b6  019c5fc462a36160  r2 = fdep r3, r1; r4 = dm[i1 += m2]; modify pm[i2 += m3]
label6:
  0b7  0000000000000000  nop
  0b8  011dcc0001328000  r7 = mulhu r7, r3; dm[i1 += m1] = r6
  0b9  00000044e8910000  r2 = fsub r7, r4; r2 = dm[i0 += m2]
  0ba  8000000000000000  nop
  0bb  8160000000000000  nop
  0bc  000003e6ee004d40  pm[i2 += m2] = r6
  0bd  000003aa41060000  r5 = fext r2, r0; dm[i3 += m0] = r0
  0be  00000228e8002780  r4 = sub r7, r4; r3 = pm[i3 += m0]
  0bf  048c106ca2000000  if ne: r3 = mul r0, r4; fcmp r5, r1
  0c0  20140000ffff0000  ldi both r5 = 0xffff0000
  0c1  02000000000026c0  if eq: r3 = pm[i1 += m2]
  0c2  8000000000000000  nop
  0c3  11d09c00009244c0  if vc: r2 = dm[i1 += m0]; pm[i1 += m2] = r2
  0c4  000003e0628b0000  r1 = dm[i1 += m2]
  0c5  0b00580000ac24e0  if le: r0 = mulhu r1, r6; r5 = dm[i2 += m0]; r2 = pm[i1 += m3]
  0c6  60000002000000c7  do 0x0c7 count 2
label8:
  0c7  20840000506a625b  ldi y r1 = 0x506a625b
  0c8  60000003000000ca  do 0x0ca count 3
  0c9  00000000000022e0  r1 = pm[i1 += m3]
label9:
  0ca  0e0000cc0b0baf20  if vs: r6 = fix r0; dm[i1 += m3] = r1; r7 = pm[i2 += m1]
  0cb  4c000000000000ce  if gt: jump 0x0ce
  0cc  018c4aa849180000  r4 = xor r2, r4; dm[i0 += m0] = r3
  0cd  0400000000868000  if ne: r0 = dm[i3 += m1]
label10:
  0ce  0000030e09368000  r7 = abs r0; dm[i3 += m1] = r6
  0cf  0000020cc6af8000  r6 = add r6, r3; r5 = dm[i3 += m3]
  0d0  2118000000000000  ldi pm m2 = 0x0000
  0d1  448000000000016b  if ne: call 0x16b
  0d2  0000000000002280  r1 = pm[i1 += m0]
  0d3  60000003000000d8  do 0x0d8 count 3
  0d4  0000000000820000  r0 = dm[i1 += m0]
  0d5  60000003000000d7  do 0x0d7 count 3
  0d6  200c0000c00b8f72  ldi both r3 = 0xc00b8f72
label12:
  0d7  040003e6ec978000  if ne: r2 = dm[i3 += m3]
label11:
  0d8  11d9410e0a002f40  if vc: r7 = fmin r0, r5; r7 = pm[i2 += m2]
  0d9  00c00044e6b0a400  r0 = mulhs r0, r0; r2 = fsub r7, r3; r6 = dm[i0 += m1]; r2 = pm[i0 += m0]
  0da  60000004000000dd  do 0x0dd count 4
  0db  0e4d18c68883ac00  if vs: r3 = fmul r4, r6; r3 = fix r4; r0 = dm[i1 += m3]; r6 = pm[i0 += m0]
  0dc  000002ac8d258000  r6 = xor r4, r6; dm[i2 += m3] = r4
label13:
  0dd  0cd8cb868a000000  if gt: r6 = mulhs r3, r2; r3 = rot r4, r5
  0de  e1f290909fa2d840  nop (type 7)
  0df  000003e046a92a80  r5 = dm[i0 += m2]; r5 = pm[i1 += m0]
  0e0  21c0000027016ab1  ldi none
  0e1  8000000000000000  nop
  0e2  0400000000004320  if ne: pm[i2 += m1] = r1
  0e3  20840000ffffffff  ldi y r1 = 0xffffffff
  0e4  8000000000000000  nop
  0e5  0040d40000000000  r0 = fmul r3, r5
  0e6  000000200a000000  r0 = fadd r0, r5
  0e7  000002ee46002a40  r7 = max r2, r3; r5 = pm[i0 += m2]
  0e8  0058cba424832160  r6 = fmul r3, r2; r2 = fext r1, r2; r0 = dm[i1 += m2]; r0 = pm[i2 += m3]
  0e9  60000001000000ee  do 0x0ee count 1
  0ea  0a000000010e8000  if le: dm[i3 += m1] = r1
  0eb  60000001000000ed  do 0x0ed count 1
  0ec  0054d80000000000  r5 = fmul r3, r6
label15:
  0ed  2014000000000021  ldi both r5 = 0x00000021
label14:
  0ee  084cd00000b78000  if ge: r3 = fmul r3, r4; r6 = dm[i3 += m3]
  0ef  0a00006cad828000  if le: fcmp r5, r6; modify dm[i1 += m1]
  0f0  2100000000000345  ldi pm i0 = 0x0345
  0f1  44000000000000f4  if ne: jump 0x0f4
  0f2  0049540000002000  r2 = fmul r5, r5; r0 = pm[i0 += m0]
  0f3  0800000000000000  nop
label16:
  0f4  0000000000002a80  r5 = pm[i1 += m0]
  0f5  000002aa0a000000  r5 = xor r0, r5
  0f6  201400005dedd073  ldi both r5 = 0x5dedd073
  0f7  50000000000000f9  if vc: jump 0x0f9
  0f8  009c82e4808b0000  r7 = mul r2, r0; r2 = max r4, r0; r1 = dm[i1 += m2]
label17:
  0f9  11c01c000101e040  if vc: dm[i0 += m3] = r0; modify pm[i0 += m2]
  0fa  211c00000000fffe  ldi pm m3 = 0xfffe
  0fb  0000000000002b20  r5 = pm[i2 += m1]
  0fc  000002aa00000000  r5 = xor r0, r0
  0fd  20140000be64245d  ldi both r5 = 0xbe64245d
  0fe  60000005000000ff  do 0x0ff count 5
label18:
  0ff  00540d0202000000  r5 = fmul r0, r3; r1 = fmin r0, r1
  100  0000006e25210000  fcmp r1, r2; dm[i0 += m2] = r4
  101  000000c80a000000  r4 = fix r0
  102  07d58c26411526c0  if lt: r3 = fadd r2, r0; dm[i2 += m2] = r2; r3 = pm[i1 += m2]
  103  2014000040000000  ldi both r5 = 0x40000000
  104  208800003d98643d  ldi y r2 = 0x3d98643d
  105  000000e2ce000000  r1 = float r6
  106  0ad9d00000004b00  if le: r6 = mulhs r7, r4; pm[i2 += m0] = r5
  107  428000000000016b  if eq: call 0x16b
  108  000003206a002da0  r0 = pass r3; r6 = pm[i3 += m1]
  109  06585246c3198000  if lt: r6 = fmul r1, r4; cmp r6, r1; dm[i0 += m3] = r3
  10a  00000000009e2080  r3 = dm[i3 += m0]; r0 = pm[i1 += m0]
  10b  0200006a8a880000  if eq: fcmp r4, r5; r1 = dm[i0 += m0]
  10c  0000000000b08000  r6 = dm[i0 += m1]
  10d  00451400009ce040  r1 = fmul r4, r5; r3 = dm[i2 += m1]; modify pm[i0 += m2]
  10e  aa418ccfea45318a  nop (type 5)
  10f  0115564e68aea840  r5 = mulhu r5, r5; cmp r3, r4; r5 = dm[i3 += m1]; r4 = pm[i0 += m2]
  110  08dc9144c1092180  if ge: r7 = mulhs r2, r4; dm[i0 += m2] = r1; r0 = pm[i3 += m0]
  111  408000000000016b  call 0x16b
  112  0000028688000000  r3 = or r4, r4
  113  0059972a4c0040c0  r6 = fmul r6, r5; r5 = pass r2; pm[i1 += m2] = r0
  114  20dc000000000000  ldi dm m3 = 0x0000
  115  0000000000000000  nop
  116  0054d122c1360000  r5 = fmul r3, r4; r1 = fmax r6, r0; dm[i3 += m0] = r6
  117  200800007fffffff  ldi both r2 = 0x7fffffff
  118  0f10d88aa0004920  if vs: r4 = mulhu r3, r6; r5 = fabs r5; pm[i2 += m1] = r4
  119  205000003f800002  ldi x r4 = 0x3f800002
  11a  00990c0000000000  r6 = mul r4, r3
  11b  00d1d4c6eaa98000  r4 = mulhs r7, r5; r3 = fix r7; r5 = dm[i0 += m3]
  11c  0200000000000000  nop
  11d  020000ce68000000  if eq: r7 = fix r3
  11e  0000036ceea1cd80  r6 = ash r7, r7; r4 = dm[i0 += m3]; pm[i3 += m0] = r6
  11f  0499162e052d2d20  if ne: r6 = mul r4, r5; r7 = sub r0, r2; dm[i2 += m2] = r5; r6 = pm[i2 += m1]
  120  6000000000000125  do 0x125 count 0
  121  20140000edcd8c7e  ldi both r5 = 0xedcd8c7e
  122  6000000200000124  do 0x124 count 2
  123  00445b68aead0000  r1 = fmul r1, r6; r4 = ash r5, r7; r5 = dm[i2 += m2]
label20:
  124  0000030c48b20000  r6 = abs r2; r6 = dm[i1 += m0]
label19:
  125  00495aeccc000000  r2 = fmul r5, r6; r6 = max r6, r6
  126  4480000000000172  if ne: call 0x172
  127  04000224c8954b80  if ne: r2 = sub r6, r4; r2 = dm[i2 += m2]; pm[i3 += m0] = r5
  128  015543ca8d2c8000  r5 = mulfr r5, r0; r5 = fdep r4, r6; dm[i2 += m1] = r5
  129  0000000000b28000  r6 = dm[i1 += m1]
  12a  085102e083340000  if ge: r4 = fmul r4, r0; r0 = max r4, r1; dm[i2 += m0] = r6
  12b  0400000001264140  if ne: dm[i3 += m0] = r4; pm[i2 += m2] = r0
  12c  200000007fc00000  ldi both r0 = 0x7fc00000
  12d  4600000000000130  if lt: jump 0x130
  12e  0354440000002600  if eq: r5 = mulfr r1, r1; r3 = pm[i0 += m0]
  12f  13cc054e2485a2e0  if never: r0 = dm[i2 += m3]; r1 = pm[i1 += m3]
label21:
  130  01d1080000002cc0  r6 = pm[i1 += m2]
  131  0000000000b5ad20  r6 = dm[i2 += m3]; r6 = pm[i2 += m1]
  132  20980000bd83f000  ldi y r6 = 0xbd83f000
  133  2104000000000380  ldi pm i1 = 0x0380
  134  6000000300000137  do 0x137 count 3
  135  0044446aa8000000  r1 = fmul r1, r1; fcmp r5, r4
  136  000001226c000000  r1 = fmax r3, r6
label22:
  137  01084eccc4006020  r2 = mulhu r1, r3; r6 = min r6, r2; modify pm[i0 += m1]
  138  8000000000000000  nop
  139  21c00000bf398bd9  ldi none
  13a  008d10280c84e020  r3 = mul r4, r4; r4 = fadd r0, r6; r0 = dm[i2 += m1]; modify pm[i0 += m1]
  13b  06000344a6002aa0  if lt: r2 = lsh r5, r3; r5 = pm[i1 += m1]
  13c  0140540000afa160  r0 = mulfr r1, r5; r5 = dm[i3 += m3]; r0 = pm[i2 += m3]
  13d  0000000000b62ee0  r6 = dm[i3 += m0]; r7 = pm[i1 += m3]
  13e  5000000000000143  if vc: jump 0x143
  13f  0000000000be0000  r7 = dm[i3 += m0]
  140  005146a228002a20  r4 = fmul r5, r1; r1 = xor r1, r4; r5 = pm[i0 += m1]
  141  0000000000858000  r0 = dm[i2 += m3]
  142  00804064049825e0  r0 = mul r1, r0; fcmp r0, r2; r3 = dm[i0 += m0]; r2 = pm[i3 += m3]
label23:
  143  00000000009125a0  r2 = dm[i0 += m2]; r2 = pm[i3 += m1]
  144  015980cc44002d00  r6 = mulfr r6, r0; r6 = fix r2; r6 = pm[i2 += m0]
  145  4e00000000000147  if vs: jump 0x147
  146  00c8c3e2c0002880  r2 = mulhs r3, r0; r4 = pm[i1 += m0]
label24:
  147  0400002a24004c80  if ne: r5 = fadd r1, r2; pm[i1 += m0] = r6
  148  201000001de38c23  ldi both r4 = 0x1de38c23
  149  00cd500000000000  r3 = mulhs r5, r4
  14a  2018000000000000  ldi both r6 = 0x00000000
  14b  000000a802828000  r4 = fneg r0; r0 = dm[i1 += m1]
  14c  600000040000014f  do 0x14f count 4
  14d  06d40508a2002f00  if lt: r5 = mulhs r0, r1; r4 = fmin r5, r1; r7 = pm[i2 += m0]
  14e  204800006ec7dd40  ldi x r2 = 0x6ec7dd40
label25:
  14f  12dd00e8ea006080  if never: r7 = mulhs r4, r0; r4 = float r7; modify pm[i1 += m0]
  150  2140000000000000  ldi dm brev = 0x0
  151  20c0000000000200  ldi dm i0 = 0x0200
  152  20d0000000000001  ldi dm m0 = 0x0001
  153  20e0000000000000  ldi dm l0 = 0x0000
  154  20f0000000000000  ldi dm b0 = 0x0000
  155  0000000001000000  dm[i0 += m0] = r0
  156  0000000001080000  dm[i0 += m0] = r1
  157  0000000001100000  dm[i0 += m0] = r2
  158  0000000001180000  dm[i0 += m0] = r3
  159  0000000001200000  dm[i0 += m0] = r4
  15a  0000000001280000  dm[i0 += m0] = r5
  15b  0000000001300000  dm[i0 += m0] = r6
  15c  0000000001380000  dm[i0 += m0] = r7
  15d  200c000000000001  ldi both r3 = 0x00000001
  15e  2010000000000002  ldi both r4 = 0x00000002
  15f  0000000000000000  nop
  160  0114cc0000000000  r5 = mulhu r3, r3
  161  0294cc0000000000  if eq: r5 = mul r3, r3
  162  0694d00000000000  if lt: r5 = mul r3, r4
  163  0118cc0000000000  r6 = mulhu r3, r3
  164  0e99100000000000  if vs: r6 = mul r4, r4
  165  0000000000000000  nop
  166  0000000000000000  nop
  167  0000028aac000000  r5 = or r5, r6
  168  0000000000000000  nop
  169  0000000001280000  dm[i0 += m0] = r5
  16a  8040000000000000  halt
sub0:
  16b  0000006ca6006000  fcmp r5, r3; modify pm[i0 += m0]
  16c  10000222a4002aa0  if vc: r1 = sub r5, r2; r5 = pm[i1 += m1]
  16d  000000a020002400  r0 = fneg r1; r2 = pm[i0 += m0]
  16e  00c987222abe0000  r2 = mulhs r6, r1; r1 = pass r1; r7 = dm[i3 += m0]
  16f  4080000000000172  call 0x172
  170  0000000000a00000  r4 = dm[i0 += m0]
  171  4100000000000000  return
sub1:
  172  00480c4a06002e80  r2 = fmul r0, r3; r5 = fsub r0, r3; r7 = pm[i1 += m0]
  173  040003aae187a1e0  if ne: r5 = fext r7, r0; modify dm[i3 += m3]; r0 = pm[i3 += m3]
  174  0058ce824cb64540  r6 = fmul r3, r3; r1 = or r2, r6; r6 = dm[i3 += m0]; pm[i2 += m2] = r2
  175  000002ec4b3da340  r6 = max r2, r5; dm[i2 += m3] = r7; r1 = pm[i2 += m2]
  176  4100000000000000  return
  300  4f0000009df577e8  data
  301  7f800001be715588  data
  302  340000003f800002  data
  303  00000021e56fe82d  data
  304  be8cdc00b3800000  data
  305  08ecbbc5ffff0000  data
  306  4b7fffff34000000  data
  307  e9a70eb8aaaaaaaa  data
  308  ffff0000c375bae1  data
  309  3f861000ec639025  data
  30a  7f8000013f800001  data
  30b  000000014b800000  data
  30c  00000001b3800000  data
  30d  0000000080000001  data
  30e  b3800000c0ed0dd3  data
  30f  7fc00000bff80a94  data
  310  80800000bfc27fae  data
  311  e75a8fc3c1a1389f  data
  312  43556a79bfdf6cb7  data
  313  ffc00001b3800000  data
  314  c0e3a38140113e04  data
  315  aaaaaaaa433228d9  data
  316  3fa21efb1f800000  data
  317  000000003f800000  data
  318  7d9dde00bf16f000  data
  319  00000020bd08f800  data
  31a  338000000000001f  data
  31b  7f80000140712b7d  data
  31c  1f7a250f7fffffff  data
  31d  4000000086620480  data
  31e  00000080c25ec932  data
  31f  ff7fffff34000000  data
  320  41b6d47b3dbf8fc0  data
  321  3ee89e30b3800000  data
  322  400000003ff6df58  data
  323  bef47beac1cb4cd2  data
  324  730000003f800001  data
  325  3f7fffff434937cd  data
  326  338000007efb05e6  data
  327  0000ffffbccc8336  data
  328  c0bfb53455555555  data
  329  ff80000000000020  data
  32a  3dbdc788ffffffff  data
  32b  3f7fffff3f7fffff  data
  32c  ffc00001bcec7d9b  data
  32d  43629cbd01000001  data
  32e  203ad03e00000000  data
  32f  0000002042ec4800  data
  330  3d5cdd289e937291  data
  331  0000001f40993b57  data
  332  7f800001b3800000  data
  333  bdbdd0003fbb2fc2  data
  334  bd6b1000bba8db8d  data
  335  40000000bfc31315  data
  336  7f7fffff00800001  data
  337  4b7ffffe40000002  data
  338  3fe770003f7fffff  data
  339  c009c4dc34000000  data
  33a  bcca143dfacbb421  data
  33b  7fffffff3f800002  data
  33c  b3800000344b36f5  data
  33d  3f7fffffd968e001  data
  33e  c22a9e5333800001  data
  33f  b380000073000000  data
  340  bc65d763bfa21575  data
  341  0000080500000020  data
  342  28ac9c1b06c0c761  data
  343  79efb3713c744b73  data
  344  0080000134000000  data
  345  40000000807fffff  data
  346  0000001f1f040b91  data
  347  7fc000004b800001  data
  348  3d48c4e400000805  data
  349  ff8000004b7fffff  data
  34a  4415c3430000007f  data
  34b  e0a2e87dffc00001  data
  34c  7b162f9c33800000  data
  34d  aaaaaaaa00000000  data
  34e  13085c9365e3f2c1  data
  34f  800000014b7ffffe  data
  350  0000ffff3fffffff  data
  351  4b0319c180000000  data
  352  4b8000007f7fffff  data
  353  4342480033800000  data
  354  413da46f3f7fffff  data
  355  426a5ea7000000e0  data
  356  3380000080000001  data
  357  338000013f7ffffe  data
  358  807fffff00001f03  data
  359  bd04b0001f800000  data
  35a  80000000ff7fffff  data
  35b  7fc00000bc642e11  data
  35c  f59fa633cf000000  data
  35d  bfa2542500000001  data
  35e  ffff000080000000  data
  35f  000000e000000001  data
  360  3ed052fb4b7fffff  data
  361  0000002100800000  data
  362  3ef8280000800000  data
  363  338000016f005bac  data
  364  43579400be4d6073  data
  365  8000000034000000  data
  366  340000007f7fffff  data
  367  3e243c00ffc00001  data
  368  bd2f5155000000df  data
  369  7f80000133800000  data
  36a  4b7fffff000000df  data
  36b  c217c3533f800000  data
  36c  ff8000003f7fffff  data
  36d  3400000034000000  data
  36e  007fffff20000000  data
  36f  e1db0f233f34a48d  data
  370  00000020b3800000  data
  371  80000001ff7fffff  data
  372  ffc0000142a1aff8  data
  373  3f7ffffe00000020  data
  374  bd13a405b3800000  data
  375  b79a1a957f800001  data
  376  0000000040e0d800  data
  377  bdb370007db1bfc4  data
  378  0080000100000020  data
  379  3f7fffffc0ba9ca3  data
  37a  3f63080033800000  data
  37b  3dadcda3c0e5b8c0  data
  37c  42bd1ff400000020  data
  37d  4b7ffffeb3800000  data
  37e  007fffff4163d400  data
  37f  4f00000042143a30  data
  380  3f7fffff9c5512f5  data
  381  415f213affffffff  data
  382  3380000071692910  data
  383  00001f037f7fffff  data
  384  c02d3eeb7fffffff  data
  385  3d55580033800000  data
  386  0080000100000021  data
  387  4246e2b600000805  data
  388  000000013f7fffff  data
  389  3f80000233800001  data
  38a  435f5362af1a02ed  data
  38b  3e4cec0080000000  data
  38c  34000000ff800000  data
  38d  bf8000003dcf0bde  data
  38e  0000008034000000  data
  38f  7f800001c0f0d800  data
  390  c33941517f800001  data
  391  807fffff00800001  data
  392  007fffff3f800001  data
  393  340000007fffffff  data
  394  b380000041ecaff5  data
  395  4b7fffff2adce33b  data
  396  3400000000800000  data
  397  33800001bf800000  data
  398  34000000ffff0000  data
  399  00000000407aab04  data
  39a  f9ce77f4bdebb000  data
  39b  3d7ed800090310ba  data
  39c  007fffff00000080  data
  39d  e51c8c017fc00000  data
  39e  42e9e9c6c28cac9a  data
  39f  7fc000003e6d8f05  data
  3a0  200000001f800000  data
  3a1  000000213f800002  data
  3a2  c01c9400ffff0000  data
  3a3  4f00000000000020  data
  3a4  bd9c0d1433800000  data
  3a5  42242800b3800000  data
  3a6  c200b8007f800000  data
  3a7  31f268aa00000021  data
  3a8  ffc0000100800000  data
  3a9  010000013ffffffe  data
  3aa  000000010000ffff  data
  3ab  00001f03440006cc  data
  3ac  bf28cd043e882a63  data
  3ad  010000010000007f  data
  3ae  bc9ce325c2ee7996  data
  3af  410add19fddbf894  data
  3b0  c22b2f0633800001  data
  3b1  0000008000000001  data
  3b2  730000003e644ff4  data
  3b3  42fa3000c1480400  data
  3b4  8080000000000805  data
  3b5  807fffff0d15c09f  data
  3b6  bf14b0008e6b50e2  data
  3b7  ffffffff1f7d24d8  data
  3b8  000000dfb3800000  data
  3b9  bc2fb7598695f52b  data
  3ba  bc80d000b3800000  data
  3bb  4b7fffffbfba3c00  data
  3bc  b3800000beb4dc00  data
  3bd  000000e0007fffff  data
  3be  730000004f000000  data
  3bf  3ee961bb00000020  data
  3c0  30a2d0ca3f800001  data
  3c1  b3800000007fffff  data
  3c2  7f80000140e656d1  data
  3c3  1f80000033800000  data
  3c4  ffffffffcf000000  data
  3c5  40ddd02f3c451000  data
  3c6  c1fc300033800001  data
  3c7  4b7fffff00000001  data
  3c8  7fffffff3f7fffff  data
  3c9  3f800000c26ea3cf  data
  3ca  0000000140000002  data
  3cb  807fffff80000001  data
  3cc  c029f80068fd92a0  data
  3cd  0000080580000000  data
  3ce  c1f0d000490128be  data
  3cf  e691bcd9be485000  data
  3d0  c2d2480000000001  data
  3d1  bfbd89cc4b7fffff  data
  3d2  3da2dfc57fc00000  data
  3d3  00000080bc98854b  data
  3d4  ff8000000000007f  data
  3d5  7f8000013f7fffff  data
  3d6  42fcc0e94267e5e6  data
  3d7  7f8000004b800000  data
  3d8  1f8000000000ffff  data
  3d9  3c2ef400c20fb3cb  data
  3da  bf8840ca4f000000  data
  3db  008000003f7fffff  data
  3dc  800000003e8232f9  data
  3dd  1f80000000000805  data
  3de  38c6947fbff1f4b3  data
  3df  bc8c608120000000  data
  3e0  aaaaaaaa3f800000  data
  3e1  3f7fffffb3800000  data
  3e2  0000000100000000  data
  3e3  198bdb545b6b5495  data
  3e4  000000017fffffff  data
  3e5  7fc0000080000000  data
  3e6  aaaaaaaa0afeba04  data
  3e7  118f3e7d00000001  data
  3e8  599d92c900000020  data
  3e9  3f32df4180800000  data
  3ea  3bf16d295c22c2af  data
  3eb  4049c9f84b7ffffd  data
  3ec  807fffff007fffff  data
  3ed  3f7b9510b3800000  data
  3ee  421cf50b4360b000  data
  3ef  8000000133800001  data
  3f0  3380000000800001  data
  3f1  7fc00000408f5000  data
  3f2  ffff00003bcef550  data
  3f3  4f00000040a3ab00  data
  3f4  3fc256a7bf800000  data
  3f5  0000ffffbd139000  data
  3f6  7f7fffff0000001f  data
  3f7  bccfabdb33800000  data
  3f8  b380000000000000  data
  3f9  0000000055555555  data
  3fa  4b7ffffd729dab46  data
  3fb  33800000b3800000  data
  3fc  df72d6c5bd81ad74  data
  3fd  3f82f80b0000001f  data
  3fe  0000002155555555  data
  3ff  000000003fc00000  data
