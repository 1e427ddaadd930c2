// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c000000000015c  ldi dm i0 = 0x015c
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c4000000000184  ldi dm i1 = 0x0184
  045  20e4000000000028  ldi dm l1 = 0x0028
  046  20f4000000000180  ldi dm b1 = 0x0180
  047  20c8000000009b55  ldi dm i2 = 0x9b55
  048  20e8000000000020  ldi dm l2 = 0x0020
  049  20f80000000001c0  ldi dm b2 = 0x01c0
  04a  20cc0000000001ee  ldi dm i3 = 0x01ee
  04b  20ec000000000000  ldi dm l3 = 0x0000
  04c  20fc000000000000  ldi dm b3 = 0x0000
  04d  20d0000000000000  ldi dm m0 = 0x0000
  04e  20d400000000fffe  ldi dm m1 = 0xfffe
  04f  20d800000000fffd  ldi dm m2 = 0xfffd
  050  20dc000000000002  ldi dm m3 = 0x0002
  051  2140000000000004  ldi dm brev = 0x4
  052  210000000000024e  ldi pm i0 = 0x024e
  053  2120000000000000  ldi pm l0 = 0x0000
  054  2130000000000000  ldi pm b0 = 0x0000
  055  210400000000028c  ldi pm i1 = 0x028c
  056  212400000000001a  ldi pm l1 = 0x001a
  057  2134000000000280  ldi pm b1 = 0x0280
  058  2108000000004206  ldi pm i2 = 0x4206
  059  2128000000000010  ldi pm l2 = 0x0010
  05a  21380000000002c0  ldi pm b2 = 0x02c0
  05b  210c0000000002e1  ldi pm i3 = 0x02e1
  05c  212c000000000000  ldi pm l3 = 0x0000
  05d  213c000000000000  ldi pm b3 = 0x0000
  05e  2110000000000003  ldi pm m0 = 0x0003
  05f  2114000000000000  ldi pm m1 = 0x0000
  060  2118000000000001  ldi pm m2 = 0x0001
  061  211c00000000ffff  ldi pm m3 = 0xffff
  062  2180000000000004  ldi pm brev = 0x4
  063  204000003f800001  ldi x r0 = 0x3f800001
  064  20800000ffff0000  ldi y r0 = 0xffff0000
  065  20440000007fffff  ldi x r1 = 0x007fffff
  066  2084000001000001  ldi y r1 = 0x01000001
  067  204800003fc00000  ldi x r2 = 0x3fc00000
  068  2088000000000805  ldi y r2 = 0x00000805
  069  204c0000bceef000  ldi x r3 = 0xbceef000
  06a  208c0000c3219b0b  ldi y r3 = 0xc3219b0b
  06b  20500000353be872  ldi x r4 = 0x353be872
  06c  2090000000000001  ldi y r4 = 0x00000001
  06d  20540000ccaea802  ldi x r5 = 0xccaea802
  06e  20940000b3800000  ldi y r5 = 0xb3800000
  06f  20580000ffffffff  ldi x r6 = 0xffffffff
  070  209800003ed96c00  ldi y r6 = 0x3ed96c00
  071  205c000001000001  ldi x r7 = 0x01000001
  072  209c0000c13c9000  ldi y r7 = 0xc13c9000
  073  0000000000000000  nop
  074  0000000000000000  nop
  075  0000024000000000  cmp r0, r0
  076  6000000200000079  do 0x079 count 2
  077  0188000000000000  nop
  078  01d947666c8e2c80  r3 = ash r3, r6; r1 = dm[i3 += m0]; r6 = pm[i1 += m0]
label1:
  079  01cd884842b28000  r4 = fsub r2, r1; r6 = dm[i1 += m1]
  07a  4c0000000000007c  if gt: jump 0x07c
  07b  000000e8cd840000  r4 = float r6; modify dm[i2 += m0]
label2:
  07c  6000000200000080  do 0x080 count 2
  07d  1200036c22b36140  if never: r6 = ash r1, r1; r6 = dm[i1 += m2]; modify pm[i2 += m2]
  07e  1240948eaa9f8000  if never: r0 = fmul r2, r5; r7 = fabs r5; r3 = dm[i3 += m3]
  07f  0685992c0b0d2800  if lt: r1 = mul r6, r6; r6 = fmax r0, r5; dm[i2 += m2] = r1; r4 = pm[i0 += m0]
label3:
  080  201c000080000000  ldi both r7 = 0x80000000
  081  018d9500c4a22500  r0 = fmin r6, r2; r4 = dm[i1 += m0]; r2 = pm[i2 += m0]
  082  0458d40000000000  if ne: r6 = fmul r3, r5
  083  6000000000000086  do 0x086 count 0
  084  0195402a080060c0  r5 = fadd r0, r4; modify pm[i1 += m2]
  085  0000036286002040  r1 = ash r4, r3; r0 = pm[i0 += m2]
label4:
  086  0119008e4c000000  r6 = mulhu r4, r0; r7 = fabs r2
  087  21c000005f1b761a  ldi none
  088  21c000007897cb5f  ldi none
  089  00550c000118c800  r5 = fmul r4, r3; dm[i0 += m1] = r3; pm[i0 += m0] = r4
  08a  008991028a8d0000  r2 = mul r6, r4; r1 = fmin r4, r5; r1 = dm[i2 += m2]
  08b  00000000012e8000  dm[i3 += m1] = r5
  08c  81e0000000000000  nop
  08d  6000000100000092  do 0x092 count 1
  08e  0e00000000ab8000  if vs: r5 = dm[i1 += m3]
  08f  05855d22a2000000  if ne: r1 = fmax r5, r1
  090  0080040000964440  r0 = mul r0, r1; r2 = dm[i3 += m0]; pm[i0 += m2] = r2
  091  0a00012ca60025c0  if le: r6 = fmax r5, r3; r2 = pm[i3 += m2]
label5:
  092  00000000000061c0  modify pm[i3 += m2]
  093  004c092ce00024e0  r3 = fmul r0, r2; r6 = fmax r7, r0; r2 = pm[i1 += m3]
  094  0c0000000121c5a0  if gt: dm[i0 += m3] = r4; pm[i3 += m1] = r2
  095  4800000000000099  if ge: jump 0x099
  096  0045800000938000  r1 = fmul r6, r0; r2 = dm[i1 += m3]
  097  0081d88ee8b60000  r0 = mul r7, r6; r7 = fabs r7; r6 = dm[i3 += m0]
  098  014cdc8662000000  r3 = mulfr r3, r7; r3 = fabs r3
label6:
  099  004d008240000000  r3 = fmul r4, r0; r1 = fabs r2
  09a  0200000000002800  if eq: r4 = pm[i0 += m0]
  09b  01c5500000002040  r0 = pm[i0 += m2]
  09c  0200000000000000  nop
  09d  81e0000000000000  nop
  09e  60000000000000a0  do 0x0a0 count 0
  09f  00000208c2a4a5a0  r4 = add r6, r1; r4 = dm[i2 += m1]; r2 = pm[i3 += m1]
label7:
  0a0  0bd08c0000000000  nop
  0a1  0000000000b12c00  r6 = dm[i0 += m2]; r6 = pm[i0 += m0]
  0a2  0789980000000000  nop
  0a3  000000a0c3072a40  r0 = fneg r6; dm[i3 += m2] = r0; r5 = pm[i0 += m2]
  0a4  201000003f866496  ldi both r4 = 0x3f866496
  0a5  8000000000000000  nop
  0a6  00000000000023a0  r1 = pm[i3 += m1]
  0a7  8000000000000000  nop
  0a8  81e0000000000000  nop
  0a9  01958c0001050000  dm[i2 += m2] = r0
  0aa  00000000012fcb40  dm[i3 += m3] = r5; pm[i2 += m2] = r5
  0ab  125584c00ca78000  if never: r5 = fmul r6, r1; r0 = fix r0; r4 = dm[i3 += m3]
  0ac  4e000000000000b1  if vs: jump 0x0b1
  0ad  00599c0000b7a460  r6 = fmul r6, r7; r6 = dm[i3 += m3]; r2 = pm[i0 += m3]
  0ae  0800010488000000  if ge: r2 = fmin r4, r4
  0af  000000e888002ac0  r4 = float r4; r5 = pm[i1 += m2]
  0b0  0e000000000040e0  if vs: pm[i1 += m3] = r0
label8:
  0b1  60000005000000b3  do 0x0b3 count 5
  0b2  0115180000a64b40  r5 = mulhu r4, r6; r4 = dm[i3 += m0]; pm[i2 += m2] = r5
label9:
  0b3  0144dd4e40006060  r1 = mulfr r3, r7; modify pm[i0 += m3]
  0b4  2084000080000000  ldi y r1 = 0x80000000
  0b5  00d9102688ac0000  r6 = mulhs r4, r4; r3 = fadd r4, r4; r5 = dm[i2 += m0]
  0b6  4c8000000000014f  if gt: call 0x14f
  0b7  120000260b2a0000  if never: r3 = fadd r0, r5; dm[i1 += m0] = r5
  0b8  0141170602000000  r0 = mulfr r4, r5; r3 = abs r0
  0b9  0c50c4000091e100  if gt: r4 = fmul r3, r1; r2 = dm[i0 += m3]; modify pm[i2 += m0]
  0ba  0e00000000000000  nop
  0bb  005c8a0443000000  r7 = fmul r2, r2; r2 = add r2, r1; dm[i0 += m0] = r0
  0bc  60000004000000c1  do 0x0c1 count 4
  0bd  00449c00008e25a0  r1 = fmul r2, r7; r1 = dm[i3 += m0]; r2 = pm[i3 += m1]
  0be  60000001000000c0  do 0x0c0 count 1
  0bf  00000000008aa3c0  r1 = dm[i1 += m1]; r1 = pm[i3 += m2]
label11:
  0c0  208800000000001f  ldi y r2 = 0x0000001f
label10:
  0c1  209000003fb9bc00  ldi y r4 = 0x3fb9bc00
  0c2  00000122a6000000  r1 = fmax r5, r3
  0c3  004545200a004f40  r1 = fmul r5, r1; r0 = fmax r0, r5; pm[i2 += m2] = r7
  0c4  20400000b3800000  ldi x r0 = 0xb3800000
  0c5  20d8000000000002  ldi dm m2 = 0x0002
  0c6  4e000000000000ca  if vs: jump 0x0ca
  0c7  01898f844a002a20  r2 = rot r2, r5; r5 = pm[i0 += m1]
  0c8  000003688f23a380  r4 = ash r4, r7; dm[i1 += m3] = r4; r1 = pm[i3 += m0]
  0c9  0000038e4981cfc0  r7 = rot r2, r4; modify dm[i0 += m3]; pm[i3 += m2] = r7
label12:
  0ca  10000326a6be0000  if vc: r3 = pass r5; r7 = dm[i3 += m0]
  0cb  0000012e251ae140  r7 = fmax r1, r2; dm[i1 += m1] = r3; modify pm[i2 += m2]
  0cc  0000002cc4002cc0  r6 = fadd r6, r2; r6 = pm[i1 += m2]
  0cd  01d9c828ee000000  r4 = fadd r7, r7
  0ce  00418c0000000000  r0 = fmul r6, r3
  0cf  00000020c2000000  r0 = fadd r6, r1
  0d0  01480e20089aaea0  r2 = mulfr r0, r3; r0 = sub r0, r4; r3 = dm[i1 += m1]; r7 = pm[i1 += m1]
  0d1  015d568660a68000  r7 = mulfr r5, r5; r3 = or r3, r0; r4 = dm[i3 += m1]
  0d2  0000022086a86040  r0 = sub r4, r3; r5 = dm[i0 += m0]; modify pm[i0 += m2]
  0d3  21c000001611875a  ldi none
  0d4  019c54cc48000000  r6 = fix r2
  0d5  0800002eab838000  if ge: r7 = fadd r5, r5; modify dm[i1 += m3]
  0d6  448000000000014a  if ne: call 0x14a
  0d7  428000000000014a  if eq: call 0x14a
  0d8  0000000000002600  r3 = pm[i0 += m0]
  0d9  000002a644000000  r3 = xor r2, r2
  0da  200c0000bfb8443d  ldi both r3 = 0xbfb8443d
  0db  0000000000004000  pm[i0 += m0] = r0
  0dc  4e000000000000de  if vs: jump 0x0de
  0dd  0000008a24002ee0  r5 = fabs r1; r7 = pm[i1 += m3]
label13:
  0de  0198140001838000  modify dm[i1 += m3]
  0df  0081482080002d60  r0 = mul r5, r2; r0 = fadd r4, r0; r6 = pm[i2 += m3]
  0e0  0000008266000000  r1 = fabs r3
  0e1  0000000001178000  dm[i3 += m3] = r2
  0e2  2050000040a9922e  ldi x r4 = 0x40a9922e
  0e3  201400007fc00000  ldi both r5 = 0x7fc00000
  0e4  2084000000000020  ldi y r1 = 0x00000020
  0e5  448000000000014a  if ne: call 0x14a
  0e6  0b8c1d24413ea760  if le: r2 = fmax r2, r0; dm[i3 += m1] = r7; r3 = pm[i2 += m3]
  0e7  000001024e0024a0  r1 = fmin r2, r7; r2 = pm[i1 += m1]
  0e8  f1a39c696463c0c1  nop (type 7)
  0e9  004c9c0000000000  r3 = fmul r2, r7
  0ea  0000002642000000  r3 = fadd r2, r1
  0eb  2094000034000000  ldi y r5 = 0x34000000
  0ec  019848000128a5a0  dm[i0 += m1] = r5; r2 = pm[i3 += m1]
  0ed  0044d00000000000  r1 = fmul r3, r4
  0ee  0000002208000000  r1 = fadd r0, r4
  0ef  00000022aa002f40  r1 = fadd r5, r5; r7 = pm[i2 += m2]
  0f0  1240c886ef028000  if never: r0 = fmul r3, r2; r3 = fabs r7; dm[i1 += m1] = r0
  0f1  408000000000014a  call 0x14a
  0f2  0000000000000000  nop
  0f3  008c900001800000  r3 = mul r2, r4; modify dm[i0 += m0]
  0f4  60000005000000f5  do 0x0f5 count 5
label14:
  0f5  0040140000004760  r0 = fmul r0, r5; pm[i2 += m3] = r3
  0f6  42000000000000fb  if eq: jump 0x0fb
  0f7  0a491c0000000000  if le: r2 = fmul r4, r7
  0f8  0000000000002fa0  r7 = pm[i3 += m1]
  0f9  0000000000b325a0  r6 = dm[i1 += m2]; r2 = pm[i3 += m1]
  0fa  00000000000061e0  modify pm[i3 += m3]
label15:
  0fb  018548aaa6002f60  r5 = fneg r5; r7 = pm[i2 += m3]
  0fc  0151d40000a88000  r4 = mulfr r7, r5; r5 = dm[i0 += m1]
  0fd  10000000011b2d80  if vc: dm[i1 += m2] = r3; r6 = pm[i3 += m0]
  0fe  0a4087c6a4b78000  if le: r0 = fmul r2, r1; r3 = fdep r5, r2; r6 = dm[i3 += m3]
  0ff  0184c4224e002460  r1 = fadd r2, r7; r2 = pm[i0 += m3]
  100  00598ee4a2002f80  r6 = fmul r6, r3; r2 = max r5, r1; r7 = pm[i3 += m0]
  101  6000000100000103  do 0x103 count 1
  102  0050440000000000  r4 = fmul r1, r1
label16:
  103  008d1e64409a0000  r3 = mul r4, r7; r2 = and r2, r0; r3 = dm[i1 += m0]
  104  00000000009a6180  r3 = dm[i1 += m0]; modify pm[i3 += m0]
  105  8000000000000000  nop
  106  420000000000010b  if eq: jump 0x10b
  107  0105d8000111a540  r1 = mulhu r7, r6; dm[i0 += m3] = r2; r2 = pm[i2 += m2]
  108  00945800012a6080  r5 = mul r1, r6; dm[i1 += m0] = r5; modify pm[i1 += m0]
  109  01cdc46eec000000  fcmp r7, r6
  10a  1059146422afa620  if vc: r6 = fmul r4, r5; fcmp r1, r1; r5 = dm[i3 += m3]; r3 = pm[i0 += m1]
label17:
  10b  6000000100000110  do 0x110 count 1
  10c  01140800018028e0  r5 = mulhu r0, r2; modify dm[i0 += m0]; r4 = pm[i1 += m3]
  10d  600000020000010f  do 0x10f count 2
  10e  0194068c6cbc21c0  r6 = or r3, r6; r7 = dm[i2 += m0]; r0 = pm[i3 += m2]
label19:
  10f  01c894c008b58000  r0 = fix r0; r6 = dm[i2 += m3]
label18:
  110  00000148cc928000  r2 = dm[i1 += m1]
  111  2044000000001f03  ldi x r1 = 0x00001f03
  112  0000000001354600  dm[i2 += m2] = r6; pm[i0 += m0] = r3
  113  2040000000800001  ldi x r0 = 0x00800001
  114  4600000000000118  if lt: jump 0x118
  115  084d1000011d8000  if ge: r3 = fmul r4, r4; dm[i2 += m3] = r3
  116  0144040000968000  r1 = mulfr r0, r1; r2 = dm[i3 += m1]
  117  000003ee008640c0  r0 = dm[i3 += m0]; pm[i1 += m2] = r0
label20:
  118  060002ea62000000  if lt: r5 = max r3, r1
  119  0188d000012d0000  dm[i2 += m2] = r5
  11a  0000000000000000  nop
  11b  04000082e6b52560  if ne: r1 = fabs r7; r6 = dm[i2 += m2]; r2 = pm[i2 += m3]
  11c  8000000000000000  nop
  11d  20d400000000fffd  ldi dm m1 = 0xfffd
  11e  000003ce4c002400  r7 = fdep r2, r6; r2 = pm[i0 += m0]
  11f  0849c068c8988000  if ge: r2 = fmul r7, r0; fcmp r6, r4; r3 = dm[i0 += m1]
  120  019d000001372480  dm[i3 += m2] = r6; r2 = pm[i1 += m0]
  121  20800000c37ebc3e  ldi y r0 = 0xc37ebc3e
  122  0400032444002cc0  if ne: r2 = pass r2; r6 = pm[i1 += m2]
  123  6000000300000126  do 0x126 count 3
  124  10595c00009525c0  if vc: r6 = fmul r5, r7; r2 = dm[i2 += m2]; r2 = pm[i3 += m2]
  125  01109e082a000000  r4 = mulhu r2, r7; r4 = add r1, r5
label21:
  126  005cc7426d3aa500  r7 = fmul r3, r1; r1 = lsh r3, r6; dm[i1 += m1] = r7; r2 = pm[i2 += m0]
  127  0000000000812020  r0 = dm[i0 += m2]; r0 = pm[i0 += m1]
  128  8140000000000000  nop
  129  0000010a26000000  r5 = fmin r1, r3
  12a  018d98424b310000  r1 = fsub r2, r5; dm[i0 += m2] = r6
  12b  1000000000004340  if vc: pm[i2 += m2] = r1
  12c  0400000000848000  if ne: r0 = dm[i2 += m1]
  12d  04000324e31561a0  if ne: r2 = pass r7; dm[i2 += m2] = r2; modify pm[i3 += m1]
  12e  0154d80000be8000  r5 = mulfr r3, r6; r7 = dm[i3 += m1]
  12f  2140000000000000  ldi dm brev = 0x0
  130  20c0000000000500  ldi dm i0 = 0x0500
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
  14a  045dd8a2850c0000  if ne: r7 = fmul r7, r6; r1 = fneg r4; dm[i2 += m0] = r1
  14b  000000000108ad60  dm[i0 += m1] = r1; r6 = pm[i2 += m3]
  14c  408000000000014f  call 0x14f
  14d  004d1c0001022da0  r3 = fmul r4, r7; dm[i1 += m0] = r0; r6 = pm[i3 += m1]
  14e  4100000000000000  return
sub1:
  14f  0a000040e6b161e0  if le: r0 = fsub r7, r3; r6 = dm[i0 += m2]; modify pm[i3 += m3]
  150  00495ba0e51c0000  r2 = fmul r5, r6; r0 = fext r7, r2; dm[i2 += m0] = r3
  151  4100000000000000  return
  200  3400000080000001  data
  201  a24c7f854b7fffff  data
  202  4b800000ecf8c526  data
  203  bcae0e0542675c00  data
  204  3e9f2c003c7b1c00  data
  205  80800000bccfa1b9  data
  206  338000004b7ffffe  data
  207  bd79261b00000080  data
  208  3f7fffff3f3dfc00  data
  209  00000080bd596c41  data
  20a  bfb4cf2842ad793a  data
  20b  590e4dbd000000df  data
  20c  42e7286c42b0f000  data
  20d  273831343c42f3bc  data
  20e  4b7ffffdffffffff  data
  20f  34000000ffff0000  data
  210  4b7fffff34000000  data
  211  3dd8b56f14b117d5  data
  212  be688c7840000000  data
  213  52c0101d00001f03  data
  214  4b7fffffbd4fa800  data
  215  e65dfc76bf896800  data
  216  aaaaaaaa00000021  data
  217  bf70dd4940000000  data
  218  4000000042a49000  data
  219  cf000000bfa34800  data
  21a  8000000041f1939f  data
  21b  bf9b460fbdcfc094  data
  21c  3e74fc00c2187c00  data
  21d  0d43c78942b99000  data
  21e  807fffff41dcf650  data
  21f  a12083f5ffff0000  data
  220  7f7fffff00000021  data
  221  007fffffc3434800  data
  222  00000080c349437f  data
  223  c1f158d0c0fee402  data
  224  4b7fffff41e6b000  data
  225  0000002041fb4800  data
  226  0000001fffff0000  data
  227  00000020ffc00001  data
  228  3f7fffffbdc10475  data
  229  bd068f5600800000  data
  22a  200000000000007f  data
  22b  3d6912af5386c823  data
  22c  0000001fdbaa2310  data
  22d  411ffbcd3f800000  data
  22e  ffff0000b3800000  data
  22f  3f800000409b4df7  data
  230  008000013f800000  data
  231  800000013f800001  data
  232  ffff0000e5c11f92  data
  233  bf4a3abb42e1d1a6  data
  234  0000ffffc8cce6b2  data
  235  3dcb9c8fff7fffff  data
  236  808000000000001f  data
  237  00001f033fc00000  data
  238  1652808d40ccbd46  data
  239  ff80000020000000  data
  23a  1f80000040d6d000  data
  23b  0000008000000000  data
  23c  e74ee30120b10ce2  data
  23d  42879987bf800000  data
  23e  ad7f39753f800001  data
  23f  4b800001af5c15ca  data
  240  3ffffffe1f800000  data
  241  40000000bcfd2400  data
  242  338000017fffffff  data
  243  3e055ae0c1f1d086  data
  244  7f7fffff12b29ada  data
  245  bd8ed1fc00000021  data
  246  3ead952755555555  data
  247  c218d00034000000  data
  248  424b8b5392da062a  data
  249  7f8000004dac566d  data
  24a  fa05decc3f800003  data
  24b  0bf443b83d5d6c00  data
  24c  3f26040000000000  data
  24d  4f000000000000e0  data
  24e  7f7fffff73000000  data
  24f  4b7fffffcf000000  data
  250  0000ffff42aa34c6  data
  251  008000007faecce1  data
  252  0000008033800000  data
  253  3ebce9e340d9c252  data
  254  000000007acb3a9e  data
  255  00000001cf000000  data
  256  49978808000000e0  data
  257  6a299e594169205f  data
  258  000000e03cecc400  data
  259  3fc00000ff800000  data
  25a  4b80000034000000  data
  25b  b38000004f000000  data
  25c  42ff5800fdcacd5f  data
  25d  0000001f33800001  data
  25e  3cd4738134000000  data
  25f  0000000040609800  data
  260  000000003e7d8d8d  data
  261  6f1de9577f7fffff  data
  262  000000e000000080  data
  263  4b7fffff3fc00000  data
  264  00001f031f800000  data
  265  400000027fc00000  data
  266  0000000140000000  data
  267  c327e0c03fc00000  data
  268  0000ffffbe46505a  data
  269  41a5de8420000000  data
  26a  0000007f40000000  data
  26b  bd8e980034000000  data
  26c  7300000034000000  data
  26d  ffc00001beadc08f  data
  26e  0000002044b62986  data
  26f  00000001a461c4f2  data
  270  7f800001c078b8b9  data
  271  871c20b8c2f4300b  data
  272  f803151a33800001  data
  273  338000003d567562  data
  274  0000002101000001  data
  275  ffffffff0000001f  data
  276  0cc97e3c7f7fffff  data
  277  943b67b63fc00000  data
  278  4b8000009755d045  data
  279  008000003f7fffff  data
  27a  a1914a70aaaaaaaa  data
  27b  c8311fbc4f000000  data
  27c  00001f03bf849000  data
  27d  4037c0332a97e4f7  data
  27e  403847507fffffff  data
  27f  7300000041b985bf  data
  280  3f7fffffff800000  data
  281  3d154995e1dfbd8f  data
  282  2000000000800001  data
  283  808000009c7acbf1  data
  284  3f8000014036354b  data
  285  fcd0575dbca6a333  data
  286  3fd9b640aaaaaaaa  data
  287  41159cdc00800001  data
  288  338000003d7920bd  data
  289  ff7fffff6f7f4f39  data
  28a  3f800000bf5cd983  data
  28b  00000000be9c013a  data
  28c  000000e0b18e8347  data
  28d  c0f1b51bbf800000  data
  28e  4b800000be60c400  data
  28f  1f8000007ccc4e45  data
  290  f0f5339b3f7fffff  data
  291  3d3a280033800000  data
  292  424e530080000001  data
  293  b3800000007fffff  data
  294  00000020807fffff  data
  295  bd272683b56e5acb  data
  296  407742ca00000805  data
  297  c19d5c007fffffff  data
  298  c188700000000001  data
  299  c087062d80000001  data
  29a  ffff000000001f03  data
  29b  b380000055be269f  data
  29c  3e89e2cd20000000  data
  29d  4000000040307800  data
  29e  ff800000bf95e395  data
  29f  85905e6280000000  data
  2a0  730000003f7fffff  data
  2a1  590b85a74289fc00  data
  2a2  0000000000000080  data
  2a3  008000010000007f  data
  2a4  3380000000000080  data
  2a5  4005e800000000e0  data
  2a6  3400000000000000  data
  2a7  436969e0ffffffff  data
  2a8  ff800000ffc00001  data
  2a9  000000001f9fc428  data
  2aa  3f5cc6adffc00001  data
  2ab  4b7fffffbfead800  data
  2ac  0080000140000000  data
  2ad  7f7fffffb3800000  data
  2ae  3f80000000000021  data
  2af  00000020b3800000  data
  2b0  800000004086ce37  data
  2b1  3f80000200000805  data
  2b2  3f80000055555555  data
  2b3  4b80000033800000  data
  2b4  00000020bdabc800  data
  2b5  c10dc400b3800000  data
  2b6  000000dfbc764337  data
  2b7  010000017fffffff  data
  2b8  3eeedc00ffff0000  data
  2b9  3f1c500033800000  data
  2ba  3cbac0b580800000  data
  2bb  b36a203dbf800000  data
  2bc  00001f033e714697  data
  2bd  80000001be5ec400  data
  2be  3f80000000000021  data
  2bf  8edf2f7e33800001  data
  2c0  bd610fb9b3800000  data
  2c1  ff7fffff3f950800  data
  2c2  80000000bfef0c00  data
  2c3  419bb29b01000001  data
  2c4  3f800000bffe8800  data
  2c5  e4fdef83807fffff  data
  2c6  be199800aaaaaaaa  data
  2c7  c236b400bf7346d2  data
  2c8  7f800001aaaaaaaa  data
  2c9  0000007f42f4685c  data
  2ca  3cfb408f4b7ffffe  data
  2cb  c31968004b7ffffd  data
  2cc  ff800000bdc668b1  data
  2cd  8608e4673f96ab60  data
  2ce  400000007f800000  data
  2cf  80000001be179c00  data
  2d0  33800000402384a2  data
  2d1  0b958cc340000001  data
  2d2  00000080c2d1a018  data
  2d3  c029fd537f800001  data
  2d4  007fffff33800000  data
  2d5  1483f975007fffff  data
  2d6  c0df24007f800000  data
  2d7  80000000be71f000  data
  2d8  7f80000005893fdb  data
  2d9  c354ad684265c297  data
  2da  00800000f2a1206d  data
  2db  b97915cb4b800000  data
  2dc  bc9a3c7633800000  data
  2dd  bf8000003fffffff  data
  2de  bd8116dd00000021  data
  2df  bcfcc53a80000000  data
  2e0  0000ffffbf5ebda5  data
  2e1  80800000cf000000  data
  2e2  ff8000007f800001  data
  2e3  bdd689300000001f  data
  2e4  cf000000c1d42400  data
  2e5  3f80000080000000  data
  2e6  000000df3f800001  data
  2e7  3ced5c57b3800000  data
  2e8  3dd6bb470000007f  data
  2e9  55555555cb79051f  data
  2ea  3f7fffff42465400  data
  2eb  40000002bd6c9a7d  data
  2ec  7f800001db291fed  data
  2ed  000000800000007f  data
  2ee  cf000000b3800000  data
  2ef  c2f65d1a00000805  data
  2f0  cf0000003f800000  data
  2f1  000000003c59c11f  data
  2f2  4b7fffff53a8fc5d  data
  2f3  c345791a0000001f  data
  2f4  340000000000001f  data
  2f5  007fffffb3800000  data
  2f6  0000007fc11d0500  data
  2f7  3f80000100000021  data
  2f8  bf29445280800000  data
  2f9  bfc6aee440f4b000  data
  2fa  340000007f800000  data
  2fb  c2ef200acf000000  data
  2fc  7fc00000c5a74735  data
  2fd  000000e0a568896f  data
  2fe  0000ffffc26b6b2d  data
  2ff  40cc62b480000001  data
