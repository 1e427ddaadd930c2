// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c0000000000050  ldi dm i0 = 0x0050
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c4000000000083  ldi dm i1 = 0x0083
  045  20e4000000000022  ldi dm l1 = 0x0022
  046  20f4000000000080  ldi dm b1 = 0x0080
  047  20c80000000074a5  ldi dm i2 = 0x74a5
  048  20e8000000000020  ldi dm l2 = 0x0020
  049  20f80000000000c0  ldi dm b2 = 0x00c0
  04a  20cc0000000000e5  ldi dm i3 = 0x00e5
  04b  20ec000000000000  ldi dm l3 = 0x0000
  04c  20fc000000000000  ldi dm b3 = 0x0000
  04d  20d0000000000000  ldi dm m0 = 0x0000
  04e  20d4000000000003  ldi dm m1 = 0x0003
  04f  20d8000000000000  ldi dm m2 = 0x0000
  050  20dc00000000fffd  ldi dm m3 = 0xfffd
  051  2140000000000004  ldi dm brev = 0x4
  052  210000000000035f  ldi pm i0 = 0x035f
  053  2120000000000000  ldi pm l0 = 0x0000
  054  2130000000000000  ldi pm b0 = 0x0000
  055  2104000000000387  ldi pm i1 = 0x0387
  056  2124000000000024  ldi pm l1 = 0x0024
  057  2134000000000380  ldi pm b1 = 0x0380
  058  2108000000009f97  ldi pm i2 = 0x9f97
  059  2128000000000008  ldi pm l2 = 0x0008
  05a  21380000000003c0  ldi pm b2 = 0x03c0
  05b  210c0000000003ec  ldi pm i3 = 0x03ec
  05c  212c000000000000  ldi pm l3 = 0x0000
  05d  213c000000000000  ldi pm b3 = 0x0000
  05e  211000000000fffd  ldi pm m0 = 0xfffd
  05f  211400000000fffe  ldi pm m1 = 0xfffe
  060  2118000000000000  ldi pm m2 = 0x0000
  061  211c000000000000  ldi pm m3 = 0x0000
  062  2180000000000004  ldi pm brev = 0x4
  063  204000007f7fffff  ldi x r0 = 0x7f7fffff
  064  2080000040000000  ldi y r0 = 0x40000000
  065  2044000040000000  ldi x r1 = 0x40000000
  066  208400002775c6c9  ldi y r1 = 0x2775c6c9
  067  20480000c08aa379  ldi x r2 = 0xc08aa379
  068  208800004b7fffff  ldi y r2 = 0x4b7fffff
  069  204c000040000000  ldi x r3 = 0x40000000
  06a  208c0000412d4703  ldi y r3 = 0x412d4703
  06b  205000004009364e  ldi x r4 = 0x4009364e
  06c  20900000c2a67168  ldi y r4 = 0xc2a67168
  06d  205400003f800000  ldi x r5 = 0x3f800000
  06e  20940000bf800000  ldi y r5 = 0xbf800000
  06f  20580000c24a41b3  ldi x r6 = 0xc24a41b3
  070  209800007fffffff  ldi y r6 = 0x7fffffff
  071  205c00003f7fffff  ldi x r7 = 0x3f7fffff
  072  209c0000ffc00001  ldi y r7 = 0xffc00001
  073  0000000000000000  nop
  074  0000000000000000  nop
  075  0000024000000000  cmp r0, r0
  076  000002a22e002d00  r1 = xor r1, r7; r6 = pm[i2 += m0]
  077  08000000013a0000  if ge: dm[i1 += m0] = r7
  078  000000288eaf2b60  r4 = fadd r4, r7; r5 = dm[i3 += m2]; r5 = pm[i2 += m3]
  079  00445400000060e0  r1 = fmul r1, r5; modify pm[i1 += m3]
  07a  000003806a9c4b80  r0 = rot r3, r5; r3 = dm[i2 += m0]; pm[i3 += m0] = r5
  07b  0a0000000132a8e0  if le: dm[i1 += m1] = r6; r4 = pm[i1 += m3]
  07c  8000000000000000  nop
  07d  210c0000000003e5  ldi pm i3 = 0x03e5
  07e  20140000007fffff  ldi both r5 = 0x007fffff
  07f  0149800000000000  r2 = mulfr r6, r0
  080  000002a42b038000  r2 = xor r1, r5; dm[i1 += m3] = r0
  081  0045840001822a60  r1 = fmul r6, r1; modify dm[i1 += m0]; r5 = pm[i0 += m3]
  082  6000000000000087  do 0x087 count 0
  083  0c00000000bd0000  if gt: r7 = dm[i2 += m2]
  084  6000000200000086  do 0x086 count 2
  085  0000000000006100  modify pm[i2 += m0]
label2:
  086  019598000185c460  modify dm[i2 += m3]; pm[i0 += m3] = r2
label1:
  087  00000000013d2880  dm[i2 += m2] = r7; r4 = pm[i1 += m0]
  088  0800000001830000  if ge: modify dm[i1 += m2]
  089  0000006e8301c060  fcmp r4, r1; dm[i0 += m3] = r0; pm[i0 += m3] = r0
  08a  20c800000000a92e  ldi dm i2 = 0xa92e
  08b  0a00000000000000  nop
  08c  0049940000000000  r2 = fmul r6, r5
  08d  01140d040c000000  r5 = mulhu r0, r3; r2 = fmin r0, r6
  08e  0114d12ce7850000  r5 = mulhu r3, r4; r6 = fmax r7, r3; modify dm[i2 += m2]
  08f  000000a444beae00  r2 = fneg r2; r7 = dm[i3 += m1]; r7 = pm[i0 += m0]
  090  0000000000002840  r4 = pm[i0 += m2]
  091  000003c8aabda8e0  r4 = fdep r5, r5; r7 = dm[i2 += m3]; r4 = pm[i1 += m3]
  092  4c80000000000148  if gt: call 0x148
  093  10000000000047e0  if vc: pm[i3 += m3] = r3
  094  019853464782a440  r3 = lsh r2, r3; modify dm[i1 += m1]; r2 = pm[i0 += m2]
  095  011458c68c000000  r5 = mulhu r1, r6; r3 = fix r4
  096  0000000000910000  r2 = dm[i0 += m2]
  097  0088180000000000  r2 = mul r0, r6
  098  0000000000002da0  r6 = pm[i3 += m1]
  099  20140000000000e0  ldi both r5 = 0x000000e0
  09a  0000034c8e0029c0  r6 = lsh r4, r7; r4 = pm[i3 += m2]
  09b  000000688f3fc1c0  fcmp r4, r7; dm[i3 += m3] = r7; pm[i3 += m2] = r0
  09c  00000062c781a3a0  fcmp r6, r3; modify dm[i0 += m3]; r1 = pm[i3 += m1]
  09d  0114c40001348000  r5 = mulhu r3, r1; dm[i2 += m1] = r6
  09e  60000003000000a1  do 0x0a1 count 3
  09f  00000082ea000000  r1 = fabs r7
  0a0  01951f64e0006060  r2 = ash r7, r0; modify pm[i0 += m3]
label3:
  0a1  00000026673120c0  r3 = fadd r3, r3; dm[i0 += m2] = r6; r0 = pm[i1 += m2]
  0a2  100000cecab6ade0  if vc: r7 = fix r6; r6 = dm[i3 += m1]; r6 = pm[i3 += m3]
  0a3  21c0000064fe366d  ldi none
  0a4  00ccdac2093eadc0  r3 = mulhs r3, r6; r1 = min r0, r4; dm[i3 += m1] = r7; r6 = pm[i3 += m2]
  0a5  42000000000000a8  if eq: jump 0x0a8
  0a6  009d0602e1162ea0  r7 = mul r4, r1; r1 = add r7, r0; dm[i3 += m0] = r2; r7 = pm[i1 += m1]
  0a7  000000aca8002240  r6 = fneg r5; r1 = pm[i0 += m2]
label4:
  0a8  06d544a4ed37a460  if lt: r5 = mulhs r5, r1; r2 = fneg r7; dm[i3 += m3] = r6; r2 = pm[i0 += m3]
  0a9  0000012e49810000  r7 = fmax r2, r4; modify dm[i0 += m2]
  0aa  004198a446000000  r0 = fmul r6, r6; r2 = fneg r2
  0ab  0000000000b621a0  r6 = dm[i3 += m0]; r0 = pm[i3 += m1]
  0ac  2018000033800000  ldi both r6 = 0x33800000
  0ad  0105580000000000  r1 = mulhu r5, r6
  0ae  209c000040ae3bdc  ldi y r7 = 0x40ae3bdc
  0af  60000000000000b0  do 0x0b0 count 0
label5:
  0b0  0dd9dc8605838000  if gt: r3 = fabs r0; modify dm[i1 += m3]
  0b1  60000005000000b5  do 0x0b5 count 5
  0b2  0251580000006160  if eq: r4 = fmul r5, r6; modify pm[i2 += m3]
  0b3  0400000000000000  nop
  0b4  0e000148c4002b60  if vs: r5 = pm[i2 += m3]
label6:
  0b5  01514c0000002300  r4 = mulfr r5, r3; r1 = pm[i2 += m0]
  0b6  0159400000002f60  r6 = mulfr r5, r0; r7 = pm[i2 += m3]
  0b7  0000000000002e80  r7 = pm[i1 += m0]
  0b8  000002aeae000000  r7 = xor r5, r7
  0b9  201c000041b7e91d  ldi both r7 = 0x41b7e91d
  0ba  00000108ae870000  r4 = fmin r5, r7; r0 = dm[i3 += m2]
  0bb  004c450aeabd0000  r3 = fmul r1, r1; r5 = fmin r7, r5; r7 = dm[i2 += m2]
  0bc  1000000000a00000  if vc: r4 = dm[i0 += m0]
  0bd  60000000000000c1  do 0x0c1 count 0
  0be  0104800000a08000  r1 = mulhu r2, r0; r4 = dm[i0 += m1]
  0bf  04000286e4000000  if ne: r3 = or r7, r2
  0c0  0f551364ed090000  if vs: r5 = mulfr r4, r4; r2 = ash r7, r6; dm[i0 += m2] = r1
label7:
  0c1  208800003f800001  ldi y r2 = 0x3f800001
  0c2  0000000001340000  dm[i2 += m0] = r6
  0c3  12000268ab272820  if never: r4 = and r5, r5; dm[i3 += m2] = r4; r4 = pm[i0 += m1]
  0c4  0691592a6c0020a0  if lt: r4 = mul r5, r6; r5 = fmax r3, r6; r0 = pm[i1 += m1]
  0c5  0000000000002640  r3 = pm[i0 += m2]
  0c6  000002a688000000  r3 = xor r4, r4
  0c7  200c000034000000  ldi both r3 = 0x34000000
  0c8  0000000000002a40  r5 = pm[i0 += m2]
  0c9  0000006e88a54d40  fcmp r4, r4; r4 = dm[i2 += m2]; pm[i2 += m2] = r6
  0ca  04d9102060000000  if ne: r6 = mulhs r4, r4; r0 = fadd r3, r0
  0cb  204c00000034cde8  ldi x r3 = 0x0034cde8
  0cc  0000026c808c8000  r6 = and r4, r0; r1 = dm[i2 += m1]
  0cd  20dc00000000fffd  ldi dm m3 = 0xfffd
  0ce  20880000509fc4c6  ldi y r2 = 0x509fc4c6
  0cf  0090140000000000  r4 = mul r0, r5
  0d0  004c1c2aa8a5c880  r3 = fmul r0, r7; r5 = fadd r5, r4; r4 = dm[i2 += m3]; pm[i1 += m0] = r4
  0d1  0798174464000000  if lt: r2 = lsh r3, r2
  0d2  0000000000a32a20  r4 = dm[i1 += m2]; r5 = pm[i0 += m1]
  0d3  0cd54c0000b541a0  if gt: r5 = mulhs r5, r3; r6 = dm[i2 += m2]; pm[i3 += m1] = r0
  0d4  0000000000ad48c0  r5 = dm[i2 += m2]; pm[i1 += m2] = r4
  0d5  00d9080000a7aec0  r6 = mulhs r4, r2; r4 = dm[i3 += m3]; r7 = pm[i1 += m2]
  0d6  209000009ab58302  ldi y r4 = 0x9ab58302
  0d7  000003ec2184afe0  modify dm[i2 += m1]; r7 = pm[i3 += m3]
  0d8  0000000000000000  nop
  0d9  0448800000000000  if ne: r2 = fmul r2, r0
  0da  0000006ac0004760  fcmp r6, r0; pm[i2 += m3] = r3
  0db  20c0000000000054  ldi dm i0 = 0x0054
  0dc  20000000bec7ab36  ldi both r0 = 0xbec7ab36
  0dd  00000020ec000000  r0 = fadd r7, r6
  0de  011c940000004d40  r7 = mulhu r2, r5; pm[i2 += m2] = r6
  0df  200c0000ffff0000  ldi both r3 = 0xffff0000
  0e0  00000000009d2b40  r3 = dm[i2 += m2]; r5 = pm[i2 += m2]
  0e1  20940000c2d59251  ldi y r5 = 0xc2d59251
  0e2  120000e0cd260000  if never: r0 = float r6; dm[i3 += m0] = r4
  0e3  60000001000000e6  do 0x0e6 count 1
  0e4  0000006aa718af80  fcmp r5, r3; dm[i0 += m1] = r3; r7 = pm[i3 += m0]
  0e5  01c8844c0e0060e0  r6 = fsub r0, r7; modify pm[i1 += m3]
label8:
  0e6  00c4960628002240  r1 = mulhs r2, r5; r3 = add r1, r4; r1 = pm[i0 += m2]
  0e7  0000000000bda340  r7 = dm[i2 += m3]; r1 = pm[i2 += m2]
  0e8  01d8140000002fc0  r7 = pm[i3 += m2]
  0e9  0000000000b3ad80  r6 = dm[i1 += m3]; r6 = pm[i3 += m0]
  0ea  0e410ece0b120000  if vs: r0 = fmul r4, r3; r7 = min r0, r5; dm[i1 += m0] = r2
  0eb  0c451c00009d8000  if gt: r1 = fmul r4, r7; r3 = dm[i2 += m3]
  0ec  0051800000000000  r4 = fmul r6, r0
  0ed  000000282a000000  r4 = fadd r1, r5
  0ee  000003eaacb30000  r6 = dm[i1 += m2]
  0ef  4a000000000000f1  if le: jump 0x0f1
  0f0  08518c0000000000  if ge: r4 = fmul r6, r3
label9:
  0f1  01cc84ac42abaf40  r6 = fneg r2; r5 = dm[i1 += m3]; r7 = pm[i2 += m2]
  0f2  0151c1228a9c8000  r4 = mulfr r7, r0; r1 = fmax r4, r5; r3 = dm[i2 += m1]
  0f3  01c5800000b48000  r6 = dm[i2 += m1]
  0f4  0f84c00000964bc0  if vs: r2 = dm[i3 += m0]; pm[i3 += m2] = r5
  0f5  000002026b84c340  r1 = add r3, r5; modify dm[i2 += m1]; pm[i2 += m2] = r1
  0f6  0000000000000000  nop
  0f7  0044446ceabc0000  r1 = fmul r1, r1; fcmp r7, r5; r7 = dm[i2 += m0]
  0f8  00000340258128c0  r0 = lsh r1, r2; modify dm[i0 += m2]; r4 = pm[i1 += m2]
  0f9  000000aa0c004100  r5 = fneg r0; pm[i2 += m0] = r0
  0fa  000003004786c520  r0 = abs r2; modify dm[i3 += m1]; pm[i2 += m1] = r2
  0fb  00c8140000004060  r2 = mulhs r0, r5; pm[i0 += m3] = r0
  0fc  0000000000002d40  r6 = pm[i2 += m2]
  0fd  000002acc8000000  r6 = xor r6, r4
  0fe  2018000080000001  ldi both r6 = 0x80000001
  0ff  0000000000ac0000  r5 = dm[i2 += m0]
  100  0095cc0000000000  r5 = mul r7, r3
  101  0e000046c8be8000  if vs: r3 = fsub r6, r4; r7 = dm[i3 += m1]
  102  0091966407130000  r4 = mul r6, r5; r2 = and r0, r3; dm[i1 += m2] = r2
  103  000002868ca18000  r3 = or r4, r6; r4 = dm[i0 += m3]
  104  4600000000000106  if lt: jump 0x106
  105  000003e48a000000  nop
label10:
  106  0000000000ba0000  r7 = dm[i1 += m0]
  107  e667924e110dd38c  nop (type 7)
  108  000003c6c28eaf20  r3 = fdep r6, r1; r1 = dm[i3 += m1]; r7 = pm[i2 += m1]
  109  000001024b858000  r1 = fmin r2, r5; modify dm[i2 += m3]
  10a  000003c4af858000  r2 = fdep r5, r7; modify dm[i2 += m3]
  10b  0cdd1228e4006000  if gt: r7 = mulhs r4, r4; r4 = sub r7, r2; modify pm[i0 += m0]
  10c  0000000000002d00  r6 = pm[i2 += m0]
  10d  0050c00000000000  r4 = fmul r3, r0
  10e  21c00000e0971c45  ldi none
  10f  000000646c000000  fcmp r3, r6
  110  0d1d806026000000  if gt: r7 = mulhu r6, r0; fcmp r1, r3
  111  205800003fc00000  ldi x r6 = 0x3fc00000
  112  0000026aaf838000  r5 = and r5, r7; modify dm[i1 += m3]
  113  000000ec62000000  r6 = float r3
  114  0000010848000000  r4 = fmin r2, r4
  115  c528049f4e816cff  nop (type 6)
  116  1000028a6a88ade0  if vc: r5 = or r3, r5; r1 = dm[i0 += m1]; r6 = pm[i3 += m3]
  117  0400000000000000  nop
  118  005418642e000000  r5 = fmul r0, r6; fcmp r1, r7
  119  01518c0000002aa0  r4 = mulfr r6, r3; r5 = pm[i1 += m1]
  11a  0000000000b823c0  r7 = dm[i0 += m0]; r1 = pm[i3 += m2]
  11b  0fc0cc0000000000  nop
  11c  2098000074f7541b  ldi y r6 = 0x74f7541b
  11d  2004000000000020  ldi both r1 = 0x00000020
  11e  118d8d0aa2a2a340  if vc: r5 = fmin r5, r1; r4 = dm[i1 += m1]; r1 = pm[i2 += m2]
  11f  000000cca4000000  r6 = fix r5
  120  0000010eae000000  r7 = fmin r5, r7
  121  0000000000a1af40  r4 = dm[i0 += m3]; r7 = pm[i2 += m2]
  122  0f810c8c21838000  if vs: r6 = fabs r1; modify dm[i1 += m3]
  123  205c00000000ffff  ldi x r7 = 0x0000ffff
  124  04c9d88a870a4180  if ne: r2 = mulhs r7, r6; r5 = fabs r4; dm[i1 += m0] = r1; pm[i3 += m0] = r0
  125  01dc492e43178000  r7 = fmax r2, r1; dm[i3 += m3] = r2
  126  0108d00000002720  r2 = mulhu r3, r4; r3 = pm[i2 += m1]
  127  0000026681058000  r3 = and r4, r0; dm[i2 += m3] = r0
  128  000002a482000000  r2 = xor r4, r1
  129  0199d3cac381e000  r5 = fdep r6, r1; modify dm[i0 += m3]; modify pm[i0 += m0]
  12a  070d190408000000  if lt: r3 = mulhu r4, r6; r2 = fmin r0, r4
  12b  00d98222ee004820  r6 = mulhs r6, r0; r1 = sub r7, r7; pm[i0 += m1] = r4
  12c  0040000000bba020  r0 = fmul r0, r0; r7 = dm[i1 += m3]; r0 = pm[i0 += m1]
  12d  2140000000000000  ldi dm brev = 0x0
  12e  20c0000000000700  ldi dm i0 = 0x0700
  12f  20d0000000000001  ldi dm m0 = 0x0001
  130  20e0000000000000  ldi dm l0 = 0x0000
  131  20f0000000000000  ldi dm b0 = 0x0000
  132  0000000001000000  dm[i0 += m0] = r0
  133  0000000001080000  dm[i0 += m0] = r1
  134  0000000001100000  dm[i0 += m0] = r2
  135  0000000001180000  dm[i0 += m0] = r3
  136  0000000001200000  dm[i0 += m0] = r4
  137  0000000001280000  dm[i0 += m0] = r5
  138  0000000001300000  dm[i0 += m0] = r6
  139  0000000001380000  dm[i0 += m0] = r7
  13a  200c000000000001  ldi both r3 = 0x00000001
  13b  2010000000000002  ldi both r4 = 0x00000002
  13c  0000000000000000  nop
  13d  0114cc0000000000  r5 = mulhu r3, r3
  13e  0294cc0000000000  if eq: r5 = mul r3, r3
  13f  0694d00000000000  if lt: r5 = mul r3, r4
  140  0118cc0000000000  r6 = mulhu r3, r3
  141  0e99100000000000  if vs: r6 = mul r4, r4
  142  0000000000000000  nop
  143  0000000000000000  nop
  144  0000028aac000000  r5 = or r5, r6
  145  0000000000000000  nop
  146  0000000001280000  dm[i0 += m0] = r5
  147  8040000000000000  halt
sub0:
  148  024c800000006040  if eq: r3 = fmul r2, r0; modify pm[i0 += m2]
  149  060003a0e784af20  if lt: r0 = fext r7, r3; modify dm[i2 += m1]; r7 = pm[i2 += m1]
  14a  1088102e6916a5c0  if vc: r2 = mul r0, r4; r7 = fadd r3, r4; dm[i3 += m1] = r2; r2 = pm[i3 += m2]
  14b  0a0000628eb7a1e0  if le: fcmp r4, r7; r6 = dm[i3 += m3]; r0 = pm[i3 += m3]
  14c  408000000000014f  call 0x14f
  14d  060000886b378000  if lt: r4 = fabs r3; dm[i3 += m3] = r6
  14e  4100000000000000  return
sub1:
  14f  00558c0000a00000  r5 = fmul r6, r3; r4 = dm[i0 += m0]
  150  004d9640ac000000  r3 = fmul r6, r5; cmp r5, r6
  151  12000220e8000000  if never: r0 = sub r7, r4
  152  0a91c84468004ba0  if le: r4 = mul r7, r2; r2 = fsub r3, r4; pm[i3 += m1] = r5
  153  4100000000000000  return
  300  4f00000040000001  data
  301  20000000c25ea823  data
  302  800000013f800000  data
  303  9363c4b83c4c5ba6  data
  304  00001f0301000001  data
  305  3ea8dc133f800002  data
  306  3380000000000001  data
  307  3380000180000000  data
  308  b380000000001f03  data
  309  02c1cedb3f85a4f1  data
  30a  7f80000020000000  data
  30b  0de7a4aaec00ef31  data
  30c  f942ef0800800001  data
  30d  3f7fffff00000021  data
  30e  555555554180fe26  data
  30f  0000000000000805  data
  310  424c386243212f7e  data
  311  3f800001000000df  data
  312  8000000155555555  data
  313  94051ce940f263a5  data
  314  4b7fffff33800000  data
  315  4b7fffff80000000  data
  316  cf000000c3619cf0  data
  317  0000001f55555555  data
  318  00000001c3028986  data
  319  34000000c20dc318  data
  31a  4b800000bf800000  data
  31b  ffffffff000000df  data
  31c  b38000003da028c5  data
  31d  3400000080800000  data
  31e  cf0000003d2e42a8  data
  31f  41e27dc83f800000  data
  320  01000001ff800000  data
  321  f893b960bf800000  data
  322  000000807f7fffff  data
  323  800000010000ffff  data
  324  bda72b4174a3d783  data
  325  3f7ffffe3f7fffff  data
  326  b3800000bed26198  data
  327  68efa95cffffffff  data
  328  3f8000004b7fffff  data
  329  7f8000013f9a0223  data
  32a  0000ffff3f7fffff  data
  32b  55555555000000df  data
  32c  c2ab01e300000001  data
  32d  34000000be2be5e2  data
  32e  49999a7d4b7ffffe  data
  32f  3380000140ae6cc1  data
  330  7f8000007f800001  data
  331  000000e04b7fffff  data
  332  3ffffffe7f800000  data
  333  34000000aaaaaaaa  data
  334  c5b90160b3800000  data
  335  8e12718a3c23c1c7  data
  336  80000001ffc00001  data
  337  bf80000033800000  data
  338  000000e000000020  data
  339  4f00000033800000  data
  33a  3380000000000001  data
  33b  3fe7c93ebde50f93  data
  33c  bf94aa45c2c6c37e  data
  33d  40ebd59700000001  data
  33e  c12e4a844b7fffff  data
  33f  4089aa783f800001  data
  340  000000dfc2a07480  data
  341  7f80000180000001  data
  342  40000000c1276802  data
  343  3cc4c5ae00000020  data
  344  3380000134000000  data
  345  3e5ac4fa3f800001  data
  346  3f8000001ac4b70f  data
  347  00000000000000e0  data
  348  00800000ff800000  data
  349  bdc2f9d815a9145f  data
  34a  7f7fffff80000000  data
  34b  34000000000000e0  data
  34c  3d0b2cdbaaaaaaaa  data
  34d  7f7fffffff7fffff  data
  34e  1f8000007f7fffff  data
  34f  000000e04223b4a9  data
  350  407f459b1f800000  data
  351  00000080b3800000  data
  352  b3800000b3800000  data
  353  1f800000ffc00001  data
  354  0000007f33800001  data
  355  45adc12442d3d1b3  data
  356  0000000041c7f7b2  data
  357  34000000ffc00001  data
  358  00800001431b3b26  data
  359  b3800000d9a56e74  data
  35a  4b800001c046feda  data
  35b  d81524ca0000007f  data
  35c  3ee01788bd1722e5  data
  35d  000000e033800001  data
  35e  4091edac7f800000  data
  35f  000000df3f800001  data
  360  aaaaaaaabd33898c  data
  361  bd8655b720000000  data
  362  00800000007fffff  data
  363  bf308291ffff0000  data
  364  ff800000bd48a65b  data
  365  4113b58a7f800001  data
  366  000000df0000001f  data
  367  3f8000007f800000  data
  368  aaaaaaaa3f7fffff  data
  369  807fffff00000805  data
  36a  3400000033800000  data
  36b  0000007f33800000  data
  36c  3fc000003f800001  data
  36d  007fffff80800000  data
  36e  0000000133800000  data
  36f  9215ef21bf642b34  data
  370  73000000000000df  data
  371  33800000c27daeb3  data
  372  b3800000bf340b94  data
  373  00800000bd91546a  data
  374  730984be33800001  data
  375  b856740300000000  data
  376  0000002100000020  data
  377  0000000089c653b4  data
  378  dcec4ad343612fc4  data
  379  0000ffffb3800000  data
  37a  000000210000ffff  data
  37b  3f8000004b7fffff  data
  37c  340000000ce90ebc  data
  37d  00800001cb4163d6  data
  37e  bef664b27371e203  data
  37f  00001f033f7fffff  data
  380  3f8000014b7c2ecd  data
  381  c0afe7dfee686905  data
  382  436f87543f7ffffe  data
  383  f4c649be00800000  data
  384  3f7ffffeb3800000  data
  385  3f80000100000080  data
  386  00001f0300001f03  data
  387  7f7fffff807fffff  data
  388  808000003f800001  data
  389  4f00000034000000  data
  38a  e41acf6000000805  data
  38b  3400000043180abf  data
  38c  1f80000001000001  data
  38d  b38000001fa9df0e  data
  38e  3fc0000000000021  data
  38f  33800000e7b11010  data
  390  b38000003f800001  data
  391  000008051f800000  data
  392  000000800000001f  data
  393  3f47d1910000001f  data
  394  3b79f2028baba0c2  data
  395  bc329cdf34000000  data
  396  0c240acabcc7946f  data
  397  400000003fc00000  data
  398  1f800000c1751c56  data
  399  000000003f800000  data
  39a  4246f58b425df6f5  data
  39b  326d5b72cf000000  data
  39c  0080000080000000  data
  39d  0080000140000000  data
  39e  20000000bf800000  data
  39f  3fffffff3f7fffff  data
  3a0  4b800001ffffffff  data
  3a1  bc06856a9be1b892  data
  3a2  338000003f7fffff  data
  3a3  00001f031f800000  data
  3a4  ffc00001ffff0000  data
  3a5  00000020bc9bc412  data
  3a6  7f8000003fc00000  data
  3a7  3f8000003f7fffff  data
  3a8  409351d4527ad8d2  data
  3a9  3f800001ff800000  data
  3aa  432063b980000000  data
  3ab  c0925f4558388d77  data
  3ac  0000ffff00000805  data
  3ad  33800001cf000000  data
  3ae  ad9c8545ff7fffff  data
  3af  0000ffff80000001  data
  3b0  b38000004b800000  data
  3b1  7f80000100000001  data
  3b2  ffff00007f800001  data
  3b3  4076c0044b7fffff  data
  3b4  3ca1ec89a59ea2ed  data
  3b5  8000000040aa23b3  data
  3b6  3f7fffffc0553735  data
  3b7  00000000807fffff  data
  3b8  41e32cac00800001  data
  3b9  4f0000004b7fffff  data
  3ba  41b6a03d4b800001  data
  3bb  c0a61384be27b83d  data
  3bc  0000ffff3f800001  data
  3bd  390d8966ffff0000  data
  3be  3f80000112106dfa  data
  3bf  bf59e17f9e834c32  data
  3c0  3eaa9ee000000805  data
  3c1  3f7fffff80000000  data
  3c2  ff80000001000001  data
  3c3  4214b6fb7f800000  data
  3c4  3fc6c890c2cc453e  data
  3c5  3380000020000000  data
  3c6  807fffff0000ffff  data
  3c7  1ff4632fff800000  data
  3c8  0000001fbd459a8d  data
  3c9  4b800000000000df  data
  3ca  555555550000ffff  data
  3cb  1f800000000000e0  data
  3cc  3400000040000000  data
  3cd  00001f03402d60c1  data
  3ce  00000000ffc00001  data
  3cf  0bf999ea4b800000  data
  3d0  c2cef04b000000df  data
  3d1  3f8000024b800001  data
  3d2  42f3dfe9c0ce3767  data
  3d3  3f7fffff3f800001  data
  3d4  cf0000007fc00000  data
  3d5  7f7fffff4b800000  data
  3d6  bf080c2a3e42cfea  data
  3d7  f642c145bf75182d  data
  3d8  00000000b1f97a8b  data
  3d9  3dadf183ac4abaef  data
  3da  3f800001a8e90955  data
  3db  0080000134000000  data
  3dc  4f00000040000001  data
  3dd  7f80000012a7c191  data
  3de  000000209d73e482  data
  3df  3f8000014125745e  data
  3e0  00001f036f0d16dd  data
  3e1  b380000000000000  data
  3e2  c2a0afe774a2042d  data
  3e3  bff300d73f800001  data
  3e4  b7cb180749fccf7b  data
  3e5  cf00000000000080  data
  3e6  4041e500b3800000  data
  3e7  00001f0300800000  data
  3e8  0000001f00000000  data
  3e9  200000003f800000  data
  3ea  00000001b3800000  data
  3eb  3d5bd886bf800000  data
  3ec  4b7ffffd7fc00000  data
  3ed  3d8b1d763d45c93b  data
  3ee  c313753733800001  data
  3ef  b3800000c02bf556  data
  3f0  a3c7e36bb3484d0d  data
  3f1  3380000134000000  data
  3f2  8f01491d3f7fffff  data
  3f3  3fb9ce6e9ad6c7b0  data
  3f4  b492e06080000001  data
  3f5  ff7fffffc06696b7  data
  3f6  3f7fffff6ebd56a2  data
  3f7  4b80000000000000  data
  3f8  7fffffffff7fffff  data
  3f9  0080000080800000  data
  3fa  4079d47affffffff  data
  3fb  007fffffcf000000  data
  3fc  b380000080800000  data
  3fd  7fc00000cf000000  data
  3fe  3e346fa234000000  data
  3ff  3fc00000000000e0  data
