// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c0000000000343  ldi dm i0 = 0x0343
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c400000000038b  ldi dm i1 = 0x038b
  045  20e4000000000025  ldi dm l1 = 0x0025
  046  20f4000000000380  ldi dm b1 = 0x0380
  047  20c8000000007812  ldi dm i2 = 0x7812
  048  20e8000000000020  ldi dm l2 = 0x0020
  049  20f80000000003c0  ldi dm b2 = 0x03c0
  04a  20cc0000000003ed  ldi dm i3 = 0x03ed
  04b  20ec000000000000  ldi dm l3 = 0x0000
  04c  20fc000000000000  ldi dm b3 = 0x0000
  04d  20d0000000000000  ldi dm m0 = 0x0000
  04e  20d4000000000003  ldi dm m1 = 0x0003
  04f  20d800000000ffff  ldi dm m2 = 0xffff
  050  20dc000000000003  ldi dm m3 = 0x0003
  051  2140000000000004  ldi dm brev = 0x4
  052  210000000000024a  ldi pm i0 = 0x024a
  053  2120000000000000  ldi pm l0 = 0x0000
  054  2130000000000000  ldi pm b0 = 0x0000
  055  2104000000000284  ldi pm i1 = 0x0284
  056  2124000000000011  ldi pm l1 = 0x0011
  057  2134000000000280  ldi pm b1 = 0x0280
  058  210800000000104f  ldi pm i2 = 0x104f
  059  2128000000000008  ldi pm l2 = 0x0008
  05a  21380000000002c0  ldi pm b2 = 0x02c0
  05b  210c0000000002e4  ldi pm i3 = 0x02e4
  05c  212c000000000000  ldi pm l3 = 0x0000
  05d  213c000000000000  ldi pm b3 = 0x0000
  05e  211000000000ffff  ldi pm m0 = 0xffff
  05f  211400000000fffd  ldi pm m1 = 0xfffd
  060  2118000000000003  ldi pm m2 = 0x0003
  061  211c000000000000  ldi pm m3 = 0x0000
  062  2180000000000004  ldi pm brev = 0x4
  063  2040000000001f03  ldi x r0 = 0x00001f03
  064  20800000ffff0000  ldi y r0 = 0xffff0000
  065  2044000073000000  ldi x r1 = 0x73000000
  066  208400001f800000  ldi y r1 = 0x1f800000
  067  204800003f800000  ldi x r2 = 0x3f800000
  068  20880000007fffff  ldi y r2 = 0x007fffff
  069  204c0000b3800000  ldi x r3 = 0xb3800000
  06a  208c000033800000  ldi y r3 = 0x33800000
  06b  205000000445621b  ldi x r4 = 0x0445621b
  06c  20900000000000e0  ldi y r4 = 0x000000e0
  06d  20540000c0b0f000  ldi x r5 = 0xc0b0f000
  06e  2094000042875b6b  ldi y r5 = 0x42875b6b
  06f  20580000c0fbe2c3  ldi x r6 = 0xc0fbe2c3
  070  209800004f000000  ldi y r6 = 0x4f000000
  071  205c00001f800000  ldi x r7 = 0x1f800000
  072  209c00006ef7d3f8  ldi y r7 = 0x6ef7d3f8
  073  0000000000000000  nop
  074  0000000000000000  nop
  075  0000024000000000  cmp r0, r0
  076  00514c0000000000  r4 = fmul r5, r3
  077  09c1902ce4006020  if ge: r6 = fadd r7, r2; modify pm[i0 += m1]
  078  0051040000000000  r4 = fmul r4, r1
  079  000000288a000000  r4 = fadd r4, r5
  07a  20500000b3800000  ldi x r4 = 0xb3800000
  07b  005590c0cb270000  r5 = fmul r6, r4; r0 = fix r6; dm[i3 += m2] = r4
  07c  1000000001818000  if vc: modify dm[i0 += m3]
  07d  005c0a2eec004620  r7 = fmul r0, r2; r7 = sub r7, r6; pm[i0 += m1] = r3
  07e  120000846c000000  if never: r2 = fabs r3
  07f  20580000a9ba26b6  ldi x r6 = 0xa9ba26b6
  080  07cdc40000000000  nop
  081  0110106200000000  r4 = mulhu r0, r4; fcmp r0, r0
  082  0c000000008c0000  if gt: r1 = dm[i2 += m0]
  083  209c00000000007f  ldi y r7 = 0x0000007f
  084  0e0000824d3c29e0  if vs: r1 = fabs r2; dm[i2 += m0] = r7; r4 = pm[i3 += m3]
  085  6000000000000088  do 0x088 count 0
  086  200400007f7fffff  ldi both r1 = 0x7f7fffff
  087  0c000380ce002880  if gt: r0 = rot r6, r7; r4 = pm[i1 += m0]
label1:
  088  0000010c43800000  r6 = fmin r2, r1; modify dm[i0 += m0]
  089  201c0000416a9b78  ldi both r7 = 0x416a9b78
  08a  004c1e8088978000  r3 = fmul r0, r7; r0 = or r4, r4; r2 = dm[i3 += m3]
  08b  0194180000b12000  r6 = dm[i0 += m2]; r0 = pm[i0 += m0]
  08c  0998ca00c6000000  if ge: r0 = add r6, r3
  08d  004c140000000000  r3 = fmul r0, r5
  08e  4400000000000091  if ne: jump 0x091
  08f  000002420e004c80  cmp r0, r7; pm[i1 += m0] = r6
  090  000000404cac8000  r0 = fsub r2, r6; r5 = dm[i2 += m1]
label2:
  091  0000006a4a000000  fcmp r2, r5
  092  0e000068ec98a240  if vs: fcmp r7, r6; r3 = dm[i0 += m1]; r1 = pm[i0 += m2]
  093  0d5c580001862d00  if gt: r7 = mulfr r1, r6; modify dm[i3 += m0]; r6 = pm[i2 += m0]
  094  0000030ac5052120  r5 = abs r6; dm[i2 += m2] = r0; r0 = pm[i2 += m1]
  095  211c000000000003  ldi pm m3 = 0x0003
  096  2084000073000000  ldi y r1 = 0x73000000
  097  10000000000028c0  if vc: r4 = pm[i1 += m2]
  098  00944948e0b00000  r5 = mul r1, r2; r6 = dm[i0 += m0]
  099  01081c0000000000  r2 = mulhu r0, r7
  09a  0000008a2c000000  r5 = fabs r1
  09b  60000001000000a0  do 0x0a0 count 1
  09c  044997ec4c9c2780  if ne: r2 = fmul r6, r5; r3 = dm[i2 += m0]; r3 = pm[i3 += m0]
  09d  0000038e00000000  r7 = rot r0, r0
  09e  01455400009c8000  r1 = mulfr r5, r5; r3 = dm[i2 += m1]
  09f  0000000000808000  r0 = dm[i0 += m1]
label3:
  0a0  2040000073000000  ldi x r0 = 0x73000000
  0a1  04000380c6006020  if ne: r0 = rot r6, r3; modify pm[i0 += m1]
  0a2  200000003d58be02  ldi both r0 = 0x3d58be02
  0a3  0dc55a08ec002780  if gt: r4 = add r7, r6; r3 = pm[i3 += m0]
  0a4  4480000000000198  if ne: call 0x198
  0a5  0090d3ae6c000000  r4 = mul r3, r4; r7 = fext r3, r6
  0a6  4280000000000198  if eq: call 0x198
  0a7  4480000000000198  if ne: call 0x198
  0a8  000003ceaa9ca8c0  r7 = fdep r5, r5; r3 = dm[i2 += m1]; r4 = pm[i1 += m2]
  0a9  20880000bf336e84  ldi y r2 = 0xbf336e84
  0aa  d5c107bdc8d00f88  nop (type 6)
  0ab  0ed94c8e8d300000  if vs: r6 = mulhs r5, r3; r7 = fabs r4; dm[i0 += m0] = r6
  0ac  104dd66e4e0022e0  if vc: r3 = fmul r7, r5; r7 = and r2, r7; r1 = pm[i1 += m3]
  0ad  000000a262002da0  r1 = fneg r3; r6 = pm[i3 += m1]
  0ae  00dc000001250000  r7 = mulhs r0, r0; dm[i2 += m2] = r4
  0af  000003a220000000  r1 = fext r1, r0
  0b0  0000000001332820  dm[i1 += m2] = r6; r4 = pm[i0 += m1]
  0b1  0000000000002c20  r6 = pm[i0 += m1]
  0b2  000002ac20000000  r6 = xor r1, r0
  0b3  20180000f9cbbee3  ldi both r6 = 0xf9cbbee3
  0b4  211400000000ffff  ldi pm m1 = 0xffff
  0b5  0058d44c8d30e000  r6 = fmul r3, r5; r6 = fsub r4, r6; dm[i0 += m1] = r6; modify pm[i0 += m0]
  0b6  20d8000000000002  ldi dm m2 = 0x0002
  0b7  2040000035721880  ldi x r0 = 0x35721880
  0b8  07c0d24e61878000  if lt: cmp r3, r0; modify dm[i3 += m3]
  0b9  024014a624006160  if eq: r0 = fmul r0, r5; r3 = fneg r1; modify pm[i2 += m3]
  0ba  07101a0e4c004200  if lt: r4 = mulhu r0, r6; r7 = add r2, r6; pm[i0 += m0] = r1
  0bb  0000000000980000  r3 = dm[i0 += m0]
  0bc  008d9c0000000000  r3 = mul r6, r7
  0bd  20cc0000000003f3  ldi dm i3 = 0x03f3
  0be  00d852a044a9ce40  r6 = mulhs r1, r4; r0 = xor r2, r2; r5 = dm[i0 += m3]; pm[i0 += m2] = r7
  0bf  005d080000000000  r7 = fmul r4, r2
  0c0  0000002e4a000000  r7 = fadd r2, r5
  0c1  0400006ca1810000  if ne: fcmp r5, r0; modify dm[i0 += m2]
  0c2  44000000000000c4  if ne: jump 0x0c4
  0c3  0119486ae2000000  r6 = mulhu r5, r2; fcmp r7, r1
label4:
  0c4  11c9140000000000  nop
  0c5  000003a2e0a8a6c0  r1 = fext r7, r0; r5 = dm[i0 += m1]; r3 = pm[i1 += m2]
  0c6  0000000000830000  r0 = dm[i1 += m2]
  0c7  0e00000000a00000  if vs: r4 = dm[i0 += m0]
  0c8  0384c4e202004de0  if eq: r1 = float r0; pm[i3 += m3] = r6
  0c9  20d800000000fffe  ldi dm m2 = 0xfffe
  0ca  0e000102a8002e80  if vs: r1 = fmin r5, r4; r7 = pm[i1 += m0]
  0cb  0d481c0000000000  if gt: r2 = mulfr r0, r7
  0cc  0000008a6a9922c0  r5 = fabs r3; r3 = dm[i0 += m2]; r1 = pm[i1 += m2]
  0cd  8160000000000000  nop
  0ce  091843a2e5842a80  if ge: r6 = mulhu r1, r0; r1 = fext r7, r2; modify dm[i2 += m0]; r5 = pm[i1 += m0]
  0cf  0650840000a3cb20  if lt: r4 = fmul r2, r1; r4 = dm[i1 += m3]; pm[i2 += m1] = r5
  0d0  20dc00000000fffd  ldi dm m3 = 0xfffd
  0d1  000000a24139e080  r1 = fneg r2; dm[i0 += m3] = r7; modify pm[i1 += m0]
  0d2  01854c0000002a60  r5 = pm[i0 += m3]
  0d3  8000000000000000  nop
  0d4  0054d40000b6a020  r5 = fmul r3, r5; r6 = dm[i3 += m1]; r0 = pm[i0 += m1]
  0d5  60000005000000da  do 0x0da count 5
  0d6  02000222c8a82b00  if eq: r1 = sub r6, r4; r5 = dm[i0 += m0]; r5 = pm[i2 += m0]
  0d7  60000001000000d9  do 0x0d9 count 1
  0d8  030d88680e000000  if eq: r3 = mulhu r6, r2; fcmp r0, r7
label6:
  0d9  00580beec1230000  r6 = fmul r0, r2; dm[i1 += m2] = r4
label5:
  0da  0054c400000027a0  r5 = fmul r3, r1; r3 = pm[i3 += m1]
  0db  0000014c231f4280  dm[i3 += m2] = r3; pm[i1 += m0] = r1
  0dc  4080000000000198  call 0x198
  0dd  00c40f8ac70328a0  r1 = mulhs r0, r3; r5 = rot r6, r3; dm[i1 += m2] = r0; r4 = pm[i1 += m1]
  0de  018018e06180ab00  r0 = float r3; modify dm[i0 += m1]; r5 = pm[i2 += m0]
  0df  000002c0ec0042c0  r0 = min r7, r6; pm[i1 += m2] = r1
  0e0  60000002000000e4  do 0x0e4 count 2
  0e1  00585aa228000000  r6 = fmul r1, r6; r1 = xor r1, r4
  0e2  0000022a0f81a6c0  r5 = sub r0, r7; modify dm[i0 += m3]; r3 = pm[i1 += m2]
  0e3  00950f886a000000  r5 = mul r4, r3; r4 = rot r3, r5
label7:
  0e4  00895c0001820000  r2 = mul r5, r7; modify dm[i1 += m0]
  0e5  0041cc00000060e0  r0 = fmul r7, r3; modify pm[i1 += m3]
  0e6  81c0000000000000  nop
  0e7  00000140c51c6060  dm[i2 += m0] = r3; modify pm[i0 += m3]
  0e8  0049c4eac8a88000  r2 = fmul r7, r1; r5 = float r6; r5 = dm[i0 += m1]
  0e9  0000000000998000  r3 = dm[i0 += m3]
  0ea  42000000000000ec  if eq: jump 0x0ec
  0eb  000003ac8a800000  r6 = fext r4, r5; r0 = dm[i0 += m0]
label8:
  0ec  0000002c44000000  r6 = fadd r2, r2
  0ed  0000000001878000  modify dm[i3 += m3]
  0ee  01c4d4000086a480  r0 = dm[i3 += m1]; r2 = pm[i1 += m0]
  0ef  81c0000000000000  nop
  0f0  000003a00eb6aaa0  r0 = fext r0, r7; r6 = dm[i3 += m1]; r5 = pm[i1 += m1]
  0f1  81a0000000000000  nop
  0f2  208c0000c0f59000  ldi y r3 = 0xc0f59000
  0f3  01118f222481a820  r4 = mulhu r6, r3; r1 = pass r1; r0 = dm[i0 += m3]; r4 = pm[i0 += m1]
  0f4  20080000bd03ceb9  ldi both r2 = 0xbd03ceb9
  0f5  21c00000e50206b9  ldi none
  0f6  0000000000a7a880  r4 = dm[i3 += m3]; r4 = pm[i1 += m0]
  0f7  00000000013b8000  dm[i1 += m3] = r7
  0f8  4a000000000000fc  if le: jump 0x0fc
  0f9  138d14cc4eb50000  if never: r6 = fix r2; r6 = dm[i2 += m2]
  0fa  01d0dee2cc81a500  r1 = max r6, r6; r0 = dm[i0 += m3]; r2 = pm[i2 += m0]
  0fb  011484000187c720  r5 = mulhu r2, r1; modify dm[i3 += m3]; pm[i2 += m1] = r3
label9:
  0fc  014c900000880000  r3 = mulfr r2, r4; r1 = dm[i0 += m0]
  0fd  20440000f66d3e89  ldi x r1 = 0xf66d3e89
  0fe  01cc5c68609d8000  fcmp r3, r0; r3 = dm[i2 += m3]
  0ff  0054440000000000  r5 = fmul r1, r1
  100  0000002a66000000  r5 = fadd r3, r3
  101  5000000000000105  if vc: jump 0x105
  102  00548000000061a0  r5 = fmul r2, r0; modify pm[i3 += m1]
  103  138ccc0000000000  nop
  104  100000e20eb82800  if vc: r1 = float r0; r7 = dm[i0 += m0]; r4 = pm[i0 += m0]
label10:
  105  8120000000000000  nop
  106  000003c866000000  r4 = fdep r3, r3
  107  4400000000000109  if ne: jump 0x109
  108  0fd5400000006040  if vs: modify pm[i0 += m2]
label11:
  109  0058c4000138a040  r6 = fmul r3, r1; dm[i0 += m1] = r7; r0 = pm[i0 += m2]
  10a  0000028caa8e8000  r6 = or r5, r5; r1 = dm[i3 += m1]
  10b  000002e220a48000  r1 = max r1, r0; r4 = dm[i2 += m1]
  10c  0ed0cac842000000  if vs: r4 = mulhs r3, r2; r4 = min r2, r1
  10d  00d0940000a9a520  r4 = mulhs r2, r5; r5 = dm[i0 += m3]; r2 = pm[i2 += m1]
  10e  209800003f7fffff  ldi y r6 = 0x3f7fffff
  10f  20c0000000000349  ldi dm i0 = 0x0349
  110  0000000000000000  nop
  111  0a559a0645822de0  if le: r5 = fmul r6, r6; r3 = add r2, r2; modify dm[i1 += m0]; r6 = pm[i3 += m3]
  112  00840c0000960000  r1 = mul r0, r3; r2 = dm[i3 += m0]
  113  000000eee0006080  r7 = float r7; modify pm[i1 += m0]
  114  20d400000000ffff  ldi dm m1 = 0xffff
  115  2010000000000805  ldi both r4 = 0x00000805
  116  8000000000000000  nop
  117  00dc4c8c23858000  r7 = mulhs r1, r3; r6 = fabs r1; modify dm[i2 += m3]
  118  00d41c68431caca0  r5 = mulhs r0, r7; fcmp r2, r1; dm[i2 += m1] = r3; r6 = pm[i1 += m1]
  119  600000010000011c  do 0x11c count 1
  11a  0000010ae3832620  r5 = fmin r7, r1; modify dm[i1 += m2]; r3 = pm[i0 += m1]
  11b  0249cc2acc0024e0  if eq: r2 = fmul r7, r3; r5 = fadd r6, r6; r2 = pm[i1 += m3]
label12:
  11c  019cd38c66a54200  r6 = rot r3, r3; r4 = dm[i2 += m2]; pm[i0 += m0] = r1
  11d  00500124c131e1e0  r4 = fmul r0, r0; r2 = fmax r6, r0; dm[i0 += m3] = r6; modify pm[i3 += m3]
  11e  4400000000000122  if ne: jump 0x122
  11f  0000000001848000  modify dm[i2 += m1]
  120  1200008602a30000  if never: r3 = fabs r0; r4 = dm[i1 += m2]
  121  0000000001050000  dm[i2 += m2] = r0
label13:
  122  6000000300000126  do 0x126 count 3
  123  205800004b7fffff  ldi x r6 = 0x4b7fffff
  124  0000038846006160  r4 = rot r2, r3; modify pm[i2 += m3]
  125  009406eccc000000  r5 = mul r0, r1; r6 = max r6, r6
label14:
  126  0059942464000000  r6 = fmul r6, r5; r2 = fadd r3, r2
  127  00d5480000002760  r5 = mulhs r5, r2; r3 = pm[i2 += m3]
  128  0115140000000000  r5 = mulhu r4, r5
  129  0000008e40000000  r7 = fabs r2
  12a  0000000000002b00  r5 = pm[i2 += m0]
  12b  0a4d4c6c08002e60  if le: r3 = fmul r5, r3; fcmp r0, r4; r7 = pm[i0 += m3]
  12c  08d1c8cccf09ab60  if ge: r4 = mulhs r7, r2; r6 = fix r6; dm[i0 += m3] = r1; r5 = pm[i2 += m3]
  12d  8100000000000000  nop
  12e  004855204c000000  r2 = fmul r1, r5; r0 = fmax r2, r6
  12f  20cc0000000003ec  ldi dm i3 = 0x03ec
  130  060000e245820000  if lt: r1 = float r2; modify dm[i1 += m0]
  131  4200000000000135  if eq: jump 0x135
  132  011c580001398000  r7 = mulhu r1, r6; dm[i0 += m3] = r7
  133  1000000000000000  nop
  134  01d8408628ad0000  r3 = fabs r1; r5 = dm[i2 += m2]
label15:
  135  4280000000000190  if eq: call 0x190
  136  600000040000013a  do 0x13a count 4
  137  010d5c44ce002160  r3 = mulhu r5, r7; r2 = fsub r6, r7; r0 = pm[i2 += m3]
  138  0f99cac4cb3ae1a0  if vs: r2 = min r6, r5; dm[i1 += m1] = r7; modify pm[i3 += m1]
  139  209800003ffffffe  ldi y r6 = 0x3ffffffe
label16:
  13a  05d9940000a52680  if ne: r4 = dm[i2 += m2]; r3 = pm[i1 += m0]
  13b  0000010060002200  r0 = fmin r3, r0; r1 = pm[i0 += m0]
  13c  0dc9046ac787e1a0  if gt: fcmp r6, r3; modify dm[i3 += m3]; modify pm[i3 += m1]
  13d  000000c6852ee080  r3 = fix r4; dm[i3 += m1] = r5; modify pm[i1 += m0]
  13e  05d05ac2e1358000  if ne: r1 = min r7, r0; dm[i2 += m3] = r6
  13f  204400003d4d01f0  ldi x r1 = 0x3d4d01f0
  140  039450c2a4838000  if eq: r1 = fix r5; r0 = dm[i1 += m3]
  141  208c000040000000  ldi y r3 = 0x40000000
  142  4080000000000198  call 0x198
  143  00000000009024e0  r2 = dm[i0 += m0]; r2 = pm[i1 += m3]
  144  2118000000000003  ldi pm m2 = 0x0003
  145  01d514aa04000000  r5 = fneg r0
  146  5000000000000148  if vc: jump 0x148
  147  1198cc0000000000  nop
label17:
  148  0084d00000802640  r1 = mul r3, r4; r0 = dm[i0 += m0]; r3 = pm[i0 += m2]
  149  0000000000004880  pm[i1 += m0] = r4
  14a  420000000000014c  if eq: jump 0x14c
  14b  129d100000a825e0  if never: r7 = mul r4, r4; r5 = dm[i0 += m0]; r2 = pm[i3 += m3]
label18:
  14c  0000000000a20000  r4 = dm[i1 += m0]
  14d  0090880000000000  r4 = mul r2, r2
  14e  6000000400000150  do 0x150 count 4
  14f  011848ea4095a7c0  r6 = mulhu r1, r2; r5 = float r2; r2 = dm[i2 += m3]; r3 = pm[i3 += m2]
label19:
  150  000003a26a9b8000  r1 = fext r3, r5; r3 = dm[i1 += m3]
  151  4200000000000154  if eq: jump 0x154
  152  01c508e0620021e0  r0 = float r3; r0 = pm[i3 += m3]
  153  0085800000000000  r1 = mul r6, r0
label20:
  154  4a00000000000156  if le: jump 0x156
  155  000000c240002f60  r1 = fix r2; r7 = pm[i2 += m3]
label21:
  156  0249500001218000  if eq: r2 = fmul r5, r4; dm[i0 += m3] = r4
  157  4a00000000000159  if le: jump 0x159
  158  00000382613d8000  r1 = rot r3, r0; dm[i2 += m3] = r7
label22:
  159  01549482a49da700  r5 = mulfr r2, r5; r1 = fabs r5; r3 = dm[i2 += m3]; r3 = pm[i2 += m0]
  15a  4c80000000000190  if gt: call 0x190
  15b  209c0000955a2b45  ldi y r7 = 0x955a2b45
  15c  600000040000015d  do 0x15d count 4
label23:
  15d  01c1cf6443830000  r2 = ash r2, r1; modify dm[i1 += m2]
  15e  009d1e0e64000000  r7 = mul r4, r7; r7 = add r3, r2
  15f  0100804ac2920000  r0 = mulhu r2, r0; r5 = fsub r6, r1; r2 = dm[i1 += m0]
  160  018d9f6a8a8da5e0  r5 = ash r4, r5; r1 = dm[i2 += m3]; r2 = pm[i3 += m3]
  161  0550ccc0a0bc8000  if ne: r4 = mulfr r3, r3; r0 = fix r5; r7 = dm[i2 += m1]
  162  20480000bf5cb150  ldi x r2 = 0xbf5cb150
  163  6000000100000168  do 0x168 count 1
  164  07d0d04060002520  if lt: r0 = fsub r3, r0; r2 = pm[i2 += m1]
  165  6000000300000167  do 0x167 count 3
  166  011c00e0c2004520  r7 = mulhu r0, r0; r0 = float r6; pm[i2 += m1] = r2
label25:
  167  00000046cc002b80  r3 = fsub r6, r6; r5 = pm[i3 += m0]
label24:
  168  055180e648002b00  if ne: r4 = mulfr r6, r0; r3 = float r2; r5 = pm[i2 += m0]
  169  440000000000016e  if ne: jump 0x16e
  16a  000000000182c020  modify dm[i1 += m1]; pm[i0 += m1] = r0
  16b  0e00000000000000  nop
  16c  0851dba403072320  if ge: r4 = fmul r7, r6; r2 = fext r0, r1; dm[i3 += m2] = r0; r1 = pm[i2 += m1]
  16d  01cd5400012e2840  dm[i3 += m0] = r5; r4 = pm[i0 += m2]
label26:
  16e  00000000000025c0  r2 = pm[i3 += m2]
  16f  0c00000000000000  nop
  170  208400007d0f5b62  ldi y r1 = 0x7d0f5b62
  171  4480000000000198  if ne: call 0x198
  172  00cd84e00d870000  r3 = mulhs r6, r1; r0 = float r0; modify dm[i3 += m2]
  173  8000000000000000  nop
  174  2050000000800001  ldi x r4 = 0x00800001
  175  2140000000000000  ldi dm brev = 0x0
  176  20c0000000000700  ldi dm i0 = 0x0700
  177  20d0000000000001  ldi dm m0 = 0x0001
  178  20e0000000000000  ldi dm l0 = 0x0000
  179  20f0000000000000  ldi dm b0 = 0x0000
  17a  0000000001000000  dm[i0 += m0] = r0
  17b  0000000001080000  dm[i0 += m0] = r1
  17c  0000000001100000  dm[i0 += m0] = r2
  17d  0000000001180000  dm[i0 += m0] = r3
  17e  0000000001200000  dm[i0 += m0] = r4
  17f  0000000001280000  dm[i0 += m0] = r5
  180  0000000001300000  dm[i0 += m0] = r6
  181  0000000001380000  dm[i0 += m0] = r7
  182  200c000000000001  ldi both r3 = 0x00000001
  183  2010000000000002  ldi both r4 = 0x00000002
  184  0000000000000000  nop
  185  0114cc0000000000  r5 = mulhu r3, r3
  186  0294cc0000000000  if eq: r5 = mul r3, r3
  187  0694d00000000000  if lt: r5 = mul r3, r4
  188  0118cc0000000000  r6 = mulhu r3, r3
  189  0e99100000000000  if vs: r6 = mul r4, r4
  18a  0000000000000000  nop
  18b  0000000000000000  nop
  18c  0000028aac000000  r5 = or r5, r6
  18d  0000000000000000  nop
  18e  0000000001280000  dm[i0 += m0] = r5
  18f  8040000000000000  halt
sub0:
  190  00dd8c00011d8000  r7 = mulhs r6, r3; dm[i2 += m3] = r3
  191  0000000000908000  r2 = dm[i0 += m1]
  192  1000008e00000000  if vc: r7 = fabs r0
  193  06000000009a22e0  if lt: r3 = dm[i1 += m0]; r1 = pm[i1 += m3]
  194  08d183a0c0002540  if ge: r4 = mulhs r6, r0; r0 = fext r6, r0; r2 = pm[i2 += m2]
  195  4080000000000198  call 0x198
  196  0089d6646a000000  r2 = mul r7, r5; r2 = and r3, r5
  197  4100000000000000  return
sub1:
  198  01c8d50a290924e0  r5 = fmin r1, r4; dm[i0 += m2] = r1; r2 = pm[i1 += m3]
  199  0189450a89318000  r5 = fmin r4, r4; dm[i0 += m3] = r6
  19a  080002668b3f8000  if ge: r3 = and r4, r5; dm[i3 += m3] = r7
  19b  000001200f03aa40  r0 = fmax r0, r7; dm[i1 += m3] = r0; r5 = pm[i0 += m2]
  19c  02000000018460e0  if eq: modify dm[i2 += m0]; modify pm[i1 += m3]
  19d  0000000000002120  r0 = pm[i2 += m1]
  19e  4100000000000000  return
  200  0000ffffb3800000  data
  201  0000000180000001  data
  202  3960b37ba472879e  data
  203  3f800001ff800000  data
  204  3f8000003f15f2c4  data
  205  80000000000000e0  data
  206  d5ebbf213f800002  data
  207  cd1d6f5d3d1a0f37  data
  208  80800000be3bce44  data
  209  c114a1cf34000000  data
  20a  3380000055555555  data
  20b  bca8340033800001  data
  20c  c0f749e733800000  data
  20d  3c693844b3800000  data
  20e  000000209ee2316f  data
  20f  338000000000007f  data
  210  aaaaaaaa34000000  data
  211  0000007f34000000  data
  212  3f7fffffaaaaaaaa  data
  213  00000021bf4c1836  data
  214  3f80000200000805  data
  215  42a60eb3807fffff  data
  216  1f80000033800000  data
  217  ff7fffff4000834d  data
  218  ce9507b6cfb0f207  data
  219  3fc0000065dfe1ff  data
  21a  3fc0000000000805  data
  21b  be54380000000000  data
  21c  aaaaaaaa3dea1102  data
  21d  3fffffff807fffff  data
  21e  3f800000432f3357  data
  21f  3dfbc699b3800000  data
  220  33800000000000df  data
  221  07f6498533800000  data
  222  00000000ff800000  data
  223  0000001f05cc05f1  data
  224  c37f728a81773d9a  data
  225  7f7fffff00000080  data
  226  40e0c80041405400  data
  227  7300000031e16cc8  data
  228  3fc000004a23b922  data
  229  4f00000000000001  data
  22a  31b086d5c120c34c  data
  22b  00800001c2531ea8  data
  22c  33800000b3800000  data
  22d  cb8c1cc4be71d400  data
  22e  000000204b800000  data
  22f  34000000408cd004  data
  230  3c9d30003f057c00  data
  231  435433193f800002  data
  232  3f80000000000021  data
  233  3d977000f830937a  data
  234  40f0f52cb3800000  data
  235  2950f0393f800000  data
  236  c34fd0003dc0513a  data
  237  7f800000c2024a9c  data
  238  7fc0000000000000  data
  239  c048e8fdbf800000  data
  23a  33800000c1bd3e63  data
  23b  bf47f8000000ffff  data
  23c  3ca96be255555555  data
  23d  3ffffffe000000df  data
  23e  3c59f00034000000  data
  23f  7f7fffff3d123ff9  data
  240  7f8000010000001f  data
  241  734022ec4f000000  data
  242  3400000033800001  data
  243  43426c001b727241  data
  244  0000008080000001  data
  245  d8b09c61c04b4c00  data
  246  0000007fcf000000  data
  247  338000001f800000  data
  248  40ab225e3f800000  data
  249  4b800000c027ec00  data
  24a  3c279000ef0aa0e4  data
  24b  bf80000000800000  data
  24c  bf8000003f794357  data
  24d  73000000ff800000  data
  24e  40061f5d00800001  data
  24f  41a4380073000000  data
  250  beaefd91fd6ff6ba  data
  251  71fad01400000001  data
  252  00800001407ba400  data
  253  435f098c40000000  data
  254  40d70e3effc00001  data
  255  435f5a094801e0c4  data
  256  3400000020000000  data
  257  bdb1395240a055a7  data
  258  bfc45d0b80800000  data
  259  33800000b3800000  data
  25a  000000204b800001  data
  25b  c2e1281a743f25e2  data
  25c  b9d14e58b3800000  data
  25d  c031242001000001  data
  25e  ee404a0034000000  data
  25f  7fc00000bcb6ccf0  data
  260  33800001b3800000  data
  261  c22c48003f800000  data
  262  4177f80080800000  data
  263  bed4828400000020  data
  264  4000000000000805  data
  265  42c5480034000000  data
  266  0000ffff7ec6d8b5  data
  267  7300000000000021  data
  268  c0e3b0003ef10a87  data
  269  40000000007fffff  data
  26a  000008057f800001  data
  26b  0000ffff00000080  data
  26c  4b7fffffffffffff  data
  26d  808000005d4578ba  data
  26e  bf800000c287a400  data
  26f  730000000000ffff  data
  270  40f94bd9bdb6ccf0  data
  271  c2086c003f56ae45  data
  272  43233dfd34000000  data
  273  555555553f800000  data
  274  0000008034000000  data
  275  bf1ff8002c79ceef  data
  276  bc750a633f800000  data
  277  249d7862ffffffff  data
  278  40f210bb7fffffff  data
  279  4b7fffff55555555  data
  27a  00000080c14d300d  data
  27b  3380000000000080  data
  27c  bcfeb4000000ffff  data
  27d  bc8e84007f7fffff  data
  27e  430a50003fc00000  data
  27f  00000021807fffff  data
  280  bc7bead1f484735f  data
  281  f9ccb41a4b7fffff  data
  282  bd7694003ffffffe  data
  283  bccc83b133800000  data
  284  0000007f2370799c  data
  285  4378da15bcf87411  data
  286  403bfffb4b7fffff  data
  287  e3180a3040db3000  data
  288  400000000000ffff  data
  289  40000000d6d17486  data
  28a  0000000140d4d800  data
  28b  340000003f800000  data
  28c  340000005fb3f2bf  data
  28d  4b8000013376805f  data
  28e  bf8000004b7fffff  data
  28f  3f800000420c478e  data
  290  00000021ffffffff  data
  291  aaaaaaaabf449800  data
  292  bee3cf3c7f800000  data
  293  1f800000c3037f7b  data
  294  bf7525bf4f5c95e8  data
  295  4004af1955555555  data
  296  4000000080800000  data
  297  00001f03c15c62c4  data
  298  00000080bf7f1a99  data
  299  0000000100000080  data
  29a  80000000bc1dc800  data
  29b  000000003fcc35eb  data
  29c  41ddac967f7fffff  data
  29d  c080eb67be13df88  data
  29e  3c5c43fccf000000  data
  29f  007fffff3e8b82bd  data
  2a0  4b7fffff2ba76129  data
  2a1  338000004b800000  data
  2a2  4b80000055555555  data
  2a3  ffffffff7fffffff  data
  2a4  4b80000033800000  data
  2a5  7f7fffff6b443308  data
  2a6  34000000ff7fffff  data
  2a7  7f8000013da2a3c5  data
  2a8  c37a220a4b800000  data
  2a9  3380000100000001  data
  2aa  34000000cf000000  data
  2ab  000000803fb85e99  data
  2ac  419a19f13d326105  data
  2ad  161d6e434f000000  data
  2ae  7fc00000c1bb7311  data
  2af  432dc8000000001f  data
  2b0  0000007fffffffff  data
  2b1  b38000004305cec9  data
  2b2  c99391a4be3c372b  data
  2b3  3c92640080b3df49  data
  2b4  ffc0000100000000  data
  2b5  80000001433cd025  data
  2b6  4f0000003eaff452  data
  2b7  bdf1b000cf000000  data
  2b8  730000000000007f  data
  2b9  3c2334a14b7fffff  data
  2ba  3c5156ec2559dedd  data
  2bb  007fffff3c330678  data
  2bc  ffff00003e37b000  data
  2bd  730000003f800000  data
  2be  bd92829900000001  data
  2bf  aaaaaaaabd8b8c00  data
  2c0  5183ffef6f139cdb  data
  2c1  808000007f7fffff  data
  2c2  3f8406a840728ea7  data
  2c3  b3800000ffff0000  data
  2c4  00000020bf800000  data
  2c5  7f8000014b800000  data
  2c6  80800000c37915a6  data
  2c7  0100000100000000  data
  2c8  4f0000003f800001  data
  2c9  8b0350b14b7fffff  data
  2ca  0000000040000000  data
  2cb  c052381bc3020241  data
  2cc  c353dbb963e7bf14  data
  2cd  6fbfcc0280800000  data
  2ce  a99d9b3473000000  data
  2cf  4221fbe93f800001  data
  2d0  3f80000100800001  data
  2d1  f15b99380000007f  data
  2d2  0000001f00000001  data
  2d3  9b66f29ab3800000  data
  2d4  0000ffffbd8336cd  data
  2d5  bc6e33aa1c211a2a  data
  2d6  c178ec00970af8a5  data
  2d7  0000007fffff0000  data
  2d8  0000007fffc00001  data
  2d9  3f7fffff00800001  data
  2da  7fffffff34000000  data
  2db  41680c6242eee5c1  data
  2dc  3380000020000000  data
  2dd  3fc00000000000df  data
  2de  0000007f3f800000  data
  2df  64cdb08673000000  data
  2e0  010000013d491974  data
  2e1  c146a1f8ff7fffff  data
  2e2  3400000080000000  data
  2e3  000000dfb3800000  data
  2e4  ff74ea194e708c57  data
  2e5  007fffff34000000  data
  2e6  00001f03c353bc1d  data
  2e7  3d0926ef00000020  data
  2e8  8dfc8b5fbf7519b8  data
  2e9  b38000003f800003  data
  2ea  3dce3e0f7f800001  data
  2eb  912ecffcbfc9f984  data
  2ec  5a28a705000000e0  data
  2ed  aaaaaaaa3f4e51d6  data
  2ee  000000e020327046  data
  2ef  ba668fc2c02ac123  data
  2f0  ff7fffffff800000  data
  2f1  3cfda378bf01c5c9  data
  2f2  42366cb873000000  data
  2f3  fd6789853fc00000  data
  2f4  7d5bcfbe35c92cb7  data
  2f5  1b874681e1ddca1b  data
  2f6  3c2ff79334000000  data
  2f7  98576e4a80800000  data
  2f8  c1f1076342f23c79  data
  2f9  c123765700000000  data
  2fa  807fffff0a7ceb94  data
  2fb  08918e373e7cd564  data
  2fc  7fc0000000001f03  data
  2fd  42f4f0007fffffff  data
  2fe  3f7ffffe807fffff  data
  2ff  3f80000133800000  data
