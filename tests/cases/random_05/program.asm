// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c000000000005c  ldi dm i0 = 0x005c
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c4000000000084  ldi dm i1 = 0x0084
  045  20e4000000000028  ldi dm l1 = 0x0028
  046  20f4000000000080  ldi dm b1 = 0x0080
  047  20c8000000009b55  ldi dm i2 = 0x9b55
  048  20e8000000000020  ldi dm l2 = 0x0020
  049  20f80000000000c0  ldi dm b2 = 0x00c0
  04a  20cc0000000000ee  ldi dm i3 = 0x00ee
  04b  20ec000000000000  ldi dm l3 = 0x0000
  04c  20fc000000000000  ldi dm b3 = 0x0000
  04d  20d0000000000000  ldi dm m0 = 0x0000
  04e  20d400000000fffe  ldi dm m1 = 0xfffe
  04f  20d800000000fffd  ldi dm m2 = 0xfffd
  050  20dc000000000002  ldi dm m3 = 0x0002
  051  2140000000000004  ldi dm brev = 0x4
  052  210000000000034e  ldi pm i0 = 0x034e
  053  2120000000000000  ldi pm l0 = 0x0000
  054  2130000000000000  ldi pm b0 = 0x0000
  055  210400000000038c  ldi pm i1 = 0x038c
  056  212400000000001a  ldi pm l1 = 0x001a
  057  2134000000000380  ldi pm b1 = 0x0380
  058  2108000000004206  ldi pm i2 = 0x4206
  059  2128000000000010  ldi pm l2 = 0x0010
  05a  21380000000003c0  ldi pm b2 = 0x03c0
  05b  210c0000000003e1  ldi pm i3 = 0x03e1
  05c  212c000000000000  ldi pm l3 = 0x0000
  05d  213c000000000000  ldi pm b3 = 0x0000
  05e  2110000000000003  ldi pm m0 = 0x0003
  05f  2114000000000000  ldi pm m1 = 0x0000
  060  2118000000000001  ldi pm m2 = 0x0001
  061  211c00000000ffff  ldi pm m3 = 0xffff
  062  2180000000000004  ldi pm brev = 0x4
  063  204000003f800001  ldi x r0 = 0x3f800001
  064  20800000bc3878b2  ldi y r0 = 0xbc3878b2
  065  20440000007fffff  ldi x r1 = 0x007fffff
  066  208400004f026ade  ldi y r1 = 0x4f026ade
  067  204800003fc00000  ldi x r2 = 0x3fc00000
  068  2088000000000020  ldi y r2 = 0x00000020
  069  204c0000b3800000  ldi x r3 = 0xb3800000
  06a  208c00003fc00000  ldi y r3 = 0x3fc00000
  06b  20500000bc0a161d  ldi x r4 = 0xbc0a161d
  06c  209000007fffffff  ldi y r4 = 0x7fffffff
  06d  20540000bd2d366a  ldi x r5 = 0xbd2d366a
  06e  209400004b800000  ldi y r5 = 0x4b800000
  06f  20580000524ccc53  ldi x r6 = 0x524ccc53
  070  20980000b3800000  ldi y r6 = 0xb3800000
  071  205c0000b3800000  ldi x r7 = 0xb3800000
  072  209c000034000000  ldi y r7 = 0x34000000
  073  0000000000000000  nop
  074  0000000000000000  nop
  075  0000024000000000  cmp r0, r0
  076  8100000000000000  nop
  077  0080140000af0000  r0 = mul r0, r5; r5 = dm[i3 += m2]
  078  00488c0000000000  r2 = fmul r2, r3
  079  01ddcc4e092b8000  r7 = fsub r0, r4; dm[i1 += m3] = r5
  07a  1195050c6c006080  if vc: r6 = fmin r3, r6; modify pm[i1 += m0]
  07b  20100000bedc4cb0  ldi both r4 = 0xbedc4cb0
  07c  4e0000000000007f  if vs: jump 0x07f
  07d  0098880000004480  r6 = mul r2, r2; pm[i1 += m0] = r2
  07e  0fd55c0000002160  if vs: r0 = pm[i2 += m3]
label1:
  07f  0198de4a0502ae60  cmp r0, r2; dm[i1 += m1] = r0; r7 = pm[i0 += m3]
  080  01d85b4a04002880  r5 = lsh r0, r2; r4 = pm[i1 += m0]
  081  20880000402e4cba  ldi y r2 = 0x402e4cba
  082  0000000000000000  nop
  083  81e0000000000000  nop
  084  000000804f800000  r0 = fabs r2; modify dm[i0 += m0]
  085  00d1534602002c00  r4 = mulhs r5, r4; r3 = lsh r0, r1; r6 = pm[i0 += m0]
  086  00545e4c060025e0  r5 = fmul r1, r7; cmp r0, r3; r2 = pm[i3 += m3]
  087  21c000007897cb5f  ldi none
  088  00550c000118c800  r5 = fmul r4, r3; dm[i0 += m1] = r3; pm[i0 += m0] = r4
  089  008991028a8d0000  r2 = mul r6, r4; r1 = fmin r4, r5; r1 = dm[i2 += m2]
  08a  00000000012e8000  dm[i3 += m1] = r5
  08b  81e0000000000000  nop
  08c  6000000100000091  do 0x091 count 1
  08d  0e00000000ab8000  if vs: r5 = dm[i1 += m3]
  08e  05855d22a2000000  if ne: r1 = fmax r5, r1
  08f  0080040000964440  r0 = mul r0, r1; r2 = dm[i3 += m0]; pm[i0 += m2] = r2
  090  0a00012ca60025c0  if le: r6 = fmax r5, r3; r2 = pm[i3 += m2]
label2:
  091  00000000000061c0  modify pm[i3 += m2]
  092  004c092ce00024e0  r3 = fmul r0, r2; r6 = fmax r7, r0; r2 = pm[i1 += m3]
  093  0c0000000121c5a0  if gt: dm[i0 += m3] = r4; pm[i3 += m1] = r2
  094  4800000000000098  if ge: jump 0x098
  095  0045800000938000  r1 = fmul r6, r0; r2 = dm[i1 += m3]
  096  0081d88ee8b60000  r0 = mul r7, r6; r7 = fabs r7; r6 = dm[i3 += m0]
  097  014cdc8662000000  r3 = mulfr r3, r7; r3 = fabs r3
label3:
  098  004d008240000000  r3 = fmul r4, r0; r1 = fabs r2
  099  0200000000002800  if eq: r4 = pm[i0 += m0]
  09a  01c5500000002040  r0 = pm[i0 += m2]
  09b  0200000000000000  nop
  09c  81e0000000000000  nop
  09d  600000000000009f  do 0x09f count 0
  09e  00000208c2a4a5a0  r4 = add r6, r1; r4 = dm[i2 += m1]; r2 = pm[i3 += m1]
label4:
  09f  0bd08c0000000000  nop
  0a0  0000000000b12c00  r6 = dm[i0 += m2]; r6 = pm[i0 += m0]
  0a1  0789980000000000  nop
  0a2  000000a0c3072a40  r0 = fneg r6; dm[i3 += m2] = r0; r5 = pm[i0 += m2]
  0a3  201000003f866496  ldi both r4 = 0x3f866496
  0a4  8000000000000000  nop
  0a5  00000000000023a0  r1 = pm[i3 += m1]
  0a6  8000000000000000  nop
  0a7  81e0000000000000  nop
  0a8  01958c0001050000  dm[i2 += m2] = r0
  0a9  00000000012fcb40  dm[i3 += m3] = r5; pm[i2 += m2] = r5
  0aa  125584c00ca78000  if never: r5 = fmul r6, r1; r0 = fix r0; r4 = dm[i3 += m3]
  0ab  4e000000000000b0  if vs: jump 0x0b0
  0ac  00599c0000b7a460  r6 = fmul r6, r7; r6 = dm[i3 += m3]; r2 = pm[i0 += m3]
  0ad  0800010488000000  if ge: r2 = fmin r4, r4
  0ae  000000e888002ac0  r4 = float r4; r5 = pm[i1 += m2]
  0af  0e000000000040e0  if vs: pm[i1 += m3] = r0
label5:
  0b0  60000005000000b2  do 0x0b2 count 5
  0b1  0115180000a64b40  r5 = mulhu r4, r6; r4 = dm[i3 += m0]; pm[i2 += m2] = r5
label6:
  0b2  0144dd4e40006060  r1 = mulfr r3, r7; modify pm[i0 += m3]
  0b3  2084000080000000  ldi y r1 = 0x80000000
  0b4  00d9102688ac0000  r6 = mulhs r4, r4; r3 = fadd r4, r4; r5 = dm[i2 += m0]
  0b5  4c80000000000150  if gt: call 0x150
  0b6  120000260b2a0000  if never: r3 = fadd r0, r5; dm[i1 += m0] = r5
  0b7  0141170602000000  r0 = mulfr r4, r5; r3 = abs r0
  0b8  0c50c4000091e100  if gt: r4 = fmul r3, r1; r2 = dm[i0 += m3]; modify pm[i2 += m0]
  0b9  0e00000000000000  nop
  0ba  005c8a0443000000  r7 = fmul r2, r2; r2 = add r2, r1; dm[i0 += m0] = r0
  0bb  60000004000000c0  do 0x0c0 count 4
  0bc  00449c00008e25a0  r1 = fmul r2, r7; r1 = dm[i3 += m0]; r2 = pm[i3 += m1]
  0bd  60000001000000bf  do 0x0bf count 1
  0be  00000000008aa3c0  r1 = dm[i1 += m1]; r1 = pm[i3 += m2]
label8:
  0bf  208800000000001f  ldi y r2 = 0x0000001f
label7:
  0c0  2090000034000000  ldi y r4 = 0x34000000
  0c1  204c00003d0f45f1  ldi x r3 = 0x3d0f45f1
  0c2  0800000000002300  if ge: r1 = pm[i2 += m0]
  0c3  01401740cc000000  r0 = mulfr r0, r5; r0 = lsh r6, r6
  0c4  13d1846247350000  if never: fcmp r2, r3; dm[i2 += m2] = r6
  0c5  0000000000000000  nop
  0c6  09c14c6e82ba0000  if ge: fcmp r4, r1; r7 = dm[i1 += m0]
  0c7  21c0000071efcbba  ldi none
  0c8  0000000000002b60  r5 = pm[i2 += m3]
  0c9  000000cc2d3025a0  r6 = fix r1; dm[i0 += m0] = r6; r2 = pm[i3 += m1]
  0ca  ea556fb70a79ea29  nop (type 7)
  0cb  000000666c000000  fcmp r3, r6
  0cc  8160000000000000  nop
  0cd  019c8b2ee10f2020  r7 = pass r7; dm[i3 += m2] = r1; r0 = pm[i0 += m1]
  0ce  2118000000000001  ldi pm m2 = 0x0001
  0cf  0080cc00008022e0  r0 = mul r3, r3; r0 = dm[i0 += m0]; r1 = pm[i1 += m3]
  0d0  0149950a2d0e0000  r2 = mulfr r6, r5; r5 = fmin r1, r6; dm[i3 += m0] = r1
  0d1  42000000000000d3  if eq: jump 0x0d3
  0d2  0119dc6688824660  r6 = mulhu r7, r7; fcmp r4, r4; r0 = dm[i1 += m0]; pm[i0 += m3] = r3
label9:
  0d3  201c00007f800000  ldi both r7 = 0x7f800000
  0d4  211800000000ffff  ldi pm m2 = 0xffff
  0d5  00000000009624a0  r2 = dm[i3 += m0]; r2 = pm[i1 += m1]
  0d6  0800002eab838000  if ge: r7 = fadd r5, r5; modify dm[i1 += m3]
  0d7  448000000000014a  if ne: call 0x14a
  0d8  428000000000014a  if eq: call 0x14a
  0d9  0000000000002600  r3 = pm[i0 += m0]
  0da  000002a644000000  r3 = xor r2, r2
  0db  200c0000bfb8443d  ldi both r3 = 0xbfb8443d
  0dc  0000000000004000  pm[i0 += m0] = r0
  0dd  4e000000000000df  if vs: jump 0x0df
  0de  0000008a24002ee0  r5 = fabs r1; r7 = pm[i1 += m3]
label10:
  0df  0198140001838000  modify dm[i1 += m3]
  0e0  0081482080002d60  r0 = mul r5, r2; r0 = fadd r4, r0; r6 = pm[i2 += m3]
  0e1  0000008266000000  r1 = fabs r3
  0e2  0000000001178000  dm[i3 += m3] = r2
  0e3  2050000040a9922e  ldi x r4 = 0x40a9922e
  0e4  201400007fc00000  ldi both r5 = 0x7fc00000
  0e5  2084000000000020  ldi y r1 = 0x00000020
  0e6  448000000000014a  if ne: call 0x14a
  0e7  0b8c1d24413ea760  if le: r2 = fmax r2, r0; dm[i3 += m1] = r7; r3 = pm[i2 += m3]
  0e8  000001024e0024a0  r1 = fmin r2, r7; r2 = pm[i1 += m1]
  0e9  f1a39c696463c0c1  nop (type 7)
  0ea  004c9c0000000000  r3 = fmul r2, r7
  0eb  0000002642000000  r3 = fadd r2, r1
  0ec  2094000034000000  ldi y r5 = 0x34000000
  0ed  019848000128a5a0  dm[i0 += m1] = r5; r2 = pm[i3 += m1]
  0ee  0044d00000000000  r1 = fmul r3, r4
  0ef  0000002208000000  r1 = fadd r0, r4
  0f0  00000022aa002f40  r1 = fadd r5, r5; r7 = pm[i2 += m2]
  0f1  1240c886ef028000  if never: r0 = fmul r3, r2; r3 = fabs r7; dm[i1 += m1] = r0
  0f2  408000000000014a  call 0x14a
  0f3  0000000000000000  nop
  0f4  008c900001800000  r3 = mul r2, r4; modify dm[i0 += m0]
  0f5  60000005000000f6  do 0x0f6 count 5
label11:
  0f6  0040140000004760  r0 = fmul r0, r5; pm[i2 += m3] = r3
  0f7  42000000000000fc  if eq: jump 0x0fc
  0f8  0a491c0000000000  if le: r2 = fmul r4, r7
  0f9  0000000000002fa0  r7 = pm[i3 += m1]
  0fa  0000000000b325a0  r6 = dm[i1 += m2]; r2 = pm[i3 += m1]
  0fb  00000000000061e0  modify pm[i3 += m3]
label12:
  0fc  018548aaa6002f60  r5 = fneg r5; r7 = pm[i2 += m3]
  0fd  0151d40000a88000  r4 = mulfr r7, r5; r5 = dm[i0 += m1]
  0fe  10000000011b2d80  if vc: dm[i1 += m2] = r3; r6 = pm[i3 += m0]
  0ff  0a4087c6a4b78000  if le: r0 = fmul r2, r1; r3 = fdep r5, r2; r6 = dm[i3 += m3]
  100  0184c4224e002460  r1 = fadd r2, r7; r2 = pm[i0 += m3]
  101  00598ee4a2002f80  r6 = fmul r6, r3; r2 = max r5, r1; r7 = pm[i3 += m0]
  102  6000000100000104  do 0x104 count 1
  103  0050440000000000  r4 = fmul r1, r1
label13:
  104  008d1e64409a0000  r3 = mul r4, r7; r2 = and r2, r0; r3 = dm[i1 += m0]
  105  00000000009a6180  r3 = dm[i1 += m0]; modify pm[i3 += m0]
  106  8000000000000000  nop
  107  420000000000010c  if eq: jump 0x10c
  108  0105d8000111a540  r1 = mulhu r7, r6; dm[i0 += m3] = r2; r2 = pm[i2 += m2]
  109  00945800012a6080  r5 = mul r1, r6; dm[i1 += m0] = r5; modify pm[i1 += m0]
  10a  01cdc46eec000000  fcmp r7, r6
  10b  1059146422afa620  if vc: r6 = fmul r4, r5; fcmp r1, r1; r5 = dm[i3 += m3]; r3 = pm[i0 += m1]
label14:
  10c  6000000100000111  do 0x111 count 1
  10d  01140800018028e0  r5 = mulhu r0, r2; modify dm[i0 += m0]; r4 = pm[i1 += m3]
  10e  6000000200000110  do 0x110 count 2
  10f  0194068c6cbc21c0  r6 = or r3, r6; r7 = dm[i2 += m0]; r0 = pm[i3 += m2]
label16:
  110  01c894c008b58000  r0 = fix r0; r6 = dm[i2 += m3]
label15:
  111  00000148cc928000  r2 = dm[i1 += m1]
  112  2044000000001f03  ldi x r1 = 0x00001f03
  113  0000000001354600  dm[i2 += m2] = r6; pm[i0 += m0] = r3
  114  2040000000800001  ldi x r0 = 0x00800001
  115  4600000000000119  if lt: jump 0x119
  116  084d1000011d8000  if ge: r3 = fmul r4, r4; dm[i2 += m3] = r3
  117  0144040000968000  r1 = mulfr r0, r1; r2 = dm[i3 += m1]
  118  000003ee008640c0  r0 = dm[i3 += m0]; pm[i1 += m2] = r0
label17:
  119  060002ea62000000  if lt: r5 = max r3, r1
  11a  0188d000012d0000  dm[i2 += m2] = r5
  11b  0000000000000000  nop
  11c  04000082e6b52560  if ne: r1 = fabs r7; r6 = dm[i2 += m2]; r2 = pm[i2 += m3]
  11d  8000000000000000  nop
  11e  20d400000000fffd  ldi dm m1 = 0xfffd
  11f  000003ce4c002400  r7 = fdep r2, r6; r2 = pm[i0 += m0]
  120  0849c068c8988000  if ge: r2 = fmul r7, r0; fcmp r6, r4; r3 = dm[i0 += m1]
  121  019d000001372480  dm[i3 += m2] = r6; r2 = pm[i1 += m0]
  122  20800000c37ebc3e  ldi y r0 = 0xc37ebc3e
  123  0400032444002cc0  if ne: r2 = pass r2; r6 = pm[i1 += m2]
  124  6000000300000127  do 0x127 count 3
  125  10595c00009525c0  if vc: r6 = fmul r5, r7; r2 = dm[i2 += m2]; r2 = pm[i3 += m2]
  126  01109e082a000000  r4 = mulhu r2, r7; r4 = add r1, r5
label18:
  127  005cc7426d3aa500  r7 = fmul r3, r1; r1 = lsh r3, r6; dm[i1 += m1] = r7; r2 = pm[i2 += m0]
  128  0000000000812020  r0 = dm[i0 += m2]; r0 = pm[i0 += m1]
  129  8140000000000000  nop
  12a  0000010a26000000  r5 = fmin r1, r3
  12b  018d98424b310000  r1 = fsub r2, r5; dm[i0 += m2] = r6
  12c  1000000000004340  if vc: pm[i2 += m2] = r1
  12d  0400000000848000  if ne: r0 = dm[i2 += m1]
  12e  04000324e31561a0  if ne: r2 = pass r7; dm[i2 += m2] = r2; modify pm[i3 += m1]
  12f  2140000000000000  ldi dm brev = 0x0
  130  20c0000000000700  ldi dm i0 = 0x0700
  131  20d0000000000001  ldi dm m0 = 0x0001
  132  20e0000000000000  ldi dm l0 = 0x0000
  133  20f0000000000000  ldi dm b0 = 0x0000
  134  0000000001000000  dm[i0 += m0] = r0
  135  0000000001080000  dm[i0 += m0] = r1
  136  0000000001100000  dm[i0 += m0] = r2
  137  0000000001180000  dm[i0 += m0] = r3
  138  0000000001200000  dm[i0 += m0] = r4
  139  0000000001280000  dm[i0 += m0] = r5
  13a  0000000001300000  dm[i0 += m0] = r6
  13b  0000000001380000  dm[i0 += m0] = r7
  13c  200c000000000001  ldi both r3 = 0x00000001
  13d  2010000000000002  ldi both r4 = 0x00000002
  13e  0000000000000000  nop
  13f  0114cc0000000000  r5 = mulhu r3, r3
  140  0294cc0000000000  if eq: r5 = mul r3, r3
  141  0694d00000000000  if lt: r5 = mul r3, r4
  142  0118cc0000000000  r6 = mulhu r3, r3
  143  0e99100000000000  if vs: r6 = mul r4, r4
  144  0000000000000000  nop
  145  0000000000000000  nop
  146  0000028aac000000  r5 = or r5, r6
  147  0000000000000000  nop
  148  0000000001280000  dm[i0 += m0] = r5
  149  8040000000000000  halt
sub0:
  14a  00554fec63868000  r5 = fmul r5, r3; modify dm[i3 += m1]
  14b  005dd8a2850c0000  r7 = fmul r7, r6; r1 = fneg r4; dm[i2 += m0] = r1
  14c  000000000108ad60  dm[i0 += m1] = r1; r6 = pm[i2 += m3]
  14d  4080000000000150  call 0x150
  14e  004d1c0001022da0  r3 = fmul r4, r7; dm[i1 += m0] = r0; r6 = pm[i3 += m1]
  14f  4100000000000000  return
sub1:
  150  0a000040e6b161e0  if le: r0 = fsub r7, r3; r6 = dm[i0 += m2]; modify pm[i3 += m3]
  151  00495ba0e51c0000  r2 = fmul r5, r6; r0 = fext r7, r2; dm[i2 += m0] = r3
  152  4100000000000000  return
  300  000000dfc341aa66  data
  301  000000e0c33c5c28  data
  302  3cb3f12c7f7fffff  data
  303  1f800000bf800000  data
  304  4b7fffffffffffff  data
  305  bf9e31103c885939  data
  306  3400000034000000  data
  307  000000213ef82699  data
  308  7f7fffff0000001f  data
  309  7f800000000000df  data
  30a  3e6d7b457f7fffff  data
  30b  33800000007fffff  data
  30c  431db77a7f800000  data
  30d  bfff1315bf871f84  data
  30e  0000007f00000000  data
  30f  c34e5b8900000021  data
  310  3c588e6b33800000  data
  311  40a1ab2b01000001  data
  312  8080000011cfa1b9  data
  313  bc27250ac2b7cf79  data
  314  bd79261b00000080  data
  315  bf2a6c403f800003  data
  316  bf34750c34000000  data
  317  3c068a1cc07e6fc4  data
  318  2000000041ffc30e  data
  319  3c42f3bc42e7286c  data
  31a  ffffffff27383134  data
  31b  ffff0000bfe1bb21  data
  31c  340000003f917323  data
  31d  14b117d54b7fffff  data
  31e  400000003dd8b56f  data
  31f  00001f03be688c78  data
  320  3ffffffe52c0101d  data
  321  0000000140fbaf28  data
  322  e65dfc7673000000  data
  323  aaaaaaaa00000021  data
  324  bf70dd493cc61af5  data
  325  0000ffff33800000  data
  326  c67e946933800000  data
  327  cf0000007f7fffff  data
  328  8000000041f1939f  data
  329  bf9b460fbdcfc094  data
  32a  000000df4b800001  data
  32b  3400000043158531  data
  32c  403d587d0000007f  data
  32d  00000000425f84be  data
  32e  008000013f800000  data
  32f  007fffff33800000  data
  330  007fffffb3800000  data
  331  00000080c349437f  data
  332  c1f158d0c0fee402  data
  333  007fffff33800000  data
  334  0000000000000001  data
  335  000000204f000000  data
  336  0000001fffff0000  data
  337  00000020ffc00001  data
  338  3f7fffffbdc10475  data
  339  bd068f5600800000  data
  33a  200000000000007f  data
  33b  3d6912af5386c823  data
  33c  0000001fdbaa2310  data
  33d  411ffbcd3f800000  data
  33e  ffff0000bd79fef9  data
  33f  3dde73f1409b4df7  data
  340  008000013f800000  data
  341  800000013f800001  data
  342  ffff0000e5c11f92  data
  343  bf4a3abb42e1d1a6  data
  344  0000ffffc8cce6b2  data
  345  3dcb9c8fff7fffff  data
  346  808000000000001f  data
  347  00001f033fc00000  data
  348  1652808d40ccbd46  data
  349  ff80000020000000  data
  34a  000000e033800000  data
  34b  8a0cd90e000000df  data
  34c  3e1f8c1933800000  data
  34d  c03c2ef60000001f  data
  34e  beffe8fb35d1f111  data
  34f  d3e5aee2bf800000  data
  350  7f800001ffffffff  data
  351  bf08ff4800800001  data
  352  4000000000000001  data
  353  338000017fffffff  data
  354  3e055ae0c1f1d086  data
  355  7f7fffff12b29ada  data
  356  bd8ed1fc00000021  data
  357  3ead952755555555  data
  358  3f8000013ec5514a  data
  359  3380000180000001  data
  35a  dc38cb6a33800000  data
  35b  7fffffff0000ffff  data
  35c  40d5a72f80800000  data
  35d  000000e0000000e0  data
  35e  000000000bf443b8  data
  35f  555555554b7ffffd  data
  360  3fc000003fe0fb51  data
  361  b380000000000805  data
  362  44887aa64b800000  data
  363  7f7fffff73000000  data
  364  0000000000000001  data
  365  1ba86d00807fffff  data
  366  0133f3533f66a34a  data
  367  699cb9e83fc00000  data
  368  3d640a20bdd94817  data
  369  338000003f800000  data
  36a  33800000ff7fffff  data
  36b  000000e0a9d918b7  data
  36c  3fc00000ff800000  data
  36d  4b800000bd902361  data
  36e  3da862d14f000000  data
  36f  34000000fdcacd5f  data
  370  ffc00001426b85ef  data
  371  4f0000003ccd50fc  data
  372  1301a1ae3ff28c12  data
  373  3e7d8d8d00000000  data
  374  7f7fffff00000000  data
  375  000000806f1de957  data
  376  3fc00000000000e0  data
  377  1f8000004b7fffff  data
  378  7fc0000000001f03  data
  379  4000000042c064c9  data
  37a  3fc0000000000001  data
  37b  be46505ac327e0c0  data
  37c  200000000000ffff  data
  37d  4000000041a5de84  data
  37e  c30fb2f50000007f  data
  37f  ee6740a534000000  data
  380  338000008c7fcf75  data
  381  33800000ffffffff  data
  382  a3dced48000000e0  data
  383  800000010000ffff  data
  384  c1c607690000007f  data
  385  3f800000b3800000  data
  386  801347f940381235  data
  387  000000e0c23c19df  data
  388  0000002142bad227  data
  389  ffc0000173000000  data
  38a  0000007f426542b3  data
  38b  ffff0000bbce3a83  data
  38c  c2e28a31bc9826b5  data
  38d  b380000080800000  data
  38e  80000000ffc00001  data
  38f  2a97e4f700001f03  data
  390  7fffffff4037c033  data
  391  41b985bf40384750  data
  392  ff80000073000000  data
  393  e1dfbd8f413173d0  data
  394  008000013d154995  data
  395  9c7acbf120000000  data
  396  4036354b80800000  data
  397  bca6a3333e9c22fe  data
  398  aaaaaaaafcd0575d  data
  399  008000013fd9b640  data
  39a  3d7920bd41159cdc  data
  39b  6f7f4f39c1cd2f0f  data
  39c  bf5cd983ff7fffff  data
  39d  be9c013a3f800000  data
  39e  b18e834700000000  data
  39f  bf800000000000e0  data
  3a0  33800000c0f1b51b  data
  3a1  ff7fffff7f7fffff  data
  3a2  417a55cfb3800000  data
  3a3  33800001c04a2211  data
  3a4  800000013dbded7f  data
  3a5  007fffff424e5300  data
  3a6  807fffff42d34a60  data
  3a7  b56e5acb00000020  data
  3a8  00000805bd272683  data
  3a9  7fffffff407742ca  data
  3aa  7f80000133800000  data
  3ab  06807087b3800000  data
  3ac  800000013fc00000  data
  3ad  00001f03c087062d  data
  3ae  55be269fffff0000  data
  3af  20000000b3800000  data
  3b0  dd9507b83e89e2cd  data
  3b1  3ed8eedb40000001  data
  3b2  000000210000001f  data
  3b3  4b7ffffe0000001f  data
  3b4  0000002070959cca  data
  3b5  590b85a700001f03  data
  3b6  0000000000000080  data
  3b7  008000010000007f  data
  3b8  3d0c6d2300000080  data
  3b9  34000000000000e0  data
  3ba  000000001f800000  data
  3bb  ed92763e33800000  data
  3bc  3f800000ffc00001  data
  3bd  7f7fffffb3800000  data
  3be  80800000007fffff  data
  3bf  00001f036a2e22d8  data
  3c0  3f8000037fc00000  data
  3c1  4b7fffffaaaaaaaa  data
  3c2  0080000140000000  data
  3c3  7f7fffffb3800000  data
  3c4  3f80000000000021  data
  3c5  00000020410dc005  data
  3c6  800000004086ce37  data
  3c7  bc2860c200000805  data
  3c8  3f80000055555555  data
  3c9  4b800000432291ae  data
  3ca  000000013f7fffff  data
  3cb  be42f5fa3e23c6c1  data
  3cc  000000dfbc764337  data
  3cd  010000017fffffff  data
  3ce  40000000ffff0000  data
  3cf  c0eb239effc00001  data
  3d0  3f800001007fffff  data
  3d1  3cbac0b580800000  data
  3d2  b36a203dbf800000  data
  3d3  00001f033e714697  data
  3d4  338000003f800000  data
  3d5  40000001b9977327  data
  3d6  bebef4e1cf4e322f  data
  3d7  00001f03ffc00001  data
  3d8  ff7fffff00000021  data
  3d9  7fc000003f7fffff  data
  3da  409de59534000000  data
  3db  0000002133800001  data
  3dc  807fffff3f800000  data
  3dd  aaaaaaaae4fdef83  data
  3de  7fffffff34000000  data
  3df  40dc0dac33800000  data
  3e0  7f8000013f800003  data
  3e1  0000007f42f4685c  data
  3e2  3cfb408fc2ced134  data
  3e3  4b800000c25b5582  data
  3e4  c06852b4887fff61  data
  3e5  80000000c37c265a  data
  3e6  c620f6840000ffff  data
  3e7  96dfe5e7408e8d16  data
  3e8  800000010000ffff  data
  3e9  bf2a0336402384a2  data
  3ea  0b958cc340000001  data
  3eb  00000080c2d1a018  data
  3ec  c029fd537f800001  data
  3ed  007fffff33800000  data
  3ee  1483f975007fffff  data
  3ef  4b7ffffe7f800000  data
  3f0  4b8000011eef51e7  data
  3f1  05893fdb80000000  data
  3f2  4265c2977f800000  data
  3f3  f2a1206dc354ad68  data
  3f4  4b80000000800000  data
  3f5  bd60e0cbb97915cb  data
  3f6  3e05f408bc9a3c76  data
  3f7  00000021bf800000  data
  3f8  80000000bd8116dd  data
  3f9  bf5ebda5bcfcc53a  data
  3fa  cf0000000000ffff  data
  3fb  7f80000180800000  data
  3fc  0000001fff800000  data
  3fd  34000000bdd68930  data
  3fe  8080000019a67766  data
  3ff  555555552f10db01  data
