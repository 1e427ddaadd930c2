// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c0000000000755  ldi dm i0 = 0x0755
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c4000000000791  ldi dm i1 = 0x0791
  045  20e4000000000012  ldi dm l1 = 0x0012
  046  20f4000000000780  ldi dm b1 = 0x0780
  047  20c800000000e83d  ldi dm i2 = 0xe83d
  048  20e8000000000020  ldi dm l2 = 0x0020
  049  20f80000000007c0  ldi dm b2 = 0x07c0
  04a  20cc0000000007e3  ldi dm i3 = 0x07e3
  04b  20ec000000000000  ldi dm l3 = 0x0000
  04c  20fc000000000000  ldi dm b3 = 0x0000
  04d  20d000000000ffff  ldi dm m0 = 0xffff
  04e  20d4000000000000  ldi dm m1 = 0x0000
  04f  20d8000000000000  ldi dm m2 = 0x0000
  050  20dc00000000ffff  ldi dm m3 = 0xffff
  051  2140000000000004  ldi dm brev = 0x4
  052  210000000000025d  ldi pm i0 = 0x025d
  053  2120000000000000  ldi pm l0 = 0x0000
  054  2130000000000000  ldi pm b0 = 0x0000
  055  2104000000000299  ldi pm i1 = 0x0299
  056  212400000000001b  ldi pm l1 = 0x001b
  057  2134000000000280  ldi pm b1 = 0x0280
  058  210800000000b2d5  ldi pm i2 = 0xb2d5
  059  2128000000000010  ldi pm l2 = 0x0010
  05a  21380000000002c0  ldi pm b2 = 0x02c0
  05b  210c0000000002eb  ldi pm i3 = 0x02eb
  05c  212c000000000000  ldi pm l3 = 0x0000
  05d  213c000000000000  ldi pm b3 = 0x0000
  05e  2110000000000001  ldi pm m0 = 0x0001
  05f  2114000000000003  ldi pm m1 = 0x0003
  060  211800000000fffe  ldi pm m2 = 0xfffe
  061  211c000000000003  ldi pm m3 = 0x0003
  062  2180000000000004  ldi pm brev = 0x4
  063  204000001f800000  ldi x r0 = 0x1f800000
  064  2080000000800001  ldi y r0 = 0x00800001
  065  204400006a6c36a4  ldi x r1 = 0x6a6c36a4
  066  208400007fffffff  ldi y r1 = 0x7fffffff
  067  2048000034000000  ldi x r2 = 0x34000000
  068  20880000ffffffff  ldi y r2 = 0xffffffff
  069  204c000033800000  ldi x r3 = 0x33800000
  06a  208c0000bf800000  ldi y r3 = 0xbf800000
  06b  20500000eb59b75d  ldi x r4 = 0xeb59b75d
  06c  209000003f800000  ldi y r4 = 0x3f800000
  06d  20540000b3800000  ldi x r5 = 0xb3800000
  06e  20940000807fffff  ldi y r5 = 0x807fffff
  06f  2058000000000021  ldi x r6 = 0x00000021
  070  2098000033800000  ldi y r6 = 0x33800000
  071  205c0000bd2bb000  ldi x r7 = 0xbd2bb000
  072  209c000042b43800  ldi y r7 = 0x42b43800
  073  0000000000000000  nop
  074  0000000000000000  nop
  075  0000024000000000  cmp r0, r0
  076  011d9c0000002100  r7 = mulhu r6, r7; r0 = pm[i2 += m0]
  077  0150c00001868000  r4 = mulfr r3, r0; modify dm[i3 += m1]
  078  0000000000b88000  r7 = dm[i0 += m1]
  079  009c100000000000  r7 = mul r0, r4
  07a  0000000000002580  r2 = pm[i3 += m0]
  07b  000002a404000000  r2 = xor r0, r2
  07c  20080000ff7fffff  ldi both r2 = 0xff7fffff
  07d  01d5d7e2aa000000  nop
  07e  00d0cc0000000000  r4 = mulhs r3, r3
  07f  209c000080000000  ldi y r7 = 0x80000000
  080  200c000000800000  ldi both r3 = 0x00800000
  081  01409cccc9802e20  r0 = mulfr r2, r7; r6 = fix r6; modify dm[i0 += m0]; r7 = pm[i0 += m1]
  082  205400007fc00000  ldi x r5 = 0x7fc00000
  083  0200032246000000  if eq: r1 = pass r2
  084  20400000c3604cc4  ldi x r0 = 0xc3604cc4
  085  200800002b902dec  ldi both r2 = 0x2b902dec
  086  0090c800011bab60  r4 = mul r3, r2; dm[i1 += m3] = r3; r5 = pm[i2 += m3]
  087  000000c806000000  r4 = fix r0
  088  600000000000008c  do 0x08c count 0
  089  01c5d62060000000  r0 = sub r3, r0
  08a  11848924e8000000  if vc: r2 = fmax r7, r4
  08b  0c00020ecb1c8000  if gt: r7 = add r6, r5; dm[i2 += m1] = r3
label1:
  08c  12c053a00e002480  if never: r0 = mulhs r1, r4; r0 = fext r0, r7; r2 = pm[i1 += m0]
  08d  000002cc40000000  r6 = min r2, r0
  08e  00000380e6000000  r0 = rot r7, r3
  08f  6000000500000091  do 0x091 count 5
  090  0000000000006060  modify pm[i0 += m3]
label2:
  091  000002e6cb06a0a0  r3 = max r6, r5; dm[i3 += m1] = r0; r0 = pm[i1 += m1]
  092  0a00000000970000  if le: r2 = dm[i3 += m2]
  093  014893e2e88ee160  r2 = mulfr r2, r4; r1 = dm[i3 += m1]; modify pm[i2 += m3]
  094  0d8054ee60000000  if gt: r7 = float r3
  095  000003cc6b36a720  r6 = fdep r3, r5; dm[i3 += m1] = r6; r3 = pm[i2 += m1]
  096  00000000011ea9c0  dm[i3 += m1] = r3; r4 = pm[i3 += m2]
  097  0e000064ce002320  if vs: fcmp r6, r7; r1 = pm[i2 += m1]
  098  00d958c805128000  r6 = mulhs r5, r6; r4 = fix r0; dm[i1 += m1] = r2
  099  4c0000000000009b  if gt: jump 0x09b
  09a  000000a482004760  r2 = fneg r4; pm[i2 += m3] = r3
label3:
  09b  0000004aca9e27e0  r5 = fsub r6, r5; r3 = dm[i3 += m0]; r3 = pm[i3 += m3]
  09c  211400000000fffd  ldi pm m1 = 0xfffd
  09d  4c8000000000019b  if gt: call 0x19b
  09e  4c80000000000193  if gt: call 0x193
  09f  0180d50266812f40  r1 = fmin r3, r3; r0 = dm[i0 += m2]; r7 = pm[i2 += m2]
  0a0  60000001000000a4  do 0x0a4 count 1
  0a1  0055488e26a60000  r5 = fmul r5, r2; r7 = fabs r1; r4 = dm[i3 += m0]
  0a2  00d5502e4b0f8000  r5 = mulhs r5, r4; r7 = fadd r2, r5; dm[i3 += m3] = r1
  0a3  0000000000002040  r0 = pm[i0 += m2]
label4:
  0a4  01c513a8cabd8000  r4 = fext r6, r5; r7 = dm[i2 += m3]
  0a5  40000000000000aa  jump 0x0aa
  0a6  12549c0001830000  if never: r5 = fmul r2, r7; modify dm[i1 += m2]
  0a7  0e949680431e8000  if vs: r5 = mul r2, r5; r0 = or r2, r1; dm[i3 += m1] = r3
  0a8  1000036800000000  if vc: r4 = ash r0, r0
  0a9  0c00000000000000  nop
label5:
  0aa  50000000000000ae  if vc: jump 0x0ae
  0ab  018c948ca6000000  r6 = fabs r5
  0ac  055c440000004540  if ne: r7 = mulfr r1, r1; pm[i2 += m2] = r2
  0ad  014d800000a10000  r3 = mulfr r6, r0; r4 = dm[i0 += m2]
label6:
  0ae  00459666a2002500  r1 = fmul r6, r5; r3 = and r5, r1; r2 = pm[i2 += m0]
  0af  005d580000000000  r7 = fmul r5, r6
  0b0  8000000000000000  nop
  0b1  0884c80000002a40  if ge: r1 = mul r3, r2; r5 = pm[i0 += m2]
  0b2  0000026028002b60  r0 = and r1, r4; r5 = pm[i2 += m3]
  0b3  00c81306e2bc8000  r2 = mulhs r0, r4; r3 = abs r7; r7 = dm[i2 += m1]
  0b4  00d91400000060e0  r6 = mulhs r4, r5; modify pm[i1 += m3]
  0b5  000000a42b0a0000  r2 = fneg r1; dm[i1 += m0] = r1
  0b6  52000000000000bb  if never: jump 0x0bb
  0b7  080000c408a08000  if ge: r2 = fix r0; r4 = dm[i0 += m1]
  0b8  00000364c0002080  r2 = ash r6, r0; r0 = pm[i1 += m0]
  0b9  018514000182afe0  modify dm[i1 += m1]; r7 = pm[i3 += m3]
  0ba  058c9a0c8c002940  if ne: r6 = add r4, r6; r4 = pm[i2 += m2]
label7:
  0bb  0000008204000000  r1 = fabs r0
  0bc  01d900c461000000  r2 = fix r3; dm[i0 += m0] = r0
  0bd  000000c4a7858000  r2 = fix r5; modify dm[i2 += m3]
  0be  60000001000000c1  do 0x0c1 count 1
  0bf  0000030c4a960000  r6 = abs r2; r2 = dm[i3 += m0]
  0c0  0085850263098000  r1 = mul r6, r1; r1 = fmin r3, r1; dm[i0 += m3] = r1
label8:
  0c1  0000002c45372680  r6 = fadd r2, r2; dm[i3 += m2] = r6; r3 = pm[i1 += m0]
  0c2  00505c0000000000  r4 = fmul r1, r7
  0c3  00000028ea000000  r4 = fadd r7, r5
  0c4  20840000ffffffff  ldi y r1 = 0xffffffff
  0c5  080003c6cebb0000  if ge: r3 = fdep r6, r7; r7 = dm[i1 += m2]
  0c6  015c50246f810000  r7 = mulfr r1, r4; r2 = fadd r3, r7; modify dm[i0 += m2]
  0c7  42000000000000c9  if eq: jump 0x0c9
  0c8  0258cc0001028000  if eq: r6 = fmul r3, r3; dm[i1 += m1] = r0
label9:
  0c9  0000000000898000  r1 = dm[i0 += m3]
  0ca  4e000000000000ce  if vs: jump 0x0ce
  0cb  0000000000920000  r2 = dm[i1 += m0]
  0cc  01d184c44abecac0  r2 = fix r2; r7 = dm[i3 += m1]; pm[i1 += m2] = r5
  0cd  000001460c006020  modify pm[i0 += m1]
label10:
  0ce  080003208e9e0000  if ge: r0 = pass r4; r3 = dm[i3 += m0]
  0cf  011c8c0000002c80  r7 = mulhu r2, r3; r6 = pm[i1 += m0]
  0d0  205c00000d58f9e5  ldi x r7 = 0x0d58f9e5
  0d1  4e000000000000d3  if vs: jump 0x0d3
  0d2  0190180001818000  modify dm[i0 += m3]
label11:
  0d3  005c5d2c64000000  r7 = fmul r1, r7; r6 = fmax r3, r2
  0d4  06409100e4bc0000  if lt: r0 = fmul r2, r4; r0 = fmin r7, r2; r7 = dm[i2 += m0]
  0d5  0c0002ace32ba420  if gt: r6 = xor r7, r1; dm[i1 += m3] = r5; r2 = pm[i0 += m1]
  0d6  0000024025810000  cmp r1, r2; modify dm[i0 += m2]
  0d7  060000866c000000  if lt: r3 = fabs r3
  0d8  20940000e51feffa  ldi y r5 = 0xe51feffa
  0d9  4c000000000000dc  if gt: jump 0x0dc
  0da  0100990864000000  r0 = mulhu r2, r6; r4 = fmin r3, r2
  0db  0380d400012460c0  if eq: dm[i2 += m0] = r4; modify pm[i1 += m2]
label12:
  0dc  208000004104b5c0  ldi y r0 = 0x4104b5c0
  0dd  0dddc3aa4f832120  if gt: r5 = fext r2, r7; modify dm[i1 += m2]; r0 = pm[i2 += m1]
  0de  4080000000000193  call 0x193
  0df  01514c464297ab60  r4 = mulfr r5, r3; r3 = fsub r2, r1; r2 = dm[i3 += m3]; r5 = pm[i2 += m3]
  0e0  00d804eeea000000  r6 = mulhs r0, r1; r7 = float r7
  0e1  2094000025086a0e  ldi y r5 = 0x25086a0e
  0e2  019117e2c4000000  nop
  0e3  000003cccabd8000  r6 = fdep r6, r5; r7 = dm[i2 += m3]
  0e4  00dc1cec41392640  r7 = mulhs r0, r7; r6 = float r2; dm[i0 += m2] = r7; r3 = pm[i0 += m2]
  0e5  0fc18800009a8000  if vs: r3 = dm[i1 += m1]
  0e6  60000002000000eb  do 0x0eb count 2
  0e7  20100000ff800000  ldi both r4 = 0xff800000
  0e8  60000003000000ea  do 0x0ea count 3
  0e9  00401c000095af80  r0 = fmul r0, r7; r2 = dm[i2 += m3]; r7 = pm[i3 += m0]
label14:
  0ea  0a000000013fe140  if le: dm[i3 += m3] = r7; modify pm[i2 += m2]
label13:
  0eb  201800000000007f  ldi both r6 = 0x0000007f
  0ec  12000282c0910000  if never: r1 = or r6, r0; r2 = dm[i0 += m2]
  0ed  48000000000000f1  if ge: jump 0x0f1
  0ee  0e000106a2002d60  if vs: r3 = fmin r5, r1; r6 = pm[i2 += m3]
  0ef  0000000001220000  dm[i1 += m0] = r4
  0f0  01810c0001838000  modify dm[i1 += m3]
label15:
  0f1  08450b0688000000  if ge: r1 = fmul r4, r2; r3 = abs r4
  0f2  8180000000000000  nop
  0f3  60000003000000f5  do 0x0f5 count 3
  0f4  014dd90e6f3b0000  r3 = mulfr r7, r6; r7 = fmin r3, r7; dm[i1 += m2] = r7
label16:
  0f5  00554c00011fa580  r5 = fmul r5, r3; dm[i3 += m3] = r3; r2 = pm[i3 += m0]
  0f6  0054440001390000  r5 = fmul r1, r1; dm[i0 += m2] = r7
  0f7  0311840000000000  if eq: r4 = mulhu r6, r1
  0f8  0058d80000000000  r6 = fmul r3, r6
  0f9  8120000000000000  nop
  0fa  040001220c002e20  if ne: r1 = fmax r0, r6; r7 = pm[i0 += m1]
  0fb  0000000000a00000  r4 = dm[i0 += m0]
  0fc  0091900000000000  r4 = mul r6, r4
  0fd  0000000000a12c40  r4 = dm[i0 += m2]; r6 = pm[i0 += m2]
  0fe  20540000c0815000  ldi x r5 = 0xc0815000
  0ff  01c994a00c000000  r0 = fneg r0
  100  0d5504e6ea000000  if gt: r5 = mulfr r4, r1; r3 = float r7
  101  00000000010f0000  dm[i3 += m2] = r1
  102  000000e84c000000  r4 = float r2
  103  019dc80000a08000  r4 = dm[i0 += m1]
  104  0000010268000000  r1 = fmin r3, r4
  105  6000000200000109  do 0x109 count 2
  106  0000026e0e000000  r7 = and r0, r7
  107  0000036ea50ce0c0  r7 = ash r5, r2; dm[i2 += m1] = r1; modify pm[i1 += m2]
  108  009c4c000130ca80  r7 = mul r1, r3; dm[i0 += m1] = r6; pm[i1 += m0] = r5
label17:
  109  208800003fc00000  ldi y r2 = 0x3fc00000
  10a  8180000000000000  nop
  10b  0184c4a0ae002c80  r0 = fneg r5; r6 = pm[i1 += m0]
  10c  2088000040fe7b2a  ldi y r2 = 0x40fe7b2a
  10d  209000001f800000  ldi y r4 = 0x1f800000
  10e  0000000000a78000  r4 = dm[i3 += m3]
  10f  0090080000000000  r4 = mul r0, r2
  110  0054500000000000  r5 = fmul r1, r4
  111  0000002a8a000000  r5 = fadd r4, r5
  112  000001242c000000  r2 = fmax r1, r6
  113  0114840000004d40  r5 = mulhu r2, r1; pm[i2 += m2] = r6
  114  6000000500000116  do 0x116 count 5
  115  00000344291f0000  r2 = lsh r1, r4; dm[i3 += m2] = r3
label18:
  116  20880000bf800000  ldi y r2 = 0xbf800000
  117  0e9190eea50f6040  if vs: r4 = mul r6, r4; r7 = float r5; dm[i3 += m2] = r1; modify pm[i0 += m2]
  118  0600002e2d3e4860  if lt: r7 = fadd r1, r6; dm[i3 += m0] = r7; pm[i0 += m3] = r4
  119  009d5400009fae80  r7 = mul r5, r5; r3 = dm[i3 += m3]; r7 = pm[i1 += m0]
  11a  0000000000002e00  r7 = pm[i0 += m0]
  11b  000000cc24000000  r6 = fix r1
  11c  21c000009119acf9  ldi none
  11d  20d000000000fffd  ldi dm m0 = 0xfffd
  11e  0648540000850000  if lt: r2 = fmul r1, r5; r0 = dm[i2 += m2]
  11f  000003c4aa000000  r2 = fdep r5, r5
  120  00418e8a469b8000  r0 = fmul r6, r3; r5 = or r2, r3; r3 = dm[i1 += m3]
  121  000000a643040000  r3 = fneg r2; dm[i2 += m0] = r0
  122  0189c2a64cbeade0  r3 = xor r2, r6; r7 = dm[i3 += m1]; r6 = pm[i3 += m3]
  123  019d490a44004a60  r5 = fmin r2, r2; pm[i0 += m3] = r5
  124  01d19908c0002720  r4 = fmin r6, r0; r3 = pm[i2 += m1]
  125  0c5d0ea603078000  if gt: r7 = fmul r4, r3; r3 = xor r0, r1; dm[i3 += m3] = r0
  126  600000050000012b  do 0x12b count 5
  127  0e554000008821c0  if vs: r5 = fmul r5, r0; r1 = dm[i0 += m0]; r0 = pm[i3 += m2]
  128  0000026429826180  r2 = and r1, r4; modify dm[i1 += m0]; modify pm[i3 += m0]
  129  0c4d466ce2b8ad40  if gt: r3 = fmul r5, r1; r6 = and r7, r1; r7 = dm[i0 += m1]; r6 = pm[i2 += m2]
  12a  200c0000c2052400  ldi both r3 = 0xc2052400
label19:
  12b  0000000000004940  pm[i2 += m2] = r4
  12c  e941e8e94fa2b9b4  nop (type 7)
  12d  0000000000002d60  r6 = pm[i2 += m3]
  12e  000002acea000000  r6 = xor r7, r5
  12f  201800003d39598f  ldi both r6 = 0x3d39598f
  130  6000000400000132  do 0x132 count 4
  131  0000026687838000  r3 = and r4, r3; modify dm[i1 += m3]
label20:
  132  00d49c0000002d80  r5 = mulhs r2, r7; r6 = pm[i3 += m0]
  133  0800000000000000  nop
  134  21c00000f7deb2bf  ldi none
  135  0955dcee86000000  if ge: r5 = mulfr r7, r7; r7 = float r4
  136  8000000000000000  nop
  137  1200000000b48000  if never: r6 = dm[i2 += m1]
  138  0e00026a249b8000  if vs: r5 = and r1, r2; r3 = dm[i1 += m3]
  139  00cd9508e2000000  r3 = mulhs r6, r5; r4 = fmin r7, r1
  13a  0e00000000000000  nop
  13b  8000000000000000  nop
  13c  5200000000000140  if never: jump 0x140
  13d  0040c82eea002b20  r0 = fmul r3, r2; r7 = fadd r7, r5; r5 = pm[i2 += m1]
  13e  0e0003a6440040e0  if vs: r3 = fext r2, r2; pm[i1 += m3] = r0
  13f  0111d0c0e4000000  r4 = mulhu r7, r4; r0 = fix r7
label21:
  140  21c00000311e049d  ldi none
  141  0000008620914540  r3 = fabs r1; r2 = dm[i0 += m2]; pm[i2 += m2] = r2
  142  0110c40000000000  r4 = mulhu r3, r1
  143  00545c0001312680  r5 = fmul r1, r7; dm[i0 += m2] = r6; r3 = pm[i1 += m0]
  144  00805e6800000000  r0 = mul r1, r7; r4 = and r0, r0
  145  0044d00000000000  r1 = fmul r3, r4
  146  00000022e6000000  r1 = fadd r7, r3
  147  200000004051d1cc  ldi both r0 = 0x4051d1cc
  148  4480000000000193  if ne: call 0x193
  149  20c8000000001216  ldi dm i2 = 0x1216
  14a  0098840001150000  r6 = mul r2, r1; dm[i2 += m2] = r2
  14b  4c00000000000150  if gt: jump 0x150
  14c  0350838c02820000  if eq: r4 = mulfr r2, r0; r6 = rot r0, r1; r0 = dm[i1 += m0]
  14d  0000000000afa8c0  r5 = dm[i3 += m3]; r4 = pm[i1 += m2]
  14e  0a00000000000000  nop
  14f  018592ac2e0042c0  r6 = xor r1, r7; pm[i1 += m2] = r1
label22:
  150  0c0003a224830000  if gt: r1 = fext r1, r2; r0 = dm[i1 += m2]
  151  08819000000061c0  if ge: r0 = mul r6, r4; modify pm[i3 += m2]
  152  00c858226e000000  r2 = mulhs r1, r6; r1 = fadd r3, r7
  153  0000002ee897a500  r7 = fadd r7, r4; r2 = dm[i3 += m3]; r2 = pm[i2 += m0]
  154  0184c00001172dc0  dm[i3 += m2] = r2; r6 = pm[i3 += m2]
  155  12910accceac0000  if never: r4 = mul r4, r2; r6 = min r6, r7; r5 = dm[i2 += m0]
  156  2118000000000002  ldi pm m2 = 0x0002
  157  000000c284000000  r1 = fix r4
  158  0000000000002120  r0 = pm[i2 += m1]
  159  20cc0000000007e7  ldi dm i3 = 0x07e7
  15a  204c000018200a73  ldi x r3 = 0x18200a73
  15b  009d5ce44e000000  r7 = mul r5, r7; r2 = float r2
  15c  520000000000015f  if never: jump 0x15f
  15d  01d50400000044c0  pm[i1 += m2] = r2
  15e  058c9b2487318000  if ne: r2 = pass r4; dm[i0 += m3] = r6
label23:
  15f  6000000500000164  do 0x164 count 5
  160  0000032e2cb84f80  r7 = pass r1; r7 = dm[i0 += m0]; pm[i3 += m0] = r7
  161  000000000184a320  modify dm[i2 += m1]; r1 = pm[i2 += m1]
  162  0049000001820000  r2 = fmul r4, r0; modify dm[i1 += m0]
  163  009d17ec0e000000  r7 = mul r4, r5
label24:
  164  0000000000a24ac0  r4 = dm[i1 += m0]; pm[i1 += m2] = r5
  165  065d8f64a2912c00  if lt: r7 = fmul r6, r3; r2 = ash r5, r1; r2 = dm[i0 += m2]; r6 = pm[i0 += m0]
  166  0bd547c4a3162920  if le: r2 = fdep r5, r1; dm[i3 += m0] = r2; r4 = pm[i2 += m1]
  167  0114580000000000  r5 = mulhu r1, r6
  168  8000000000000000  nop
  169  448000000000019b  if ne: call 0x19b
  16a  205c000000000000  ldi x r7 = 0x00000000
  16b  0000022ae4002440  r5 = sub r7, r2; r2 = pm[i0 += m2]
  16c  2088000000000020  ldi y r2 = 0x00000020
  16d  07559a02ac002e00  if lt: r5 = mulfr r6, r6; r1 = add r5, r6; r7 = pm[i0 += m0]
  16e  000000e024000000  r0 = float r1
  16f  0a000326caba8000  if le: r3 = pass r6; r7 = dm[i1 += m1]
  170  0091daee0a9f2f00  r4 = mul r7, r6; r7 = max r0, r5; r3 = dm[i3 += m2]; r7 = pm[i2 += m0]
  171  0090080000ba0000  r4 = mul r0, r2; r7 = dm[i1 += m0]
  172  0000000000000000  nop
  173  0c00000000930000  if gt: r2 = dm[i1 += m2]
  174  0000000000002760  r3 = pm[i2 += m3]
  175  4200000000000178  if eq: jump 0x178
  176  0000006e8a8c8000  fcmp r4, r5; r1 = dm[i2 += m1]
  177  04c056aae2968000  if ne: r0 = mulhs r1, r5; r5 = xor r7, r1; r2 = dm[i3 += m1]
label25:
  178  2140000000000000  ldi dm brev = 0x0
  179  20c0000000000300  ldi dm i0 = 0x0300
  17a  20d0000000000001  ldi dm m0 = 0x0001
  17b  20e0000000000000  ldi dm l0 = 0x0000
  17c  20f0000000000000  ldi dm b0 = 0x0000
  17d  0000000001000000  dm[i0 += m0] = r0
  17e  0000000001080000  dm[i0 += m0] = r1
  17f  0000000001100000  dm[i0 += m0] = r2
  180  0000000001180000  dm[i0 += m0] = r3
  181  0000000001200000  dm[i0 += m0] = r4
  182  0000000001280000  dm[i0 += m0] = r5
  183  0000000001300000  dm[i0 += m0] = r6
  184  0000000001380000  dm[i0 += m0] = r7
  185  200c000000000001  ldi both r3 = 0x00000001
  186  2010000000000002  ldi both r4 = 0x00000002
  187  0000000000000000  nop
  188  0114cc0000000000  r5 = mulhu r3, r3
  189  0294cc0000000000  if eq: r5 = mul r3, r3
  18a  0694d00000000000  if lt: r5 = mul r3, r4
  18b  0118cc0000000000  r6 = mulhu r3, r3
  18c  0e99100000000000  if vs: r6 = mul r4, r4
  18d  0000000000000000  nop
  18e  0000000000000000  nop
  18f  0000028aac000000  r5 = or r5, r6
  190  0000000000000000  nop
  191  0000000001280000  dm[i0 += m0] = r5
  192  8040000000000000  halt
sub0:
  193  0200000000002800  if eq: r4 = pm[i0 += m0]
  194  01019342c2be8000  r0 = mulhu r6, r4; r1 = lsh r6, r1; r7 = dm[i3 += m1]
  195  0000020c4e000000  r6 = add r2, r7
  196  11d09800000060e0  if vc: modify pm[i1 += m3]
  197  0000002a68002c20  r5 = fadd r3, r4; r6 = pm[i0 += m1]
  198  408000000000019b  call 0x19b
  199  100003cc08002960  if vc: r6 = fdep r0, r4; r4 = pm[i2 += m3]
  19a  4100000000000000  return
sub1:
  19b  0000030ee3172620  r7 = abs r7; dm[i3 += m2] = r2; r3 = pm[i0 += m1]
  19c  0bc8808a02b62100  if le: r5 = fabs r0; r6 = dm[i3 += m0]; r0 = pm[i2 += m0]
  19d  04595e2020002fa0  if ne: r6 = fmul r5, r7; r0 = sub r1, r0; r7 = pm[i3 += m1]
  19e  040000208f272240  if ne: r0 = fadd r4, r7; dm[i3 += m2] = r4; r1 = pm[i0 += m2]
  19f  0c0000c00c0024c0  if gt: r0 = fix r0; r2 = pm[i1 += m2]
  1a0  0000024802808000  cmp r0, r1; r0 = dm[i0 += m1]
  1a1  4100000000000000  return
  200  be3114ad43125800  data
  201  34000000c17a0500  data
  202  007fffff5b708dda  data
  203  530da8129f670504  data
  204  dc7d8922be97a76e  data
  205  41e2500040e2cdb5  data
  206  3f800001ff7fffff  data
  207  4b8000003fc00000  data
  208  413c311400000805  data
  209  008000000000ffff  data
  20a  3fc000007f800001  data
  20b  4f0000003f800001  data
  20c  00800001c2c4612b  data
  20d  bf4bd4237fffffff  data
  20e  73000000bc06c7c6  data
  20f  c35cd35e41b1d000  data
  210  8000000033800000  data
  211  7f8000013ecba8e7  data
  212  b38000000000ffff  data
  213  340000003d3ee308  data
  214  be0a5a3db4c9acdf  data
  215  0000000041f76a7b  data
  216  bdae9ae53c67054e  data
  217  778442a5c35b4800  data
  218  3c30a837bd7f623d  data
  219  7f800001e8301ff9  data
  21a  0000002040698af8  data
  21b  00000001007fffff  data
  21c  bde37097b3800000  data
  21d  000000e0ffff0000  data
  21e  000000007fffffff  data
  21f  3e5f8e43bf800000  data
  220  c1c3a86a0000007f  data
  221  ff7fffff00000000  data
  222  1818b2633f7fffff  data
  223  000000213d139000  data
  224  3fc00000bde00e7e  data
  225  3f7fffff40000000  data
  226  3f7fffff7f800000  data
  227  3fc00000bf800000  data
  228  ffff0000e7c4f2c6  data
  229  c022340043e7ca3e  data
  22a  42cd6800bd8f6396  data
  22b  bf800000c20377f2  data
  22c  7f7fffff40000000  data
  22d  c390c27755555555  data
  22e  3f800000d149a0e9  data
  22f  0000000034000000  data
  230  c30f1000ff800000  data
  231  4126a1c4a630a77d  data
  232  ff8000004b7fffff  data
  233  00800001007fffff  data
  234  21960349bf2c2b89  data
  235  0000002140e01800  data
  236  3380000073000000  data
  237  c257900020000000  data
  238  3f80000326306782  data
  239  42f7af813d05438f  data
  23a  b053f1ca00000020  data
  23b  4f0000007f800001  data
  23c  b2cfa7cd374155f7  data
  23d  000000df3f7ffffe  data
  23e  c30e8652c30f34ca  data
  23f  3f800001c0d75d2b  data
  240  555555553ea1863f  data
  241  3400000033800000  data
  242  b380000000000001  data
  243  c82e9ad40000007f  data
  244  b380000000000001  data
  245  3c05da8900000001  data
  246  9f348b4300000021  data
  247  b380000080000000  data
  248  0000007f4336f691  data
  249  3400000040000000  data
  24a  3f7fffff807fffff  data
  24b  8080000000000805  data
  24c  3de20dd77f800000  data
  24d  8000000133800001  data
  24e  bf80000034000000  data
  24f  b38000006e7dd779  data
  250  d3a2d00b3e0849af  data
  251  0000001f4014a167  data
  252  419f5000ffff0000  data
  253  7fffffff3f800000  data
  254  c28eb00000800001  data
  255  4b7fffffcf000000  data
  256  000000003dd25800  data
  257  00000805c1184c00  data
  258  0080000142f19361  data
  259  0000001fffff0000  data
  25a  0ae2c1fbc13904d2  data
  25b  42f11f79c2f855a5  data
  25c  000000803f800000  data
  25d  80000001ffc00001  data
  25e  3f7fffff3f800003  data
  25f  b0c3f722b9e01de2  data
  260  80000001ffc00001  data
  261  bc57976100800000  data
  262  ffc000017f800000  data
  263  c545a8e200000080  data
  264  807fffff73000000  data
  265  7f800001a5ec0028  data
  266  7fc00000c080bb02  data
  267  419b5c00f9b3f8ca  data
  268  3f800001c2176400  data
  269  4b7fffff5eeecb29  data
  26a  406390661f800000  data
  26b  aaaaaaaa01000001  data
  26c  c01cd39d1f800000  data
  26d  7fc000000000ffff  data
  26e  0000080500000021  data
  26f  3400000040000000  data
  270  00001f03d00f9d20  data
  271  bf687c003e36a800  data
  272  3fb5123100000001  data
  273  0000000133800000  data
  274  000000df3f800002  data
  275  1f800000b3800000  data
  276  3d90900000000805  data
  277  00000021be6a9400  data
  278  4b7fffffbe6b1add  data
  279  bf7d449d00000805  data
  27a  3c587c003d24f000  data
  27b  007fffffc1cc96ea  data
  27c  3f28343f007fffff  data
  27d  ffc0000101000001  data
  27e  0000ffff7f7fffff  data
  27f  00800000ff7fffff  data
  280  ffff0000bf7d9865  data
  281  7f8000014f000000  data
  282  cf00000000800001  data
  283  aaaaaaaa20000000  data
  284  3f8000003fc00000  data
  285  ff80000000000080  data
  286  3d82b1fac2272a9d  data
  287  4000000024aa389c  data
  288  7f7fffff0000ffff  data
  289  0080000140000001  data
  28a  1f800000000000df  data
  28b  3e98cf837fc00000  data
  28c  7f8000007f7fffff  data
  28d  3f80000041125f2d  data
  28e  3f800001c15f5eb2  data
  28f  c187c4003e9c0ac8  data
  290  3f7fffff34000000  data
  291  be718cfeff7fffff  data
  292  00000001c1c00b59  data
  293  ffc00001bce77658  data
  294  ffffffff00000001  data
  295  7fffffff00001f03  data
  296  80800000c20a9ca3  data
  297  4b8000003d4c8cf8  data
  298  3f0f7a623f800001  data
  299  4f0000007f800000  data
  29a  4248cf13000000e0  data
  29b  3c726076c104c0bf  data
  29c  bc059bfc17ffd4fc  data
  29d  5555555534000000  data
  29e  7f8000014f000000  data
  29f  00800001beed5000  data
  2a0  7300000073000000  data
  2a1  425cb000bfdd22f7  data
  2a2  c0b1e3d07fc00000  data
  2a3  3f800000c1b30d2d  data
  2a4  000000004d5e35f3  data
  2a5  3fe7b40040b2be3b  data
  2a6  7f800000bfcd7000  data
  2a7  008000003fc00000  data
  2a8  7fd71d0ccf000000  data
  2a9  0000000141017800  data
  2aa  3d61b2c73e2c6815  data
  2ab  3cc30c00d411b71e  data
  2ac  c1bf2c00bef91288  data
  2ad  3f0644e5c29ab5fb  data
  2ae  00001f03bf800000  data
  2af  0000008040000001  data
  2b0  41ca87d2c2dd1000  data
  2b1  800000013ec63e47  data
  2b2  33800000cb2d81da  data
  2b3  000008053c0b5765  data
  2b4  c1f8bc0042721400  data
  2b5  b380000080000000  data
  2b6  7f800001b3800000  data
  2b7  8000000144b4f7d9  data
  2b8  007fffffd6eb6081  data
  2b9  aaaaaaaa7f7fffff  data
  2ba  434a9f950000001f  data
  2bb  73000000ff800000  data
  2bc  41dd80d10aa8af03  data
  2bd  b380000042031800  data
  2be  bc3388dd3f800001  data
  2bf  3f7b4aacbfbe500d  data
  2c0  3f41fa7b00001f03  data
  2c1  3cbb10004141b023  data
  2c2  3fffffff33800000  data
  2c3  bd86b000ff800000  data
  2c4  f0025d423e76af85  data
  2c5  007fffff73000000  data
  2c6  000000df3f7fffff  data
  2c7  7f7fffffa4b73c00  data
  2c8  808000000000007f  data
  2c9  bdced62d0000001f  data
  2ca  aaaaaaaa4b7ffffe  data
  2cb  3eecb7a8417ef000  data
  2cc  0080000134000000  data
  2cd  3f7fffffdf101b89  data
  2ce  4106b87d58455e57  data
  2cf  00000080c1ad1832  data
  2d0  e0d8156c0000007f  data
  2d1  0000001f7f800000  data
  2d2  c00d0c007f7fffff  data
  2d3  7f92dbe2b3800000  data
  2d4  000000203fc00000  data
  2d5  3f800001bf8e37ba  data
  2d6  3f80000135142467  data
  2d7  bf800000b3800000  data
  2d8  cf0000003deb1c00  data
  2d9  bdc216bc0000ffff  data
  2da  50395dd900800001  data
  2db  007fffffffff0000  data
  2dc  3eb7d68b000000e0  data
  2dd  6155f1a800000021  data
  2de  42de8c5e00800000  data
  2df  8000000000000021  data
  2e0  0000002033800000  data
  2e1  71d37d1540328c32  data
  2e2  3fa23acb7f7fffff  data
  2e3  3d8270073f800000  data
  2e4  000000013dda752d  data
  2e5  340000000000007f  data
  2e6  c106b424bee9ef20  data
  2e7  340000003f800001  data
  2e8  bed2300000800000  data
  2e9  4b8000000000001f  data
  2ea  338000007f800001  data
  2eb  3ebb1000b3800000  data
  2ec  3f8000000000001f  data
  2ed  3380000080800000  data
  2ee  7fffffff4b800000  data
  2ef  4b7ffffd3c06a54f  data
  2f0  200000003c168800  data
  2f1  00000080ffff0000  data
  2f2  0000ffff4139ee7e  data
  2f3  008000003d0a8cd6  data
  2f4  cf000000bf499000  data
  2f5  c2e0258ad2ddc331  data
  2f6  33800000845bcf67  data
  2f7  3400000033800000  data
  2f8  00000805000000df  data
  2f9  000000dfffffffff  data
  2fa  4640a3743f800001  data
  2fb  0000007f3f800000  data
  2fc  405eb4a9ff7fffff  data
  2fd  3f8000033de05873  data
  2fe  200000003d7057bb  data
  2ff  33800000bc1f15a2  data
