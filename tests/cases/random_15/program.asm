// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c0000000000043  ldi dm i0 = 0x0043
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c400000000008b  ldi dm i1 = 0x008b
  045  20e4000000000025  ldi dm l1 = 0x0025
  046  20f4000000000080  ldi dm b1 = 0x0080
  047  20c8000000007812  ldi dm i2 = 0x7812
  048  20e8000000000020  ldi dm l2 = 0x0020
  049  20f80000000000c0  ldi dm b2 = 0x00c0
  04a  20cc0000000000ed  ldi dm i3 = 0x00ed
  04b  20ec000000000000  ldi dm l3 = 0x0000
  04c  20fc000000000000  ldi dm b3 = 0x0000
  04d  20d0000000000000  ldi dm m0 = 0x0000
  04e  20d4000000000003  ldi dm m1 = 0x0003
  04f  20d800000000ffff  ldi dm m2 = 0xffff
  050  20dc000000000003  ldi dm m3 = 0x0003
  051  2140000000000004  ldi dm brev = 0x4
  052  210000000000034a  ldi pm i0 = 0x034a
  053  2120000000000000  ldi pm l0 = 0x0000
  054  2130000000000000  ldi pm b0 = 0x0000
  055  2104000000000384  ldi pm i1 = 0x0384
  056  2124000000000011  ldi pm l1 = 0x0011
  057  2134000000000380  ldi pm b1 = 0x0380
  058  210800000000104f  ldi pm i2 = 0x104f
  059  2128000000000008  ldi pm l2 = 0x0008
  05a  21380000000003c0  ldi pm b2 = 0x03c0
  05b  210c0000000003e4  ldi pm i3 = 0x03e4
  05c  212c000000000000  ldi pm l3 = 0x0000
  05d  213c000000000000  ldi pm b3 = 0x0000
  05e  211000000000ffff  ldi pm m0 = 0xffff
  05f  211400000000fffd  ldi pm m1 = 0xfffd
  060  2118000000000003  ldi pm m2 = 0x0003
  061  211c000000000000  ldi pm m3 = 0x0000
  062  2180000000000004  ldi pm brev = 0x4
  063  2040000000001f03  ldi x r0 = 0x00001f03
  064  2080000000000805  ldi y r0 = 0x00000805
  065  2044000073000000  ldi x r1 = 0x73000000
  066  208400007fc00000  ldi y r1 = 0x7fc00000
  067  204800003f800000  ldi x r2 = 0x3f800000
  068  208800007f800000  ldi y r2 = 0x7f800000
  069  204c0000b3800000  ldi x r3 = 0xb3800000
  06a  208c0000c1414072  ldi y r3 = 0xc1414072
  06b  205000000445621b  ldi x r4 = 0x0445621b
  06c  2090000033800000  ldi y r4 = 0x33800000
  06d  20540000cfcf9369  ldi x r5 = 0xcfcf9369
  06e  209400003fc00000  ldi y r5 = 0x3fc00000
  06f  2058000033800001  ldi x r6 = 0x33800001
  070  20980000c254a578  ldi y r6 = 0xc254a578
  071  205c000013adef1c  ldi x r7 = 0x13adef1c
  072  209c0000c351e2d2  ldi y r7 = 0xc351e2d2
  073  0000000000000000  nop
  074  0000000000000000  nop
  075  0000024000000000  cmp r0, r0
  076  000003e8a6002020  r0 = pm[i0 += m1]
  077  09c1902ce4006020  if ge: r6 = fadd r7, r2; modify pm[i0 += m1]
  078  0051040000000000  r4 = fmul r4, r1
  079  000000288a000000  r4 = fadd r4, r5
  07a  205000003d2d0315  ldi x r4 = 0x3d2d0315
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
  0a4  4480000000000196  if ne: call 0x196
  0a5  0090d3ae6c000000  r4 = mul r3, r4; r7 = fext r3, r6
  0a6  4280000000000196  if eq: call 0x196
  0a7  4480000000000196  if ne: call 0x196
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
  0bd  20cc0000000000f3  ldi dm i3 = 0x00f3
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
  0dc  4080000000000196  call 0x196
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
  0f2  208c000069202324  ldi y r3 = 0x69202324
  0f3  60000005000000f8  do 0x0f8 count 5
  0f4  01118f222481a820  r4 = mulhu r6, r3; r1 = pass r1; r0 = dm[i0 += m3]; r4 = pm[i0 += m1]
  0f5  60000001000000f7  do 0x0f7 count 1
  0f6  0094c44e2e000000  r5 = mul r3, r1; r7 = fsub r1, r7
label10:
  0f7  0f94c50ce6000000  if vs: r6 = fmin r7, r3
label9:
  0f8  0f5188e44c002960  if vs: r4 = mulfr r6, r2; r2 = float r2; r4 = pm[i2 += m3]
  0f9  0059940000002e40  r6 = fmul r6, r5; r7 = pm[i0 += m2]
  0fa  020000000187c720  if eq: modify dm[i3 += m3]; pm[i2 += m1] = r3
  0fb  014c900000880000  r3 = mulfr r2, r4; r1 = dm[i0 += m0]
  0fc  20440000f66d3e89  ldi x r1 = 0xf66d3e89
  0fd  01cc5c68609d8000  fcmp r3, r0; r3 = dm[i2 += m3]
  0fe  0054440000000000  r5 = fmul r1, r1
  0ff  0000002a66000000  r5 = fadd r3, r3
  100  5000000000000104  if vc: jump 0x104
  101  00548000000061a0  r5 = fmul r2, r0; modify pm[i3 += m1]
  102  138ccc0000000000  nop
  103  100000e20eb82800  if vc: r1 = float r0; r7 = dm[i0 += m0]; r4 = pm[i0 += m0]
label11:
  104  8120000000000000  nop
  105  000003c866000000  r4 = fdep r3, r3
  106  4400000000000108  if ne: jump 0x108
  107  0fd5400000006040  if vs: modify pm[i0 += m2]
label12:
  108  0058c4000138a040  r6 = fmul r3, r1; dm[i0 += m1] = r7; r0 = pm[i0 += m2]
  109  0000028caa8e8000  r6 = or r5, r5; r1 = dm[i3 += m1]
  10a  000002e220a48000  r1 = max r1, r0; r4 = dm[i2 += m1]
  10b  0ed0cac842000000  if vs: r4 = mulhs r3, r2; r4 = min r2, r1
  10c  00d0940000a9a520  r4 = mulhs r2, r5; r5 = dm[i0 += m3]; r2 = pm[i2 += m1]
  10d  209800003f7fffff  ldi y r6 = 0x3f7fffff
  10e  20c0000000000049  ldi dm i0 = 0x0049
  10f  0000000000000000  nop
  110  0a559a0645822de0  if le: r5 = fmul r6, r6; r3 = add r2, r2; modify dm[i1 += m0]; r6 = pm[i3 += m3]
  111  00840c0000960000  r1 = mul r0, r3; r2 = dm[i3 += m0]
  112  000000eee0006080  r7 = float r7; modify pm[i1 += m0]
  113  20d400000000ffff  ldi dm m1 = 0xffff
  114  2010000000000805  ldi both r4 = 0x00000805
  115  8000000000000000  nop
  116  00dc4c8c23858000  r7 = mulhs r1, r3; r6 = fabs r1; modify dm[i2 += m3]
  117  00d41c68431caca0  r5 = mulhs r0, r7; fcmp r2, r1; dm[i2 += m1] = r3; r6 = pm[i1 += m1]
  118  600000010000011b  do 0x11b count 1
  119  0000010ae3832620  r5 = fmin r7, r1; modify dm[i1 += m2]; r3 = pm[i0 += m1]
  11a  0249cc2acc0024e0  if eq: r2 = fmul r7, r3; r5 = fadd r6, r6; r2 = pm[i1 += m3]
label13:
  11b  019cd38c66a54200  r6 = rot r3, r3; r4 = dm[i2 += m2]; pm[i0 += m0] = r1
  11c  00500124c131e1e0  r4 = fmul r0, r0; r2 = fmax r6, r0; dm[i0 += m3] = r6; modify pm[i3 += m3]
  11d  4400000000000121  if ne: jump 0x121
  11e  0000000001848000  modify dm[i2 += m1]
  11f  1200008602a30000  if never: r3 = fabs r0; r4 = dm[i1 += m2]
  120  0000000001050000  dm[i2 += m2] = r0
label14:
  121  6000000300000125  do 0x125 count 3
  122  205800004b7fffff  ldi x r6 = 0x4b7fffff
  123  0000038846006160  r4 = rot r2, r3; modify pm[i2 += m3]
  124  009406eccc000000  r5 = mul r0, r1; r6 = max r6, r6
label15:
  125  0059942464000000  r6 = fmul r6, r5; r2 = fadd r3, r2
  126  00d5480000002760  r5 = mulhs r5, r2; r3 = pm[i2 += m3]
  127  0115140000000000  r5 = mulhu r4, r5
  128  0000008e40000000  r7 = fabs r2
  129  0000000000002b00  r5 = pm[i2 += m0]
  12a  0a4d4c6c08002e60  if le: r3 = fmul r5, r3; fcmp r0, r4; r7 = pm[i0 += m3]
  12b  08d1c8cccf09ab60  if ge: r4 = mulhs r7, r2; r6 = fix r6; dm[i0 += m3] = r1; r5 = pm[i2 += m3]
  12c  8100000000000000  nop
  12d  004855204c000000  r2 = fmul r1, r5; r0 = fmax r2, r6
  12e  20cc0000000000ec  ldi dm i3 = 0x00ec
  12f  060000e245820000  if lt: r1 = float r2; modify dm[i1 += m0]
  130  4200000000000134  if eq: jump 0x134
  131  011c580001398000  r7 = mulhu r1, r6; dm[i0 += m3] = r7
  132  1000000000000000  nop
  133  01d8408628ad0000  r3 = fabs r1; r5 = dm[i2 += m2]
label16:
  134  4280000000000190  if eq: call 0x190
  135  6000000400000139  do 0x139 count 4
  136  010d5c44ce002160  r3 = mulhu r5, r7; r2 = fsub r6, r7; r0 = pm[i2 += m3]
  137  0f99cac4cb3ae1a0  if vs: r2 = min r6, r5; dm[i1 += m1] = r7; modify pm[i3 += m1]
  138  2098000043362a7c  ldi y r6 = 0x43362a7c
label17:
  139  05d9940000a52680  if ne: r4 = dm[i2 += m2]; r3 = pm[i1 += m0]
  13a  0000010060002200  r0 = fmin r3, r0; r1 = pm[i0 += m0]
  13b  0dc9046ac787e1a0  if gt: fcmp r6, r3; modify dm[i3 += m3]; modify pm[i3 += m1]
  13c  000000c6852ee080  r3 = fix r4; dm[i3 += m1] = r5; modify pm[i1 += m0]
  13d  05d05ac2e1358000  if ne: r1 = min r7, r0; dm[i2 += m3] = r6
  13e  204400003d4d01f0  ldi x r1 = 0x3d4d01f0
  13f  039450c2a4838000  if eq: r1 = fix r5; r0 = dm[i1 += m3]
  140  208c000040000000  ldi y r3 = 0x40000000
  141  4080000000000196  call 0x196
  142  00000000009024e0  r2 = dm[i0 += m0]; r2 = pm[i1 += m3]
  143  2118000000000003  ldi pm m2 = 0x0003
  144  01d514aa04000000  r5 = fneg r0
  145  5000000000000147  if vc: jump 0x147
  146  1198cc0000000000  nop
label18:
  147  0084d00000802640  r1 = mul r3, r4; r0 = dm[i0 += m0]; r3 = pm[i0 += m2]
  148  0000000000004880  pm[i1 += m0] = r4
  149  420000000000014b  if eq: jump 0x14b
  14a  129d100000a825e0  if never: r7 = mul r4, r4; r5 = dm[i0 += m0]; r2 = pm[i3 += m3]
label19:
  14b  0000000000a20000  r4 = dm[i1 += m0]
  14c  0090880000000000  r4 = mul r2, r2
  14d  600000040000014f  do 0x14f count 4
  14e  011848ea4095a7c0  r6 = mulhu r1, r2; r5 = float r2; r2 = dm[i2 += m3]; r3 = pm[i3 += m2]
label20:
  14f  000003a26a9b8000  r1 = fext r3, r5; r3 = dm[i1 += m3]
  150  4200000000000153  if eq: jump 0x153
  151  01c508e0620021e0  r0 = float r3; r0 = pm[i3 += m3]
  152  0085800000000000  r1 = mul r6, r0
label21:
  153  4a00000000000155  if le: jump 0x155
  154  000000c240002f60  r1 = fix r2; r7 = pm[i2 += m3]
label22:
  155  0249500001218000  if eq: r2 = fmul r5, r4; dm[i0 += m3] = r4
  156  4a00000000000158  if le: jump 0x158
  157  00000382613d8000  r1 = rot r3, r0; dm[i2 += m3] = r7
label23:
  158  01549482a49da700  r5 = mulfr r2, r5; r1 = fabs r5; r3 = dm[i2 += m3]; r3 = pm[i2 += m0]
  159  4c80000000000190  if gt: call 0x190
  15a  209c0000955a2b45  ldi y r7 = 0x955a2b45
  15b  600000040000015c  do 0x15c count 4
label24:
  15c  01c1cf6443830000  r2 = ash r2, r1; modify dm[i1 += m2]
  15d  009d1e0e64000000  r7 = mul r4, r7; r7 = add r3, r2
  15e  0100804ac2920000  r0 = mulhu r2, r0; r5 = fsub r6, r1; r2 = dm[i1 += m0]
  15f  018d9f6a8a8da5e0  r5 = ash r4, r5; r1 = dm[i2 += m3]; r2 = pm[i3 += m3]
  160  0550ccc0a0bc8000  if ne: r4 = mulfr r3, r3; r0 = fix r5; r7 = dm[i2 += m1]
  161  20480000bf5cb150  ldi x r2 = 0xbf5cb150
  162  6000000100000167  do 0x167 count 1
  163  07d0d04060002520  if lt: r0 = fsub r3, r0; r2 = pm[i2 += m1]
  164  6000000300000166  do 0x166 count 3
  165  011c00e0c2004520  r7 = mulhu r0, r0; r0 = float r6; pm[i2 += m1] = r2
label26:
  166  00000046cc002b80  r3 = fsub r6, r6; r5 = pm[i3 += m0]
label25:
  167  055180e648002b00  if ne: r4 = mulfr r6, r0; r3 = float r2; r5 = pm[i2 += m0]
  168  440000000000016d  if ne: jump 0x16d
  169  000000000182c020  modify dm[i1 += m1]; pm[i0 += m1] = r0
  16a  0e00000000000000  nop
  16b  0851dba403072320  if ge: r4 = fmul r7, r6; r2 = fext r0, r1; dm[i3 += m2] = r0; r1 = pm[i2 += m1]
  16c  01cd5400012e2840  dm[i3 += m0] = r5; r4 = pm[i0 += m2]
label27:
  16d  00000000000025c0  r2 = pm[i3 += m2]
  16e  0c00000000000000  nop
  16f  208400007d0f5b62  ldi y r1 = 0x7d0f5b62
  170  4480000000000196  if ne: call 0x196
  171  00cd84e00d870000  r3 = mulhs r6, r1; r0 = float r0; modify dm[i3 += m2]
  172  8000000000000000  nop
  173  2050000000800001  ldi x r4 = 0x00800001
  174  00000086ea000000  r3 = fabs r7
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
  190  08549aa2c1018000  if ge: r5 = fmul r2, r6; r1 = xor r6, r0; dm[i0 += m3] = r0
  191  000002aece000000  r7 = xor r6, r7
  192  05490c0001092700  if ne: r2 = mulfr r4, r3; dm[i0 += m2] = r1; r3 = pm[i2 += m0]
  193  4080000000000196  call 0x196
  194  00d888644e0061a0  r6 = mulhs r2, r2; fcmp r2, r7; modify pm[i3 += m1]
  195  4100000000000000  return
sub1:
  196  00000000011161c0  dm[i0 += m2] = r2; modify pm[i3 += m2]
  197  0000010a290924e0  r5 = fmin r1, r4; dm[i0 += m2] = r1; r2 = pm[i1 += m3]
  198  0189450a89318000  r5 = fmin r4, r4; dm[i0 += m3] = r6
  199  080002668b3f8000  if ge: r3 = and r4, r5; dm[i3 += m3] = r7
  19a  4100000000000000  return
  300  7f8000011f800000  data
  301  0000002133800000  data
  302  3380000040000000  data
  303  01000001b3800000  data
  304  4f0000003f800000  data
  305  426c951cffff0000  data
  306  3f7fffffffffffff  data
  307  c3098a8e3fffffff  data
  308  338000017f800001  data
  309  68ea1ab3ff800000  data
  30a  c29ab3c73f800001  data
  30b  7fb1be8a3e145e32  data
  30c  000000003de2a5db  data
  30d  4065c08533800000  data
  30e  7b06ecd57f800001  data
  30f  5004cc863f7fffff  data
  310  0000ffffb3800000  data
  311  0000000180000001  data
  312  3960b37ba472879e  data
  313  3f800001ff800000  data
  314  bc3280793f15f2c4  data
  315  80000000000000e0  data
  316  d5ebbf213f800002  data
  317  cd1d6f5d3d1a0f37  data
  318  80800000be3bce44  data
  319  c114a1cf4236a7af  data
  31a  3380000055555555  data
  31b  3f80000033800001  data
  31c  340000004b7ffffe  data
  31d  8aef05b03f7fffff  data
  31e  80000000c27d191a  data
  31f  bc7bdc3cc2edce84  data
  320  00001f0334000000  data
  321  3f8000027fc00000  data
  322  80000000bf800000  data
  323  bc0d0d6b0000001f  data
  324  3f8000003dae9ca9  data
  325  e40e91c300000001  data
  326  b380000080000000  data
  327  c0e89a1180000000  data
  328  7300000000000080  data
  329  bc65ea7655555555  data
  32a  00000000e8342fc9  data
  32b  3dea1102807fffff  data
  32c  807fffffaaaaaaaa  data
  32d  432f33573fffffff  data
  32e  c01aed7b3f800000  data
  32f  000000df3dfbc699  data
  330  beb5a855c13fc818  data
  331  ff80000007f64985  data
  332  05cc05f100000000  data
  333  81773d9a0000001f  data
  334  00000080c37f728a  data
  335  51e614887f7fffff  data
  336  3f80000241383b2b  data
  337  7300000031e16cc8  data
  338  3fc000004a23b922  data
  339  4f00000000000001  data
  33a  31b086d5c120c34c  data
  33b  00800001c2531ea8  data
  33c  3ea55969b3800000  data
  33d  53774e1f4b800000  data
  33e  b3800000aaaaaaaa  data
  33f  3f7fffff000000df  data
  340  ff8000003dcea15f  data
  341  00000021b3800000  data
  342  44f23dabffff0000  data
  343  42990225c08181dc  data
  344  33800000bcbee070  data
  345  40f0f52cbcd95698  data
  346  2950f0393f800000  data
  347  4b7ffffe3dc0513a  data
  348  7fffffff4b49f8c0  data
  349  400000003f7fffff  data
  34a  bf91baa3b3800000  data
  34b  3e14907f73000000  data
  34c  007fffff7fffffff  data
  34d  3ca96be255555555  data
  34e  3ffffffe000000df  data
  34f  34000000430fd252  data
  350  7f800000cf000000  data
  351  000000018f344d23  data
  352  3fc95a433f800001  data
  353  000000003cd59235  data
  354  11e3b09a20000000  data
  355  8000000173000000  data
  356  3f80000200000080  data
  357  ffff000033800001  data
  358  000000df00000021  data
  359  8000000000800000  data
  35a  000000df00000000  data
  35b  7f80000100000021  data
  35c  0000007faaaaaaaa  data
  35d  4b8000000000001f  data
  35e  40000001ef0aa0e4  data
  35f  000000e0431d0fc3  data
  360  8ca6a211fcdf0ca0  data
  361  be46ca22ffc00001  data
  362  c221f68a7e570658  data
  363  4000000055555555  data
  364  fd6ff6ba07576317  data
  365  00000001beaefd91  data
  366  3380000071fad014  data
  367  3f800000c2bef4ed  data
  368  c288555a3d7414fc  data
  369  00000021a413e5e2  data
  36a  4213fef6c2ee2052  data
  36b  c0c1f534be8669a6  data
  36c  4107f9a93e6c71f3  data
  36d  33800000b3800000  data
  36e  80000001bf800000  data
  36f  7f7fffffffffffff  data
  370  87ce56103f47d2a0  data
  371  3e867f3b00000001  data
  372  01000001172dfa4e  data
  373  4f0000000cf7dc6f  data
  374  730000003fffffff  data
  375  3fc000009c2d2ba1  data
  376  bcc4818800000001  data
  377  007fffff40000002  data
  378  808000007f7fffff  data
  379  b394355634000000  data
  37a  432e5c5caaaaaaaa  data
  37b  3fad80b7ff800000  data
  37c  ab03e8a9dea34629  data
  37d  7ec6d8b533800001  data
  37e  000000210000ffff  data
  37f  3ef10a8773000000  data
  380  f40a62403fffffff  data
  381  c017042b00000021  data
  382  33800001ff7fffff  data
  383  4f0000000000001f  data
  384  c0cbe1e9befaf755  data
  385  bf80000080800000  data
  386  730000000000ffff  data
  387  40f94bd9bdb6ccf0  data
  388  3f8000023f56ae45  data
  389  c1314e1dfb5fe729  data
  38a  bf8000004f000000  data
  38b  0000000100800001  data
  38c  c21316d53ce4d360  data
  38d  7f7fffff80000000  data
  38e  bc750a633f800000  data
  38f  249d7862ffffffff  data
  390  40f210bb7fffffff  data
  391  4b7fffff55555555  data
  392  00000080c14d300d  data
  393  c0731c4700000080  data
  394  400000000000ffff  data
  395  0000ffff1a4a09dc  data
  396  e65d684e6482a3a0  data
  397  340000003fc00000  data
  398  5555555533800000  data
  399  be4496e833800001  data
  39a  ff7fffffc0f8c4cd  data
  39b  01000001b3800000  data
  39c  bccc83b140484d66  data
  39d  0000007f2370799c  data
  39e  4378da15bcf87411  data
  39f  403bfffb4b7fffff  data
  3a0  8b536de63f800002  data
  3a1  5555555500800000  data
  3a2  0000000000000001  data
  3a3  3f3336b8ffffffff  data
  3a4  3f80000000000001  data
  3a5  5fb3f2bf34000000  data
  3a6  3376805f34000000  data
  3a7  4b7fffffc160d99d  data
  3a8  420c478ebf800000  data
  3a9  ffffffff3f800000  data
  3aa  3f7fffff00000021  data
  3ab  b38000004b800000  data
  3ac  8265425c41df3e20  data
  3ad  03b53fad33800000  data
  3ae  0100000180800000  data
  3af  420fd566b3800000  data
  3b0  cf702d0a0000ffff  data
  3b1  4b80000000800000  data
  3b2  00000805f59a71a5  data
  3b3  bf800000ff800000  data
  3b4  713133accf000000  data
  3b5  3fcc35eb80000000  data
  3b6  7f7fffff00000000  data
  3b7  be13df8841ddac96  data
  3b8  cf000000c080eb67  data
  3b9  3e8b82bd3c5c43fc  data
  3ba  2ba76129007fffff  data
  3bb  4b8000004b7fffff  data
  3bc  555555553c32cdee  data
  3bd  7fffffff4b800000  data
  3be  bf1335d1ffffffff  data
  3bf  6b4433084b800000  data
  3c0  ff7fffff7f7fffff  data
  3c1  3da2a3c534000000  data
  3c2  4b8000007f800001  data
  3c3  00000001c37a220a  data
  3c4  cf00000033800001  data
  3c5  3fb85e9934000000  data
  3c6  3d32610500000080  data
  3c7  4f000000419a19f1  data
  3c8  c1bb7311161d6e43  data
  3c9  0000001f7fc00000  data
  3ca  3f8000013f7fffff  data
  3cb  0000008033800001  data
  3cc  555555550000007f  data
  3cd  000000e0aaaaaaaa  data
  3ce  00000001bce6a56d  data
  3cf  aaaaaaaa3daec498  data
  3d0  ffc0000100000000  data
  3d1  80000001433cd025  data
  3d2  4f0000003eaff452  data
  3d3  33800000cf000000  data
  3d4  00000000cf000000  data
  3d5  7fc000003f800001  data
  3d6  a1c2a365c0e1489f  data
  3d7  340000007f7fffff  data
  3d8  8000000033800001  data
  3d9  ffff0000ec2d8490  data
  3da  730000003f800000  data
  3db  bd92829900000001  data
  3dc  7f7fffff3f800002  data
  3dd  3e90ce214b800000  data
  3de  010000019f909e6b  data
  3df  c0f53a5d0000007f  data
  3e0  78fc65cac240cad2  data
  3e1  800000003f7fffff  data
  3e2  bcc814820984f89c  data
  3e3  c30d3962401af586  data
  3e4  3f7ffffebf4e6248  data
  3e5  bd5202097f800001  data
  3e6  c16594edc23b9e25  data
  3e7  3c1e6433416e2223  data
  3e8  338000003f7fffff  data
  3e9  000000df3f800001  data
  3ea  c2ecc8dcd21da54c  data
  3eb  008000003ef2fffe  data
  3ec  9087f6d1aaaaaaaa  data
  3ed  338000004b7fffff  data
  3ee  4b7fffff43682a73  data
  3ef  00000020aaaaaaaa  data
  3f0  ffff000000000080  data
  3f1  ffc000010000007f  data
  3f2  008000010000007f  data
  3f3  bdc80fa23f7fffff  data
  3f4  42eee5c17fffffff  data
  3f5  2000000041680c62  data
  3f6  000000df33800000  data
  3f7  3f8000003fc00000  data
  3f8  730000000000007f  data
  3f9  3d49197464cdb086  data
  3fa  ff7fffff01000001  data
  3fb  80000000c146a1f8  data
  3fc  b38000003f3e1b82  data
  3fd  4e708c57000000df  data
  3fe  34000000ff74ea19  data
  3ff  c353bc1d007fffff  data
