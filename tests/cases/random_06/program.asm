// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c000000000065a  ldi dm i0 = 0x065a
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c4000000000693  ldi dm i1 = 0x0693
  045  20e4000000000015  ldi dm l1 = 0x0015
  046  20f4000000000680  ldi dm b1 = 0x0680
  047  20c8000000004b0b  ldi dm i2 = 0x4b0b
  048  20e8000000000004  ldi dm l2 = 0x0004
  049  20f80000000006c0  ldi dm b2 = 0x06c0
  04a  20cc0000000006e4  ldi dm i3 = 0x06e4
  04b  20ec000000000000  ldi dm l3 = 0x0000
  04c  20fc000000000000  ldi dm b3 = 0x0000
  04d  20d000000000fffe  ldi dm m0 = 0xfffe
  04e  20d4000000000001  ldi dm m1 = 0x0001
  04f  20d8000000000000  ldi dm m2 = 0x0000
  050  20dc000000000002  ldi dm m3 = 0x0002
  051  2140000000000004  ldi dm brev = 0x4
  052  210000000000034a  ldi pm i0 = 0x034a
  053  2120000000000000  ldi pm l0 = 0x0000
  054  2130000000000000  ldi pm b0 = 0x0000
  055  2104000000000384  ldi pm i1 = 0x0384
  056  212400000000000c  ldi pm l1 = 0x000c
  057  2134000000000380  ldi pm b1 = 0x0380
  058  210800000000130c  ldi pm i2 = 0x130c
  059  2128000000000010  ldi pm l2 = 0x0010
  05a  21380000000003c0  ldi pm b2 = 0x03c0
  05b  210c0000000003ec  ldi pm i3 = 0x03ec
  05c  212c000000000000  ldi pm l3 = 0x0000
  05d  213c000000000000  ldi pm b3 = 0x0000
  05e  2110000000000003  ldi pm m0 = 0x0003
  05f  211400000000ffff  ldi pm m1 = 0xffff
  060  211800000000fffd  ldi pm m2 = 0xfffd
  061  211c000000000000  ldi pm m3 = 0x0000
  062  2180000000000004  ldi pm brev = 0x4
  063  204000007bcee082  ldi x r0 = 0x7bcee082
  064  20800000bde2625b  ldi y r0 = 0xbde2625b
  065  2044000033800001  ldi x r1 = 0x33800001
  066  20840000bd1d5800  ldi y r1 = 0xbd1d5800
  067  2048000000001f03  ldi x r2 = 0x00001f03
  068  20880000bd29854a  ldi y r2 = 0xbd29854a
  069  204c00006324b818  ldi x r3 = 0x6324b818
  06a  208c000034000000  ldi y r3 = 0x34000000
  06b  205000003ea77000  ldi x r4 = 0x3ea77000
  06c  20900000317b0944  ldi y r4 = 0x317b0944
  06d  20540000eebc3ec5  ldi x r5 = 0xeebc3ec5
  06e  20940000ffffffff  ldi y r5 = 0xffffffff
  06f  205800003f800001  ldi x r6 = 0x3f800001
  070  209800000000007f  ldi y r6 = 0x0000007f
  071  205c00000000007f  ldi x r7 = 0x0000007f
  072  209c0000c20d3daa  ldi y r7 = 0xc20d3daa
  073  0000000000000000  nop
  074  0000000000000000  nop
  075  0000024000000000  cmp r0, r0
  076  0159802aa12f8000  r6 = mulfr r6, r0; r5 = fadd r5, r0; dm[i3 += m3] = r5
  077  408000000000016f  call 0x16f
  078  000003a803802ae0  r4 = fext r0, r1; modify dm[i0 += m0]; r5 = pm[i1 += m3]
  079  0344132c82004720  if eq: r1 = mulfr r0, r4; r6 = pass r4; pm[i2 += m1] = r3
  07a  600000010000007b  do 0x07b count 1
label1:
  07b  01455d48a60023e0  r1 = mulfr r5, r7; r1 = pm[i3 += m3]
  07c  200400007f7fffff  ldi both r1 = 0x7f7fffff
  07d  204c00003f6bacd1  ldi x r3 = 0x3f6bacd1
  07e  0040540000000000  r0 = fmul r1, r5
  07f  00000020c2000000  r0 = fadd r6, r1
  080  0000000000be2e80  r7 = dm[i3 += m0]; r7 = pm[i1 += m0]
  081  01894f222c002fc0  r1 = pass r1; r7 = pm[i3 += m2]
  082  4200000000000084  if eq: jump 0x084
  083  00000106c180e140  r3 = fmin r6, r0; modify dm[i0 += m1]; modify pm[i2 += m2]
label2:
  084  000002c6c7038000  r3 = min r6, r3; dm[i1 += m3] = r0
  085  5000000000000089  if vc: jump 0x089
  086  000000c64a002260  r3 = fix r2; r1 = pm[i0 += m3]
  087  0000020ec4006160  r7 = add r6, r2; modify pm[i2 += m3]
  088  031589400eb3a740  if eq: r5 = mulhu r6, r2; r6 = dm[i1 += m3]; r3 = pm[i2 += m2]
label3:
  089  0000000000868000  r0 = dm[i3 += m1]
  08a  0000000000a9a240  r5 = dm[i0 += m3]; r1 = pm[i0 += m2]
  08b  0000000000948000  r2 = dm[i2 += m1]
  08c  21c000002d0dca4a  ldi none
  08d  1288c800008ec720  if never: r2 = mul r3, r2; r1 = dm[i3 += m1]; pm[i2 += m1] = r3
  08e  0000000000afaa00  r5 = dm[i3 += m3]; r5 = pm[i0 += m0]
  08f  00c51d44ec8ea8a0  r1 = mulhs r4, r7; r1 = dm[i3 += m1]; r4 = pm[i1 += m1]
  090  000003a8a733aca0  r4 = fext r5, r3; dm[i1 += m3] = r6; r6 = pm[i1 += m1]
  091  5200000000000095  if never: jump 0x095
  092  00000000008b8000  r1 = dm[i1 += m3]
  093  009958a42aa30000  r6 = mul r5, r6; r2 = fneg r1; r4 = dm[i1 += m2]
  094  0a00000000000000  nop
label4:
  095  208400007fc00000  ldi y r1 = 0x7fc00000
  096  0e4cda8622002da0  if vs: r3 = fmul r3, r6; r3 = or r1, r1; r6 = pm[i3 += m1]
  097  209c000020000000  ldi y r7 = 0x20000000
  098  0000034a68000000  r5 = lsh r3, r4
  099  015dd78c46000000  r7 = mulfr r7, r5; r6 = rot r2, r3
  09a  0098504eab3e8000  r6 = mul r1, r4; r7 = fsub r5, r5; dm[i3 += m1] = r7
  09b  01000ec6c2000000  r0 = mulhu r0, r3; r3 = min r6, r1
  09c  000000000132ae20  dm[i1 += m1] = r6; r7 = pm[i0 += m1]
  09d  600000000000009e  do 0x09e count 0
label5:
  09e  01dc080000004860  pm[i0 += m3] = r4
  09f  0449c40000004080  if ne: r2 = fmul r7, r1; pm[i1 += m0] = r0
  0a0  60000000000000a5  do 0x0a5 count 0
  0a1  01c44ce6ceb1a280  r3 = float r6; r6 = dm[i0 += m3]; r1 = pm[i1 += m0]
  0a2  60000003000000a4  do 0x0a4 count 3
  0a3  0958100000002560  if ge: r6 = mulfr r0, r4; r2 = pm[i2 += m3]
label7:
  0a4  000001024088c720  r1 = fmin r2, r0; r1 = dm[i0 += m1]; pm[i2 += m1] = r3
label6:
  0a5  104dc7ccaf258000  if vc: r3 = fmul r7, r1; r6 = fdep r5, r7; dm[i2 += m3] = r4
  0a6  0884d80000006160  if ge: r1 = mul r3, r6; modify pm[i2 += m3]
  0a7  0000010248002ce0  r1 = fmin r2, r4; r6 = pm[i1 += m3]
  0a8  52000000000000ad  if never: jump 0x0ad
  0a9  1200000000002120  if never: r0 = pm[i2 += m1]
  0aa  0000024e8a000000  cmp r4, r5
  0ab  01dd44c8c28a8000  r4 = fix r6; r1 = dm[i1 += m1]
  0ac  0a00000001842640  if le: modify dm[i2 += m0]; r3 = pm[i0 += m2]
label8:
  0ad  1000000000b961e0  if vc: r7 = dm[i0 += m2]; modify pm[i3 += m3]
  0ae  8000000000000000  nop
  0af  4080000000000176  call 0x176
  0b0  0188dc000099a660  r3 = dm[i0 += m3]; r3 = pm[i0 += m3]
  0b1  005556060c000000  r5 = fmul r5, r5; r3 = add r0, r6
  0b2  000000cc4e000000  r6 = fix r2
  0b3  060002c2e6b12e20  if lt: r1 = min r7, r3; r6 = dm[i0 += m2]; r7 = pm[i0 += m1]
  0b4  201c000042ddf233  ldi both r7 = 0x42ddf233
  0b5  040000e249852720  if ne: r1 = float r2; modify dm[i2 += m2]; r3 = pm[i2 += m1]
  0b6  60000004000000b8  do 0x0b8 count 4
  0b7  04805000011a8000  if ne: r0 = mul r1, r4; dm[i1 += m1] = r3
label9:
  0b8  00d5d0ce86002460  r5 = mulhs r7, r4; r7 = fix r4; r2 = pm[i0 += m3]
  0b9  200c00003eab9000  ldi both r3 = 0x3eab9000
  0ba  09c50d24ce000000  if ge: r2 = fmax r6, r7
  0bb  2040000000000805  ldi x r0 = 0x00000805
  0bc  0c00000001190000  if gt: dm[i0 += m2] = r3
  0bd  209800003d0d2593  ldi y r6 = 0x3d0d2593
  0be  13dd1d2cad0861a0  if never: r6 = fmax r5, r6; dm[i0 += m0] = r1; modify pm[i3 += m1]
  0bf  0200028ae4000000  if eq: r5 = or r7, r2
  0c0  0648890209862640  if lt: r2 = fmul r2, r2; r1 = fmin r0, r4; modify dm[i3 += m0]; r3 = pm[i0 += m2]
  0c1  8000000000000000  nop
  0c2  4c8000000000016f  if gt: call 0x16f
  0c3  44000000000000c5  if ne: jump 0x0c5
  0c4  00dc444aca002640  r7 = mulhs r1, r1; r5 = fsub r6, r5; r3 = pm[i0 += m2]
label10:
  0c5  015d84442783c100  r7 = mulfr r6, r1; r2 = fsub r1, r3; modify dm[i1 += m3]; pm[i2 += m0] = r0
  0c6  00000000000024e0  r2 = pm[i1 += m3]
  0c7  000002a488000000  r2 = xor r4, r4
  0c8  200800007fffffff  ldi both r2 = 0x7fffffff
  0c9  054d56ccea004360  if ne: r3 = mulfr r5, r5; r6 = min r7, r5; pm[i2 += m3] = r1
  0ca  000002048d0d28c0  r2 = add r4, r6; dm[i2 += m2] = r1; r4 = pm[i1 += m2]
  0cb  000000cc68006000  r6 = fix r3; modify pm[i0 += m0]
  0cc  408000000000016f  call 0x16f
  0cd  0000038eaf870000  r7 = rot r5, r7; modify dm[i3 += m2]
  0ce  46000000000000d3  if lt: jump 0x0d3
  0cf  0f549246ea000000  if vs: r5 = mulfr r2, r4; cmp r7, r5
  0d0  0a0002ae4c002840  if le: r7 = xor r2, r6; r4 = pm[i0 += m2]
  0d1  1341c88a6b870000  if never: r0 = mulfr r7, r2; r5 = fabs r3; modify dm[i3 += m2]
  0d2  0000000000002ce0  r6 = pm[i1 += m3]
label11:
  0d3  2014000000001f03  ldi both r5 = 0x00001f03
  0d4  0110cb06ccadafc0  r4 = mulhu r3, r2; r3 = abs r6; r5 = dm[i2 += m3]; r7 = pm[i3 += m2]
  0d5  01c5c2a0a6b58000  r0 = xor r5, r3; r6 = dm[i2 += m3]
  0d6  205c0000ffff0000  ldi x r7 = 0xffff0000
  0d7  000000684a000000  fcmp r2, r5
  0d8  4e000000000000dd  if vs: jump 0x0dd
  0d9  020000acc4002f40  if eq: r6 = fneg r6; r7 = pm[i2 += m2]
  0da  01941c000092a8a0  r2 = dm[i1 += m1]; r4 = pm[i1 += m1]
  0db  0040c3ae6c002080  r0 = fmul r3, r0; r7 = fext r3, r6; r0 = pm[i1 += m0]
  0dc  0a000120e689e180  if le: r0 = fmax r7, r3; r1 = dm[i0 += m3]; modify pm[i3 += m0]
label12:
  0dd  00000000010e8000  dm[i3 += m1] = r1
  0de  e577732a3eb72d80  nop (type 7)
  0df  00000000011fa1e0  dm[i3 += m3] = r3; r0 = pm[i3 += m3]
  0e0  00d15c000102c860  r4 = mulhs r5, r7; dm[i1 += m1] = r0; pm[i0 += m3] = r4
  0e1  0000000000000000  nop
  0e2  448000000000016f  if ne: call 0x16f
  0e3  0000024e0a9cabe0  cmp r0, r5; r3 = dm[i2 += m1]; r5 = pm[i3 += m3]
  0e4  019d4c0000a7afa0  r4 = dm[i3 += m3]; r7 = pm[i3 += m1]
  0e5  20d8000000000003  ldi dm m2 = 0x0003
  0e6  0180100000b80000  r7 = dm[i0 += m0]
  0e7  0a000106eb8260c0  if le: r3 = fmin r7, r5; modify dm[i1 += m0]; modify pm[i1 += m2]
  0e8  0914c426ac878000  if ge: r5 = mulhu r3, r1; r3 = fadd r5, r6; r0 = dm[i3 += m3]
  0e9  010444c62a0027e0  r1 = mulhu r1, r1; r3 = fix r1; r3 = pm[i3 += m3]
  0ea  000003e420000000  nop
  0eb  0d55436e0e002ee0  if gt: r5 = mulfr r5, r0; r7 = ash r0, r7; r7 = pm[i1 += m3]
  0ec  0090d7e460be0000  r4 = mul r3, r5; r7 = dm[i3 += m0]
  0ed  13419a4485256060  if never: r0 = mulfr r6, r6; cmp r4, r2; dm[i2 += m2] = r4; modify pm[i0 += m3]
  0ee  60000002000000ef  do 0x0ef count 2
label13:
  0ef  0e00006624006160  if vs: fcmp r1, r2; modify pm[i2 += m3]
  0f0  00d01c8266000000  r4 = mulhs r0, r7; r1 = fabs r3
  0f1  20d400000000ffff  ldi dm m1 = 0xffff
  0f2  0000000000000000  nop
  0f3  40000000000000f6  jump 0x0f6
  0f4  0bcd500001848000  if le: modify dm[i2 += m1]
  0f5  0000034a80000000  r5 = lsh r4, r0
label14:
  0f6  0081150cee884b20  r0 = mul r4, r5; r6 = fmin r7, r7; r1 = dm[i0 += m0]; pm[i2 += m1] = r5
  0f7  0dd55c0000002dc0  if gt: r6 = pm[i3 += m2]
  0f8  004908e48a002ec0  r2 = fmul r4, r2; r2 = float r4; r7 = pm[i1 += m2]
  0f9  020002ace80047a0  if eq: r6 = xor r7, r4; pm[i3 += m1] = r3
  0fa  00000000011b2020  dm[i1 += m2] = r3; r0 = pm[i0 += m1]
  0fb  20940000bcd20c00  ldi y r5 = 0xbcd20c00
  0fc  204400003f800000  ldi x r1 = 0x3f800000
  0fd  100000a64f2a2b80  if vc: r3 = fneg r2; dm[i1 += m0] = r5; r5 = pm[i3 += m0]
  0fe  4200000000000103  if eq: jump 0x103
  0ff  01884b0eaebee0a0  r7 = abs r5; r7 = dm[i3 += m1]; modify pm[i1 += m1]
  100  009cc3a6a2000000  r7 = mul r3, r0; r3 = fext r5, r1
  101  00d182a40a006020  r4 = mulhs r6, r0; r2 = xor r0, r5; modify pm[i0 += m1]
  102  100000000180a3a0  if vc: modify dm[i0 += m1]; r1 = pm[i3 += m1]
label15:
  103  6000000500000106  do 0x106 count 5
  104  00000000018427e0  modify dm[i2 += m0]; r3 = pm[i3 += m3]
  105  0000000000bd0000  r7 = dm[i2 += m2]
label16:
  106  205c00003f800000  ldi x r7 = 0x3f800000
  107  200000003f800000  ldi both r0 = 0x3f800000
  108  0000000000bb0000  r7 = dm[i1 += m2]
  109  009c500000000000  r7 = mul r1, r4
  10a  c128e34fababf35b  nop (type 6)
  10b  0000000000002d80  r6 = pm[i3 += m0]
  10c  0800036a06b42ba0  if ge: r5 = ash r0, r3; r6 = dm[i2 += m0]; r5 = pm[i3 += m1]
  10d  20dc000000000003  ldi dm m3 = 0x0003
  10e  8000000000000000  nop
  10f  209800009c002a20  ldi y r6 = 0x9c002a20
  110  210400000000038b  ldi pm i1 = 0x038b
  111  07c5d8c004000000  if lt: r0 = fix r0
  112  01cd0c0000000000  nop
  113  6000000100000117  do 0x117 count 1
  114  209c00000000007f  ldi y r7 = 0x0000007f
  115  00509788a3082a80  r4 = fmul r2, r5; r4 = rot r5, r1; dm[i0 += m0] = r1; r5 = pm[i1 += m0]
  116  00000248c1840000  cmp r6, r0; modify dm[i2 += m0]
label17:
  117  0049486c04000000  r2 = fmul r5, r2; fcmp r0, r2
  118  0000000000002ba0  r5 = pm[i3 += m1]
  119  000002aa66000000  r5 = xor r3, r3
  11a  2014000080800000  ldi both r5 = 0x80800000
  11b  004d940000ab8000  r3 = fmul r6, r5; r5 = dm[i1 += m3]
  11c  00d55046eab60000  r5 = mulhs r5, r4; r3 = fsub r7, r5; r6 = dm[i3 += m0]
  11d  8000000000000000  nop
  11e  0000026a233b0000  r5 = and r1, r1; dm[i1 += m2] = r7
  11f  10548aec26860000  if vc: r5 = fmul r2, r2; r6 = max r1, r3; r0 = dm[i3 += m0]
  120  0050166ae6000000  r4 = fmul r0, r5; r5 = and r7, r3
  121  005440eecb80ae40  r5 = fmul r1, r0; r7 = float r6; modify dm[i0 += m1]; r7 = pm[i0 += m2]
  122  0e99094868002ea0  if vs: r6 = mul r4, r2; r7 = pm[i1 += m1]
  123  20d4000000000002  ldi dm m1 = 0x0002
  124  06000346671b8000  if lt: r3 = lsh r3, r3; dm[i1 += m3] = r3
  125  20d800000000fffe  ldi dm m2 = 0xfffe
  126  0400036c8c000000  if ne: r6 = ash r4, r6
  127  4a0000000000012a  if le: jump 0x12a
  128  0f9dc400000028c0  if vs: r4 = pm[i1 += m2]
  129  020000a88e000000  if eq: r4 = fneg r4
label18:
  12a  4c0000000000012d  if gt: jump 0x12d
  12b  105dcd466f02c320  if vc: r7 = fmul r7, r3; dm[i1 += m1] = r0; pm[i2 += m1] = r1
  12c  08000024a2000000  if ge: r2 = fadd r5, r1
label19:
  12d  0040580000000000  r0 = fmul r1, r6
  12e  000000208e000000  r0 = fadd r4, r7
  12f  00d81ec2c2ab8000  r6 = mulhs r0, r7; r1 = min r6, r1; r5 = dm[i1 += m3]
  130  004d8cc88b868000  r3 = fmul r6, r3; r4 = fix r4; modify dm[i3 += m1]
  131  008848ee8a958000  r2 = mul r1, r2; r7 = float r4; r2 = dm[i2 += m3]
  132  00490800000061c0  r2 = fmul r4, r2; modify pm[i3 += m2]
  133  00551026a3818000  r5 = fmul r4, r4; r3 = fadd r5, r1; modify dm[i0 += m3]
  134  0000000000002300  r1 = pm[i2 += m0]
  135  004d880000000000  r3 = fmul r6, r2
  136  0000002668000000  r3 = fadd r3, r4
  137  1200006466000000  if never: fcmp r3, r3
  138  01955800011ea860  dm[i3 += m1] = r3; r4 = pm[i0 += m3]
  139  2118000000000000  ldi pm m2 = 0x0000
  13a  01c080000085a380  r0 = dm[i2 += m3]; r1 = pm[i3 += m0]
  13b  20800000b8e41c68  ldi y r0 = 0xb8e41c68
  13c  0000002242000000  r1 = fadd r2, r1
  13d  400000000000013f  jump 0x13f
  13e  000003ae4cb78000  r7 = fext r2, r6; r6 = dm[i3 += m3]
label20:
  13f  200800004b800000  ldi both r2 = 0x4b800000
  140  0054100000bb8000  r5 = fmul r0, r4; r7 = dm[i1 += m3]
  141  0c00000001810000  if gt: modify dm[i0 += m2]
  142  04000000008d8000  if ne: r1 = dm[i2 += m3]
  143  8120000000000000  nop
  144  20040000007fffff  ldi both r1 = 0x007fffff
  145  01955e2e2e000000  r7 = sub r1, r7
  146  20c800000000da46  ldi dm i2 = 0xda46
  147  20dc000000000002  ldi dm m3 = 0x0002
  148  010d5c0000892ba0  r3 = mulhu r5, r7; r1 = dm[i0 += m2]; r5 = pm[i3 += m1]
  149  02cc840000004a00  if eq: r3 = mulhs r2, r1; pm[i0 += m0] = r5
  14a  21c0000061beb613  ldi none
  14b  205c000000800001  ldi x r7 = 0x00800001
  14c  460000000000014f  if lt: jump 0x14f
  14d  000003a8ce876160  r4 = fext r6, r7; r0 = dm[i3 += m2]; modify pm[i2 += m3]
  14e  011c84000185a000  r7 = mulhu r2, r1; modify dm[i2 += m3]; r0 = pm[i0 += m0]
label21:
  14f  0000012ea00021a0  r7 = fmax r5, r0; r0 = pm[i3 += m1]
  150  0f4c480000002840  if vs: r3 = mulfr r1, r2; r4 = pm[i0 += m2]
  151  0000000000b20000  r6 = dm[i1 += m0]
  152  2100000000000345  ldi pm i0 = 0x0345
  153  0101580001332920  r0 = mulhu r5, r6; dm[i1 += m2] = r6; r4 = pm[i2 += m1]
  154  2140000000000000  ldi dm brev = 0x0
  155  20c0000000000200  ldi dm i0 = 0x0200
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
  16f  0c0000c68e002fe0  if gt: r3 = fix r4; r7 = pm[i3 += m3]
  170  0ad057eccc000000  if le: r4 = mulhs r1, r5
  171  02000086c0000000  if eq: r3 = fabs r6
  172  13d118ace0004d40  if never: r6 = fneg r7; pm[i2 += m2] = r6
  173  4080000000000176  call 0x176
  174  00c05ea08e004ec0  r0 = mulhs r1, r7; r0 = xor r4, r7; pm[i1 += m2] = r7
  175  4100000000000000  return
sub1:
  176  0000000000000000  nop
  177  0a00000000910000  if le: r2 = dm[i0 += m2]
  178  010444c4a4004240  r1 = mulhu r1, r1; r2 = fix r5; pm[i0 += m2] = r1
  179  060003e0a0858000  if lt: r0 = dm[i2 += m3]
  17a  009dcecac6b3a7c0  r7 = mul r7, r3; r5 = min r6, r3; r6 = dm[i1 += m3]; r3 = pm[i3 += m2]
  17b  4100000000000000  return
  300  80000001bf800000  data
  301  3f800002ffff0000  data
  302  42097c003e1e7000  data
  303  cc0b440d3c7c8aa4  data
  304  41db74007f800000  data
  305  411a96c534000000  data
  306  c09393b4bd9c4613  data
  307  0000080500000020  data
  308  4162f0003b8ada9a  data
  309  7f80000101000001  data
  30a  000000df41514c44  data
  30b  7f7fffffff800000  data
  30c  55555555e5361f01  data
  30d  bc2b42f780000000  data
  30e  bc34f0c0c2054021  data
  30f  40b37a78ff7fffff  data
  310  73000000bf88261f  data
  311  ffffffff00000001  data
  312  000000007f800001  data
  313  7f80000120000000  data
  314  55555555bff67000  data
  315  3d6498afffff0000  data
  316  c32df0004201ec00  data
  317  33800000c07b9c00  data
  318  405e1efa424d059d  data
  319  ffffffffaaaaaaaa  data
  31a  417c396e000000df  data
  31b  00000000c0583401  data
  31c  00001f033f7ffffe  data
  31d  bc5036193f800001  data
  31e  730000000000001f  data
  31f  1f8000003f7fffff  data
  320  cf00000073000000  data
  321  3f800000bfc8595d  data
  322  4b8000003ffffffe  data
  323  7f7fffff0000ffff  data
  324  409a300000800001  data
  325  2ca526f234000000  data
  326  3f7fffff33800000  data
  327  807fffff34000000  data
  328  7fc00000b3800000  data
  329  ffffffffcb51a4e0  data
  32a  0000000080000000  data
  32b  20000000bcf73957  data
  32c  000000017f800001  data
  32d  3380000141598485  data
  32e  423e500080000001  data
  32f  1fe39bb800001f03  data
  330  3c33398400800000  data
  331  7fffffff34000000  data
  332  3fc0000033800001  data
  333  37108f474f000000  data
  334  33800000bf8c9c00  data
  335  b3800000ff800000  data
  336  aaaaaaaa00000080  data
  337  7fffffffb2db4711  data
  338  be45680000000000  data
  339  40b36f45ff800000  data
  33a  b453732ec0fa9ea7  data
  33b  3d83c38a7f7fffff  data
  33c  3f7fffffaaaaaaaa  data
  33d  3f7fffff4b800000  data
  33e  b3800000c2092fa5  data
  33f  4b800000b3800000  data
  340  c2722800be8f9499  data
  341  3f7fffff3f7fffff  data
  342  4b80000080000000  data
  343  3380000080000001  data
  344  00000000ff800000  data
  345  7f80000140000002  data
  346  7f800000ff7fffff  data
  347  3e9c1eb3b3800000  data
  348  340000004b7fffff  data
  349  bf80000000800001  data
  34a  000000e0dc94fa3d  data
  34b  8080000033800000  data
  34c  cf00000056294e0c  data
  34d  cf0000004b800000  data
  34e  34000000c1b7ea95  data
  34f  c2df54007fc00000  data
  350  3f7fffff40a353a8  data
  351  3f7fffff7f800001  data
  352  f3564dfdff800000  data
  353  3f80000180000000  data
  354  3f800001c1c22400  data
  355  0000080500800000  data
  356  01000001bf1927bc  data
  357  3f7ffffeffffffff  data
  358  bf896fdc00800001  data
  359  cf0000003e049d25  data
  35a  0000007f01000001  data
  35b  cc5310d8ea03344e  data
  35c  33800000b3800000  data
  35d  3f7fffff0000007f  data
  35e  7fc0000040000000  data
  35f  6faa57a4b3800000  data
  360  73000000ff800000  data
  361  7f80000141db5eb4  data
  362  bd9b688573000000  data
  363  c291cc763ffffffe  data
  364  0080000073000000  data
  365  3f80000033800000  data
  366  2397c97f00000805  data
  367  0000000033800000  data
  368  ffff0000aaaaaaaa  data
  369  000000017fffffff  data
  36a  2000000020000000  data
  36b  0080000000000020  data
  36c  4b800000bfc15000  data
  36d  aaaaaaaa34000000  data
  36e  01000001b3800000  data
  36f  0080000002caa2a3  data
  370  96e8695b00800001  data
  371  c1537a60c06c9400  data
  372  5555555534000000  data
  373  e8452cba80000001  data
  374  9cb772db00000805  data
  375  2b39087901000001  data
  376  3f7fffffc2b031cf  data
  377  40000000bec00027  data
  378  b38000007fc00000  data
  379  bdb6c90fc1432d98  data
  37a  000000003f7fffff  data
  37b  41db431cff800000  data
  37c  3f800000007fffff  data
  37d  4000000000000000  data
  37e  1a1d021300000001  data
  37f  7f8000011ad320dd  data
  380  1f8000003f7fffff  data
  381  0f37ef9e3f7ffffe  data
  382  c329ba05000000df  data
  383  00001f033f7fffff  data
  384  b681062affff0000  data
  385  951abd09ff7fffff  data
  386  3ef0c58fbf3addc3  data
  387  3fc000008878e99f  data
  388  b38000006be408ab  data
  389  4000000292e2fe9f  data
  38a  3fc00000000000e0  data
  38b  0000ffff7799a84b  data
  38c  3c279c7900800000  data
  38d  0000000120000000  data
  38e  3c45bc004f000000  data
  38f  338000013f800001  data
  390  3c421de65d5c8e76  data
  391  0080000100000000  data
  392  c24b0800c0857c82  data
  393  0080000000800000  data
  394  3380000020000000  data
  395  3c111800ffffffff  data
  396  7f8000008539fec6  data
  397  7300000000001f03  data
  398  bff074cd4b7fffff  data
  399  428a543d03718557  data
  39a  ff8000002014ae62  data
  39b  0000ffffc2773800  data
  39c  3f03780000000080  data
  39d  3f8000014f000000  data
  39e  c1ade0220000007f  data
  39f  ffffffffeb3b91ad  data
  3a0  00000021bd5b4369  data
  3a1  33800000e31793b1  data
  3a2  00000000c33d8367  data
  3a3  bdda6800b3800000  data
  3a4  40956b5dbeec44e0  data
  3a5  43c6f74934000000  data
  3a6  ffffffff7fc00000  data
  3a7  0000000143071800  data
  3a8  bd753c003fc00000  data
  3a9  c22ad58d432b4fa8  data
  3aa  be2c900000001f03  data
  3ab  00000000807fffff  data
  3ac  007fffff3e808bd1  data
  3ad  40cdede6c12c0d12  data
  3ae  0000000073000000  data
  3af  55555555c0901400  data
  3b0  c0cf52abbd82d835  data
  3b1  aaaaaaaabfc47000  data
  3b2  400000023f7fffff  data
  3b3  000000e000800000  data
  3b4  80000000d028e7ca  data
  3b5  4b7fffffa723cfe6  data
  3b6  008000007f800000  data
  3b7  00000021b3800000  data
  3b8  0000007fe781cd7b  data
  3b9  434b7e2600000001  data
  3ba  be60100033800000  data
  3bb  00000080c31aa555  data
  3bc  4b8000004153bb2a  data
  3bd  338000003f800002  data
  3be  c499012773000000  data
  3bf  3fc0000033800000  data
  3c0  cf00000000000805  data
  3c1  4b7fffff3fa1c800  data
  3c2  bfde44003fc00000  data
  3c3  bd0b4a6e4f000000  data
  3c4  807fffff34000000  data
  3c5  00800001cf000000  data
  3c6  338000013eb04800  data
  3c7  000000005c777437  data
  3c8  00000001f105d8c7  data
  3c9  000000013f800003  data
  3ca  3d0cce8e00000080  data
  3cb  b3800000c057ec34  data
  3cc  3f800002ff7fffff  data
  3cd  000000df7f7fffff  data
  3ce  01000001343f4ed5  data
  3cf  33800000bc1bba49  data
  3d0  d2c8453a3f800003  data
  3d1  b38000003f800001  data
  3d2  00000000aaaaaaaa  data
  3d3  000000013f800001  data
  3d4  3fef7800bef0e5f3  data
  3d5  c09cddc500000020  data
  3d6  000000217fc00000  data
  3d7  0000080580800000  data
  3d8  00001f0340bfddd9  data
  3d9  476bf9fe33800001  data
  3da  00000001b3800000  data
  3db  80000000aaaaaaaa  data
  3dc  c29a051d00800000  data
  3dd  3e2fd00071e7cdc6  data
  3de  bd56080b3f800000  data
  3df  400000007fffffff  data
  3e0  000000803e155c00  data
  3e1  0000080500800000  data
  3e2  8000000033800001  data
  3e3  60aeb68f4b7fffff  data
  3e4  000008052d8f839c  data
  3e5  2000000033800000  data
  3e6  00000021f5651a3d  data
  3e7  c21ec2647fffffff  data
  3e8  b3800000bf32625f  data
  3e9  bdec480000800001  data
  3ea  7bf1fd83b3800000  data
  3eb  0000007ffd6967d2  data
  3ec  bf800000d663d0a7  data
  3ed  7fc0000080000000  data
  3ee  3d116c00c1e73000  data
  3ef  00001f03b3800000  data
  3f0  00000021be7f5d0e  data
  3f1  3eacab4bbcfca4d0  data
  3f2  4f000000ff7fffff  data
  3f3  8ff3a4a234000000  data
  3f4  3f800001ffffffff  data
  3f5  00000020ffc00001  data
  3f6  4b7fffff4b800000  data
  3f7  8000000133800001  data
  3f8  55555555be860bb0  data
  3f9  3fc0000041fa86c2  data
  3fa  00000021cf000000  data
  3fb  80000000cf490604  data
  3fc  6c95078b01000001  data
  3fd  00001f033dbfc800  data
  3fe  000000801d92300d  data
  3ff  bf99300034000000  data
