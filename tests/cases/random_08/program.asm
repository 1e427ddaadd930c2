// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c000000000005b  ldi dm i0 = 0x005b
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c4000000000082  ldi dm i1 = 0x0082
  045  20e4000000000012  ldi dm l1 = 0x0012
  046  20f4000000000080  ldi dm b1 = 0x0080
  047  20c800000000600c  ldi dm i2 = 0x600c
  048  20e8000000000020  ldi dm l2 = 0x0020
  049  20f80000000000c0  ldi dm b2 = 0x00c0
  04a  20cc0000000000ed  ldi dm i3 = 0x00ed
  04b  20ec000000000000  ldi dm l3 = 0x0000
  04c  20fc000000000000  ldi dm b3 = 0x0000
  04d  20d0000000000000  ldi dm m0 = 0x0000
  04e  20d400000000ffff  ldi dm m1 = 0xffff
  04f  20d8000000000003  ldi dm m2 = 0x0003
  050  20dc00000000fffe  ldi dm m3 = 0xfffe
  051  2140000000000004  ldi dm brev = 0x4
  052  2100000000000352  ldi pm i0 = 0x0352
  053  2120000000000000  ldi pm l0 = 0x0000
  054  2130000000000000  ldi pm b0 = 0x0000
  055  2104000000000386  ldi pm i1 = 0x0386
  056  212400000000000a  ldi pm l1 = 0x000a
  057  2134000000000380  ldi pm b1 = 0x0380
  058  210800000000ffd2  ldi pm i2 = 0xffd2
  059  2128000000000008  ldi pm l2 = 0x0008
  05a  21380000000003c0  ldi pm b2 = 0x03c0
  05b  210c0000000003e0  ldi pm i3 = 0x03e0
  05c  212c000000000000  ldi pm l3 = 0x0000
  05d  213c000000000000  ldi pm b3 = 0x0000
  05e  2110000000000003  ldi pm m0 = 0x0003
  05f  2114000000000003  ldi pm m1 = 0x0003
  060  211800000000ffff  ldi pm m2 = 0xffff
  061  211c000000000001  ldi pm m3 = 0x0001
  062  2180000000000004  ldi pm brev = 0x4
  063  204000003f7fffff  ldi x r0 = 0x3f7fffff
  064  2080000041b4d400  ldi y r0 = 0x41b4d400
  065  20440000b3800000  ldi x r1 = 0xb3800000
  066  208400003cc19f21  ldi y r1 = 0x3cc19f21
  067  204800004b800000  ldi x r2 = 0x4b800000
  068  208800003fbd67a7  ldi y r2 = 0x3fbd67a7
  069  204c0000807fffff  ldi x r3 = 0x807fffff
  06a  208c000000000080  ldi y r3 = 0x00000080
  06b  205000003d9d51b9  ldi x r4 = 0x3d9d51b9
  06c  209000008cd86f6a  ldi y r4 = 0x8cd86f6a
  06d  205400003eae0354  ldi x r5 = 0x3eae0354
  06e  20940000c09235be  ldi y r5 = 0xc09235be
  06f  20580000bd7bb5fe  ldi x r6 = 0xbd7bb5fe
  070  2098000033800000  ldi y r6 = 0x33800000
  071  205c00004f000000  ldi x r7 = 0x4f000000
  072  209c0000527d6df9  ldi y r7 = 0x527d6df9
  073  0000000000000000  nop
  074  0000000000000000  nop
  075  0000024000000000  cmp r0, r0
  076  01c51c0000002460  r2 = pm[i0 += m3]
  077  109444000085c4a0  if vc: r5 = mul r1, r1; r0 = dm[i2 += m3]; pm[i1 += m1] = r2
  078  000000408ebfe080  r0 = fsub r4, r7; r7 = dm[i3 += m3]; modify pm[i1 += m0]
  079  600000040000007e  do 0x07e count 4
  07a  00000306c1822a80  r3 = abs r6; modify dm[i1 += m0]; r5 = pm[i1 += m0]
  07b  20880000807fffff  ldi y r2 = 0x807fffff
  07c  000000c2a981a080  r1 = fix r5; modify dm[i0 += m3]; r0 = pm[i1 += m0]
  07d  0191524ecd05e180  cmp r6, r6; dm[i2 += m3] = r0; modify pm[i3 += m0]
label1:
  07e  01844c000112a2c0  dm[i1 += m1] = r2; r1 = pm[i1 += m2]
  07f  0c59966ec0002620  if gt: r6 = fmul r6, r5; r7 = and r6, r0; r3 = pm[i0 += m1]
  080  00451388213b0000  r1 = fmul r4, r4; r4 = rot r1, r0; dm[i1 += m2] = r7
  081  1189d822c8000000  if vc: r1 = fadd r6, r4
  082  0000000000888000  r1 = dm[i0 += m1]
  083  6000000400000085  do 0x085 count 4
  084  204c00007fc00000  ldi x r3 = 0x7fc00000
label2:
  085  0091c8ecca000000  r4 = mul r7, r2; r6 = float r6
  086  0190044aad848000  r5 = fsub r5, r6; modify dm[i2 += m1]
  087  120002800314c6a0  if never: r0 = or r0, r1; dm[i2 += m1] = r2; pm[i1 += m1] = r3
  088  0d55800000b3ade0  if gt: r5 = mulfr r6, r0; r6 = dm[i1 += m3]; r6 = pm[i3 += m3]
  089  21c00000ab27f3d3  ldi none
  08a  0000000000000000  nop
  08b  500000000000008f  if vc: jump 0x08f
  08c  040000000105a540  if ne: dm[i2 += m3] = r0; r2 = pm[i2 += m2]
  08d  00584c0000000000  r6 = fmul r1, r3
  08e  0050d00001008000  r4 = fmul r3, r4; dm[i0 += m1] = r0
label3:
  08f  20100000ffc00001  ldi both r4 = 0xffc00001
  090  0044980000b20000  r1 = fmul r2, r6; r6 = dm[i1 += m0]
  091  6000000200000094  do 0x094 count 2
  092  0114c08c47868000  r5 = mulhu r3, r0; r6 = fabs r2; modify dm[i3 += m1]
  093  120002228382a200  if never: r1 = sub r4, r1; modify dm[i1 += m1]; r1 = pm[i0 += m0]
label4:
  094  205800003f800001  ldi x r6 = 0x3f800001
  095  0000000000004f60  pm[i2 += m3] = r7
  096  0200000000000000  nop
  097  02d14cc00e0049c0  if eq: r4 = mulhs r5, r3; r0 = fix r0; pm[i3 += m2] = r4
  098  000002a04ea8aa80  r0 = xor r2, r7; r5 = dm[i0 += m1]; r5 = pm[i1 += m0]
  099  07850c48c51d0000  if lt: r4 = fsub r6, r2; dm[i2 += m2] = r3
  09a  0c5c06c284002e40  if gt: r7 = fmul r0, r1; r1 = min r4, r2; r7 = pm[i0 += m2]
  09b  0000000000b1e1a0  r6 = dm[i0 += m3]; modify pm[i3 += m1]
  09c  600000020000009f  do 0x09f count 2
  09d  0000004aea000000  r5 = fsub r7, r5
  09e  2040000040000000  ldi x r0 = 0x40000000
label5:
  09f  0185cc6aa8002d80  fcmp r5, r4; r6 = pm[i3 += m0]
  0a0  0111840000006100  r4 = mulhu r6, r1; modify pm[i2 += m0]
  0a1  0000000001848000  modify dm[i2 += m1]
  0a2  4a000000000000a6  if le: jump 0x0a6
  0a3  00000062a8000000  fcmp r5, r4
  0a4  009c5cacc2000000  r7 = mul r1, r7; r6 = fneg r6
  0a5  040003a862b54ec0  if ne: r4 = fext r3, r1; r6 = dm[i2 += m2]; pm[i1 += m2] = r7
label6:
  0a6  000003ee02a54380  r4 = dm[i2 += m2]; pm[i3 += m0] = r1
  0a7  201800006780e7cb  ldi both r6 = 0x6780e7cb
  0a8  20d8000000000002  ldi dm m2 = 0x0002
  0a9  1200000000000000  nop
  0aa  0000000001810000  modify dm[i0 += m2]
  0ab  005948e408882b20  r6 = fmul r5, r2; r2 = float r0; r1 = dm[i0 += m0]; r5 = pm[i2 += m1]
  0ac  200c00003f800000  ldi both r3 = 0x3f800000
  0ad  000002aa25020000  r5 = xor r1, r2; dm[i1 += m0] = r0
  0ae  0bcd550e66002700  if le: r7 = fmin r3, r3; r3 = pm[i2 += m0]
  0af  12000084e6aea0e0  if never: r2 = fabs r7; r5 = dm[i3 += m1]; r0 = pm[i1 += m3]
  0b0  0191580000004b20  pm[i2 += m1] = r5
  0b1  00000368a30e0000  r4 = ash r5, r1; dm[i3 += m0] = r1
  0b2  1200038cc69e8000  if never: r6 = rot r6, r3; r3 = dm[i3 += m1]
  0b3  01c8d000000029a0  r4 = pm[i3 += m1]
  0b4  208800003f800002  ldi y r2 = 0x3f800002
  0b5  040003a0000027e0  if ne: r0 = fext r0, r0; r3 = pm[i3 += m3]
  0b6  60000001000000b8  do 0x0b8 count 1
  0b7  0000000001338000  dm[i1 += m3] = r6
label7:
  0b8  018dd8eec40061e0  r7 = float r6; modify pm[i3 += m3]
  0b9  210c0000000003e1  ldi pm i3 = 0x03e1
  0ba  20c8000000000d6f  ldi dm i2 = 0x0d6f
  0bb  000000680a950000  fcmp r0, r5; r2 = dm[i2 += m2]
  0bc  105cd82004000000  if vc: r7 = fmul r3, r6; r0 = fadd r0, r2
  0bd  11801c0000a14380  if vc: r4 = dm[i0 += m2]; pm[i3 += m0] = r1
  0be  008d078aa0b28000  r3 = mul r4, r1; r5 = rot r5, r0; r6 = dm[i1 += m1]
  0bf  015d5400010b8000  r7 = mulfr r5, r5; dm[i1 += m3] = r1
  0c0  60000004000000c3  do 0x0c3 count 4
  0c1  0000000000000000  nop
  0c2  00000248449322a0  cmp r2, r2; r2 = dm[i1 += m2]; r1 = pm[i1 += m1]
label8:
  0c3  0048480000000000  r2 = fmul r1, r2
  0c4  60000002000000c9  do 0x0c9 count 2
  0c5  00d19b40e28caac0  r4 = mulhs r6, r6; r0 = lsh r7, r1; r1 = dm[i2 += m1]; r5 = pm[i1 += m2]
  0c6  60000003000000c8  do 0x0c8 count 3
  0c7  0000012a2a000000  r5 = fmax r1, r5
label10:
  0c8  0000008a8b22a4a0  r5 = fabs r4; dm[i1 += m1] = r4; r2 = pm[i1 += m1]
label9:
  0c9  204000003eccf106  ldi x r0 = 0x3eccf106
  0ca  0c00008ec2000000  if gt: r7 = fabs r6
  0cb  52000000000000ce  if never: jump 0x0ce
  0cc  039d9c0000000000  nop
  0cd  0a4d5caaee002a80  if le: r3 = fmul r5, r7; r5 = fneg r7; r5 = pm[i1 += m0]
label11:
  0ce  005c80c0c6000000  r7 = fmul r2, r0; r0 = fix r6
  0cf  20dc000000000000  ldi dm m3 = 0x0000
  0d0  ab3eb599a64bd950  nop (type 5)
  0d1  0195034888a28000  r4 = lsh r4, r4; r4 = dm[i1 += m1]
  0d2  000002aa820046a0  r5 = xor r4, r1; pm[i1 += m1] = r3
  0d3  00501c0000000000  r4 = fmul r0, r7
  0d4  210800000000337b  ldi pm i2 = 0x337b
  0d5  60000001000000da  do 0x0da count 1
  0d6  01d84a8cea000000  r6 = or r7, r5
  0d7  60000002000000d9  do 0x0d9 count 2
  0d8  0800000000004f40  if ge: pm[i2 += m2] = r7
label13:
  0d9  110193a46d170000  if vc: r0 = mulhu r6, r4; r2 = fext r3, r6; dm[i3 += m2] = r2
label12:
  0da  0000034ac3800000  r5 = lsh r6, r1; modify dm[i0 += m0]
  0db  50000000000000df  if vc: jump 0x0df
  0dc  0e0002c2090c4e20  if vs: r1 = min r0, r4; dm[i2 += m0] = r1; pm[i0 += m1] = r7
  0dd  0000030ee0a30000  r7 = abs r7; r4 = dm[i1 += m2]
  0de  00515c6808000000  r4 = fmul r5, r7; fcmp r0, r4
label14:
  0df  120000a6cc002820  if never: r3 = fneg r6; r4 = pm[i0 += m1]
  0e0  0195d124609a2b20  r2 = fmax r3, r0; r3 = dm[i1 += m0]; r5 = pm[i2 += m1]
  0e1  0445cee4e6a48000  if ne: r1 = fmul r7, r3; r2 = max r7, r3; r4 = dm[i2 += m1]
  0e2  0000000000000000  nop
  0e3  0114412ca0000000  r5 = mulhu r1, r0; r6 = fmax r5, r0
  0e4  0000012826000000  r4 = fmax r1, r3
  0e5  201c0000053e6135  ldi both r7 = 0x053e6135
  0e6  01444924031240a0  r1 = mulfr r1, r2; r2 = fmax r0, r1; dm[i1 += m0] = r2; pm[i1 += m1] = r0
  0e7  00c1100000000000  r0 = mulhs r4, r4
  0e8  0c00020c6a000000  if gt: r6 = add r3, r5
  0e9  0048c22424004060  r2 = fmul r3, r0; r2 = sub r1, r2; pm[i0 += m3] = r0
  0ea  44800000000001c0  if ne: call 0x1c0
  0eb  8120000000000000  nop
  0ec  00cc90000101a740  r3 = mulhs r2, r4; dm[i0 += m3] = r0; r3 = pm[i2 += m2]
  0ed  01c09844a0000000  r2 = fsub r5, r0
  0ee  4e000000000000f1  if vs: jump 0x0f1
  0ef  0ad08a22e8000000  if le: r4 = mulhs r2, r2; r1 = sub r7, r4
  0f0  00515e2ea50a8000  r4 = fmul r5, r7; r7 = sub r5, r2; dm[i1 += m1] = r1
label15:
  0f1  8000000000000000  nop
  0f2  0311dc0000928000  if eq: r4 = mulhu r7, r7; r2 = dm[i1 += m1]
  0f3  211400000000ffff  ldi pm m1 = 0xffff
  0f4  4e000000000000f8  if vs: jump 0x0f8
  0f5  004c980000bf0000  r3 = fmul r2, r6; r7 = dm[i3 += m2]
  0f6  000002822291ac20  r1 = or r1, r1; r2 = dm[i0 += m3]; r6 = pm[i0 += m1]
  0f7  08000308ca0029c0  if ge: r4 = abs r6; r4 = pm[i3 += m2]
label16:
  0f8  125cdae606000000  if never: r7 = fmul r3, r6; r3 = max r0, r3
  0f9  4a000000000000fb  if le: jump 0x0fb
  0fa  00000000008225e0  r0 = dm[i1 += m0]; r2 = pm[i3 += m3]
label17:
  0fb  12510c0001868000  if never: r4 = fmul r4, r3; modify dm[i3 += m1]
  0fc  01495742e337cf60  r2 = mulfr r5, r5; r1 = lsh r7, r1; dm[i3 += m3] = r6; pm[i2 += m3] = r7
  0fd  2014000033800000  ldi both r5 = 0x33800000
  0fe  00c5cc0000002600  r1 = mulhs r7, r3; r3 = pm[i0 += m0]
  0ff  4200000000000103  if eq: jump 0x103
  100  0000024e84004720  cmp r4, r2; pm[i2 += m1] = r3
  101  01cc152a2cb5c520  r5 = fmax r1, r6; r6 = dm[i2 += m3]; pm[i2 += m1] = r2
  102  0000012406004560  r2 = fmax r0, r3; pm[i2 += m3] = r2
label18:
  103  000000000099a640  r3 = dm[i0 += m3]; r3 = pm[i0 += m2]
  104  0a0003e2cab08000  if le: r6 = dm[i0 += m1]
  105  0118dc600184a020  r6 = mulhu r3, r7; fcmp r0, r0; modify dm[i2 += m1]; r0 = pm[i0 += m1]
  106  0000000000b7adc0  r6 = dm[i3 += m3]; r6 = pm[i3 += m2]
  107  200c000000000020  ldi both r3 = 0x00000020
  108  40800000000001b9  call 0x1b9
  109  0000000001322780  dm[i1 += m0] = r6; r3 = pm[i3 += m0]
  10a  000000a6cc000000  r3 = fneg r6
  10b  0e44ca2a69024300  if vs: r1 = fmul r3, r2; r5 = sub r3, r4; dm[i1 += m0] = r0; pm[i2 += m0] = r1
  10c  81c0000000000000  nop
  10d  00000000000060a0  modify pm[i1 += m1]
  10e  6000000000000111  do 0x111 count 0
  10f  0649db2204002a20  if lt: r2 = fmul r7, r6; r1 = pass r0; r5 = pm[i0 += m1]
  110  20440000807fffff  ldi x r1 = 0x807fffff
label19:
  111  200000003f7fffff  ldi both r0 = 0x3f7fffff
  112  004c5ea6ac0024c0  r3 = fmul r1, r7; r3 = xor r5, r6; r2 = pm[i1 += m2]
  113  20c4000000000087  ldi dm i1 = 0x0087
  114  0800000001246140  if ge: dm[i2 += m0] = r4; modify pm[i2 += m2]
  115  09095c0001270000  if ge: r2 = mulhu r5, r7; dm[i3 += m2] = r4
  116  8000000000000000  nop
  117  40800000000001c0  call 0x1c0
  118  204000004f000000  ldi x r0 = 0x4f000000
  119  204800000000001f  ldi x r2 = 0x0000001f
  11a  20cc0000000000e5  ldi dm i3 = 0x00e5
  11b  600000050000011c  do 0x11c count 5
label20:
  11c  10000000011f0000  if vc: dm[i3 += m2] = r3
  11d  211000000000fffe  ldi pm m0 = 0xfffe
  11e  0000008aa8006080  r5 = fabs r5; modify pm[i1 += m0]
  11f  005dc40001858000  r7 = fmul r7, r1; modify dm[i2 += m3]
  120  0800000000a50000  if ge: r4 = dm[i2 += m2]
  121  4000000000000126  jump 0x126
  122  0000006a48002760  fcmp r2, r4; r3 = pm[i2 += m3]
  123  01c1576e4a002bc0  r7 = ash r2, r5; r5 = pm[i3 += m2]
  124  0f191e8ca3340000  if vs: r6 = mulhu r4, r7; r6 = or r5, r1; dm[i2 += m0] = r6
  125  040000626b32aec0  if ne: fcmp r3, r5; dm[i1 += m1] = r6; r7 = pm[i1 += m2]
label21:
  126  600000040000012a  do 0x12a count 4
  127  03919fe880002500  if eq: r2 = pm[i2 += m0]
  128  00000000012a60e0  dm[i1 += m0] = r5; modify pm[i1 += m3]
  129  0800006a2ab647e0  if ge: fcmp r1, r5; r6 = dm[i3 += m0]; pm[i3 += m3] = r3
label22:
  12a  01c00c000186aa20  modify dm[i3 += m1]; r5 = pm[i0 += m1]
  12b  00dd400000002fe0  r7 = mulhs r5, r0; r7 = pm[i3 += m3]
  12c  00c9970e02000000  r2 = mulhs r6, r5; r7 = abs r0
  12d  0200000000000000  nop
  12e  6000000200000133  do 0x133 count 2
  12f  060002c0c0006120  if lt: r0 = min r6, r0; modify pm[i2 += m1]
  130  6000000100000132  do 0x132 count 1
  131  20580000007fffff  ldi x r6 = 0x007fffff
label24:
  132  0000000000002340  r1 = pm[i2 += m2]
label23:
  133  0000000000828000  r0 = dm[i1 += m1]
  134  10c8180000a08000  if vc: r2 = mulhs r0, r6; r4 = dm[i0 += m1]
  135  00855c0000888000  r1 = mul r5, r7; r1 = dm[i0 += m1]
  136  0519dae4ed2e8000  if ne: r6 = mulhu r7, r6; r2 = max r7, r6; dm[i3 += m1] = r5
  137  00000082ed298000  r1 = fabs r7; dm[i0 += m3] = r5
  138  004d940000000000  r3 = fmul r6, r5
  139  000000266a000000  r3 = fadd r3, r5
  13a  20040000ff800000  ldi both r1 = 0xff800000
  13b  00000000010d8000  dm[i2 += m3] = r1
  13c  01dc1d02273d0000  r1 = fmin r1, r3; dm[i2 += m2] = r7
  13d  00000000000020c0  r0 = pm[i1 += m2]
  13e  000002a0e0000000  r0 = xor r7, r0
  13f  200000003f800001  ldi both r0 = 0x3f800001
  140  0044180000002fa0  r1 = fmul r0, r6; r7 = pm[i3 += m1]
  141  1200000001818000  if never: modify dm[i0 += m3]
  142  4c800000000001b9  if gt: call 0x1b9
  143  0000008e4d2161e0  r7 = fabs r2; dm[i0 += m2] = r4; modify pm[i3 += m3]
  144  0b95dc0000b62800  if le: r6 = dm[i3 += m0]; r4 = pm[i0 += m0]
  145  0490dbe4669261e0  if ne: r4 = mul r3, r6; r2 = dm[i1 += m0]; modify pm[i3 += m3]
  146  031857e286000000  if eq: r6 = mulhu r1, r5
  147  6000000200000149  do 0x149 count 2
  148  200c000000000000  ldi both r3 = 0x00000000
label25:
  149  0000014cc29cad00  r3 = dm[i2 += m1]; r6 = pm[i2 += m0]
  14a  210000000000034e  ldi pm i0 = 0x034e
  14b  0241c0200e000000  if eq: r0 = fmul r7, r0; r0 = fadd r0, r7
  14c  005ccacee0000000  r7 = fmul r3, r2; r7 = min r7, r0
  14d  01915ba400002360  r2 = fext r0, r0; r1 = pm[i2 += m3]
  14e  00000144e4004760  pm[i2 += m3] = r3
  14f  0045ccc44926ae60  r1 = fmul r7, r3; r2 = fix r2; dm[i3 += m1] = r4; r7 = pm[i0 += m3]
  150  01049d226a0060a0  r1 = mulhu r2, r7; r1 = fmax r3, r5; modify pm[i1 += m1]
  151  01105800000060c0  r4 = mulhu r1, r6; modify pm[i1 += m2]
  152  4e00000000000154  if vs: jump 0x154
  153  0e00000000000000  nop
label26:
  154  00000000000024e0  r2 = pm[i1 += m3]
  155  000002ec8a99e0a0  r6 = max r4, r5; r3 = dm[i0 += m3]; modify pm[i1 += m1]
  156  0040d72c02954080  r0 = fmul r3, r5; r6 = pass r0; r2 = dm[i2 += m2]; pm[i1 += m0] = r0
  157  0050caa8aaa7aea0  r4 = fmul r3, r2; r4 = xor r5, r5; r4 = dm[i3 += m3]; r7 = pm[i1 += m1]
  158  10410ca4cc872d80  if vc: r0 = fmul r4, r3; r2 = fneg r6; r0 = dm[i3 += m2]; r6 = pm[i3 += m0]
  159  01c81c0000000000  nop
  15a  09c01ac601208000  if ge: r3 = min r0, r0; dm[i0 += m1] = r4
  15b  000000000121c920  dm[i0 += m3] = r4; pm[i2 += m1] = r4
  15c  600000020000015f  do 0x15f count 2
  15d  01510ba067110000  r4 = mulfr r4, r2; r0 = fext r3, r3; dm[i0 += m2] = r2
  15e  000003c46abe6160  r2 = fdep r3, r5; r7 = dm[i3 += m0]; modify pm[i2 += m3]
label27:
  15f  00810c40e51d8000  r0 = mul r4, r3; r0 = fsub r7, r2; dm[i2 += m3] = r3
  160  125950c0a4824c20  if never: r6 = fmul r5, r4; r0 = fix r5; r0 = dm[i1 += m0]; pm[i0 += m1] = r6
  161  20c4000000000083  ldi dm i1 = 0x0083
  162  0000004a413f8000  r5 = fsub r2, r0; dm[i3 += m3] = r7
  163  6000000400000164  do 0x164 count 4
label28:
  164  000000ee42000000  r7 = float r2
  165  4a0000000000016a  if le: jump 0x16a
  166  0ac8cc00009f8000  if le: r2 = mulhs r3, r3; r3 = dm[i3 += m3]
  167  09055c00011ba180  if ge: r1 = mulhu r5, r7; dm[i1 += m3] = r3; r0 = pm[i3 += m0]
  168  059c08e88a006020  if ne: r4 = float r4; modify pm[i0 += m1]
  169  00d4c6a04c006120  r5 = mulhs r3, r1; r0 = xor r2, r6; modify pm[i2 += m1]
label29:
  16a  204800003c5e91e4  ldi x r2 = 0x3c5e91e4
  16b  40800000000001c0  call 0x1c0
  16c  0000012088000000  r0 = fmax r4, r4
  16d  060002c4a71e2c40  if lt: r2 = min r5, r3; dm[i3 += m0] = r3; r6 = pm[i0 += m2]
  16e  8140000000000000  nop
  16f  00000128ae006100  r4 = fmax r5, r7; modify pm[i2 += m0]
  170  104c5024e52f0000  if vc: r3 = fmul r1, r4; r2 = fadd r7, r2; dm[i3 += m2] = r5
  171  4c800000000001c0  if gt: call 0x1c0
  172  208c0000c1a12ea5  ldi y r3 = 0xc1a12ea5
  173  200800006f883cd9  ldi both r2 = 0x6f883cd9
  174  004d080000b20000  r3 = fmul r4, r2; r6 = dm[i1 += m0]
  175  115d14642e000000  if vc: r7 = mulfr r4, r5; fcmp r1, r7
  176  0ad4c5026e0047e0  if le: r5 = mulhs r3, r1; r1 = fmin r3, r7; pm[i3 += m3] = r3
  177  6000000000000178  do 0x178 count 0
label30:
  178  0b050a8c6c000000  if le: r1 = mulhu r4, r2; r6 = or r3, r6
  179  000002c0a8002b80  r0 = min r5, r4; r5 = pm[i3 += m0]
  17a  0e00000000998000  if vs: r3 = dm[i0 += m3]
  17b  00000060e7328000  fcmp r7, r3; dm[i1 += m1] = r6
  17c  000000a80abd0000  r4 = fneg r0; r7 = dm[i2 += m2]
  17d  018108000088ad00  r1 = dm[i0 += m1]; r6 = pm[i2 += m0]
  17e  6000000500000183  do 0x183 count 5
  17f  00894c0000006020  r2 = mul r5, r3; modify pm[i0 += m1]
  180  6000000300000182  do 0x182 count 3
  181  0649884e6d358000  if lt: r2 = fmul r6, r2; r7 = fsub r3, r6; dm[i2 += m3] = r6
label32:
  182  201000003f885c00  ldi both r4 = 0x3f885c00
label31:
  183  0a00006466002560  if le: fcmp r3, r3; r2 = pm[i2 += m3]
  184  b3ee3432b8bb3e6f  nop (type 5)
  185  81a0000000000000  nop
  186  01c44baa24000000  r5 = fext r1, r2
  187  0000000000b28000  r6 = dm[i1 += m1]
  188  0000000000810000  r0 = dm[i0 += m2]
  189  10d4ccaee1038000  if vc: r5 = mulhs r3, r3; r7 = fneg r7; dm[i1 += m3] = r0
  18a  0000000000be0000  r7 = dm[i3 += m0]
  18b  009d900000000000  r7 = mul r6, r4
  18c  6000000000000190  do 0x190 count 0
  18d  000003aa43238000  r5 = fext r2, r1; dm[i1 += m3] = r4
  18e  00cd074c0c000000  r3 = mulhs r4, r1; r6 = lsh r0, r6
  18f  00589a222c006020  r6 = fmul r2, r6; r1 = sub r1, r6; modify pm[i0 += m1]
label33:
  190  0000000000000000  nop
  191  0000000000910000  r2 = dm[i0 += m2]
  192  00000000018325a0  modify dm[i1 += m2]; r2 = pm[i3 += m1]
  193  00cd9c0000ae2f40  r3 = mulhs r6, r7; r5 = dm[i3 += m0]; r7 = pm[i2 += m2]
  194  00000000008620e0  r0 = dm[i3 += m0]; r0 = pm[i1 += m3]
  195  020000e4cd000000  if eq: r2 = float r6; dm[i0 += m0] = r0
  196  209c000000000021  ldi y r7 = 0x00000021
  197  00d1140000000000  r4 = mulhs r4, r5
  198  000003a2a2970000  r1 = fext r5, r1; r2 = dm[i3 += m2]
  199  210000000000034b  ldi pm i0 = 0x034b
  19a  01519c000136a3c0  r4 = mulfr r6, r7; dm[i3 += m1] = r6; r1 = pm[i3 += m2]
  19b  de49663bcd63183e  nop (type 6)
  19c  0000004cad842040  r6 = fsub r5, r6; modify dm[i2 += m0]; r0 = pm[i0 += m2]
  19d  208c0000405263f5  ldi y r3 = 0x405263f5
  19e  2140000000000000  ldi dm brev = 0x0
  19f  20c0000000000400  ldi dm i0 = 0x0400
  1a0  20d0000000000001  ldi dm m0 = 0x0001
  1a1  20e0000000000000  ldi dm l0 = 0x0000
  1a2  20f0000000000000  ldi dm b0 = 0x0000
  1a3  0000000001000000  dm[i0 += m0] = r0
  1a4  0000000001080000  dm[i0 += m0] = r1
  1a5  0000000001100000  dm[i0 += m0] = r2
  1a6  0000000001180000  dm[i0 += m0] = r3
  1a7  0000000001200000  dm[i0 += m0] = r4
  1a8  0000000001280000  dm[i0 += m0] = r5
  1a9  0000000001300000  dm[i0 += m0] = r6
  1aa  0000000001380000  dm[i0 += m0] = r7
  1ab  200c000000000001  ldi both r3 = 0x00000001
  1ac  2010000000000002  ldi both r4 = 0x00000002
  1ad  0000000000000000  nop
  1ae  0114cc0000000000  r5 = mulhu r3, r3
  1af  0294cc0000000000  if eq: r5 = mul r3, r3
  1b0  0694d00000000000  if lt: r5 = mul r3, r4
  1b1  0118cc0000000000  r6 = mulhu r3, r3
  1b2  0e99100000000000  if vs: r6 = mul r4, r4
  1b3  0000000000000000  nop
  1b4  0000000000000000  nop
  1b5  0000028aac000000  r5 = or r5, r6
  1b6  0000000000000000  nop
  1b7  0000000001280000  dm[i0 += m0] = r5
  1b8  8040000000000000  halt
sub0:
  1b9  000003e42d8623a0  modify dm[i3 += m0]; r1 = pm[i3 += m1]
  1ba  01c91ea0caad8000  r0 = xor r6, r5; r5 = dm[i2 += m3]
  1bb  0000000000006080  modify pm[i1 += m0]
  1bc  00d0980001080000  r4 = mulhs r2, r6; dm[i0 += m0] = r1
  1bd  40800000000001c0  call 0x1c0
  1be  0000004aa89a0000  r5 = fsub r5, r4; r3 = dm[i1 += m0]
  1bf  4100000000000000  return
sub1:
  1c0  000003ee289d0000  r3 = dm[i2 += m2]
  1c1  019492e8a8a20000  r4 = max r5, r4; r4 = dm[i1 += m0]
  1c2  120003c222000000  if never: r1 = fdep r1, r1
  1c3  4100000000000000  return
  300  8000000000000020  data
  301  3f8000004b7ffffe  data
  302  bdcbdf137c587e9f  data
  303  4000000034000000  data
  304  3f7fffffbcef3000  data
  305  3f800001bc96f000  data
  306  7f8000007f7fffff  data
  307  555555554f000000  data
  308  3f8000013cac9000  data
  309  421175e94198b36b  data
  30a  5a6f309f3f800002  data
  30b  bc71d3669823038b  data
  30c  0000000133800000  data
  30d  3400000034000000  data
  30e  3fc000003c808c00  data
  30f  bf8000004b7fffff  data
  310  73000000bed9c732  data
  311  c07ad00000800001  data
  312  4b8000007f7fffff  data
  313  ffc00001c052f73c  data
  314  0000001fbf4d1876  data
  315  48f22cf1007fffff  data
  316  cf000000ffc00001  data
  317  555555550def30a1  data
  318  3f800000f4a645ce  data
  319  807fffffc0972fbc  data
  31a  3f800000c2f04d59  data
  31b  0000000140903c00  data
  31c  c1bc10003f800001  data
  31d  427b6771ff7fffff  data
  31e  55555555bc9a0800  data
  31f  7f800001f989ac78  data
  320  40000002bcb4baa1  data
  321  3ebc064ec34ede04  data
  322  73000000bf30e07d  data
  323  431517ef55555555  data
  324  0000001f3f7fffff  data
  325  c1a2d0003f075b8c  data
  326  410fe80000000020  data
  327  3fc0000042b8bde1  data
  328  bd621e04185e21e3  data
  329  00000000bed6d800  data
  32a  aaaaaaaa7f800001  data
  32b  3fc000004220233a  data
  32c  82b9c978bc40fce6  data
  32d  80000000bcebd479  data
  32e  807fffff3e658403  data
  32f  6512acafdbdb9759  data
  330  1f800000be364c00  data
  331  8d0eff1cc721078b  data
  332  4164e64e40000001  data
  333  000000007fffffff  data
  334  c3434d600000ffff  data
  335  b38000007f7fffff  data
  336  c1a07e8933800000  data
  337  00000001aaaaaaaa  data
  338  00000020ffffffff  data
  339  7fc0000001000001  data
  33a  7f800001d6de2508  data
  33b  c1b6e4573fc8e125  data
  33c  7fc0000040000000  data
  33d  000000208a712cd4  data
  33e  0080000100800001  data
  33f  ffc000013f7fffff  data
  340  ff80000080800000  data
  341  34000000c0f4d4ff  data
  342  3c05bc0000000021  data
  343  1f80000000001f03  data
  344  400000027f800000  data
  345  c1d0f7b03c7febb1  data
  346  007fffff33800001  data
  347  00000020022a2ab9  data
  348  ffffffff4f000000  data
  349  400000003f800002  data
  34a  3400000034000000  data
  34b  4184fdb8bfe8cad1  data
  34c  0080000080800000  data
  34d  800000013c57b000  data
  34e  00000080c0618800  data
  34f  ff8000003f800000  data
  350  b38000007fc00000  data
  351  cf000000ff7fffff  data
  352  3d1b6470c11bd3f4  data
  353  b0e5a66673000000  data
  354  3e52e8f241aad30d  data
  355  4b7fffffd2ec6c71  data
  356  338000014b800001  data
  357  ffc00001422f488c  data
  358  338000013c6d1d57  data
  359  beafbe9e422951f8  data
  35a  bf4bb00055555555  data
  35b  50d997244b7fffff  data
  35c  000000202e7a634a  data
  35d  7ea571ef80000000  data
  35e  800000014b800000  data
  35f  3c8b51464b7ffffd  data
  360  b3800000ffc00001  data
  361  ff7fffff3e33b5c7  data
  362  ac0e4c83000000e0  data
  363  c373124034000000  data
  364  0080000033800000  data
  365  7c3190cf00000001  data
  366  ff7fffff00000020  data
  367  a56ed54100000021  data
  368  0000000073000000  data
  369  c1247b5c73000000  data
  36a  3d787351ad100fe2  data
  36b  41fd7b57007fffff  data
  36c  4f0000000000001f  data
  36d  c05aa7773f800000  data
  36e  000000dfffc00001  data
  36f  8000000000000000  data
  370  8000000008a2dbf2  data
  371  00000020be1f6800  data
  372  000000dfc31699af  data
  373  1f8000007bfff9d5  data
  374  3f8000013f52a8db  data
  375  c1d7b1fe00000021  data
  376  436912044036cbc3  data
  377  20000000007fffff  data
  378  bc83fda4ffffffff  data
  379  befb0800cbfb4aa4  data
  37a  419fd47fbf800000  data
  37b  bfc394003ffffffe  data
  37c  423b1400ff7fffff  data
  37d  428b5839bc50782f  data
  37e  3fffffff00000000  data
  37f  00001f0309a3234b  data
  380  7f8000013e1f9000  data
  381  3ffffffe7f800000  data
  382  3f7fffff3f7fffff  data
  383  4000000100000021  data
  384  3f80000140629571  data
  385  7f80000101321d7e  data
  386  007fffff41754568  data
  387  800000004124ec00  data
  388  362190bebf89fed2  data
  389  007fffffb830e761  data
  38a  c3039664bcd74800  data
  38b  40f864a64297df5e  data
  38c  000000df40b84df2  data
  38d  cf00000040000000  data
  38e  000000807f800001  data
  38f  aaaaaaaa9ffcb328  data
  390  c2666b3e00000000  data
  391  c04d4ae23fc65000  data
  392  4f0000003f800001  data
  393  34000000c1819400  data
  394  3c8d512841b39d8b  data
  395  7300000033800000  data
  396  9110d0d51f800000  data
  397  730000003f800000  data
  398  3618072400000080  data
  399  222f7b01c0382c00  data
  39a  415730003e87e3db  data
  39b  ffc00001b3800000  data
  39c  40000002ffff0000  data
  39d  555555553c11f000  data
  39e  f22ba22143387000  data
  39f  50f4410a7f800000  data
  3a0  000008053fc00000  data
  3a1  c35790aab3800000  data
  3a2  bfe384273f7fffff  data
  3a3  c79aee9513cf7d4e  data
  3a4  00000000aaaaaaaa  data
  3a5  7fffffff33800000  data
  3a6  422a0f9c00000080  data
  3a7  3400000080000000  data
  3a8  5555555534000000  data
  3a9  becfc473c2195c00  data
  3aa  1760470e423ad800  data
  3ab  4b800000741411eb  data
  3ac  bfbcb9877f800001  data
  3ad  06bdcc5cffffffff  data
  3ae  e2484d09011b6aff  data
  3af  730000008fc4ec4d  data
  3b0  80800000bdf621f5  data
  3b1  c3723d90bd2d0272  data
  3b2  338000003f800000  data
  3b3  4fa9ef94b3ea5761  data
  3b4  42afc78380000000  data
  3b5  3ecf4c9d1619d458  data
  3b6  be609c233fcc31b8  data
  3b7  412717524b800000  data
  3b8  800000003de98359  data
  3b9  4b7ffffdbfb424b6  data
  3ba  ffff000080000001  data
  3bb  3d17e96a3fc00000  data
  3bc  7eb10e0291dece8e  data
  3bd  ae5e93ab7fc00000  data
  3be  800000003f800001  data
  3bf  aaaaaaaa40a5cc00  data
  3c0  0dfcede4c36a8b32  data
  3c1  ffff00003debb000  data
  3c2  295f08d6981166ed  data
  3c3  b3800000234969be  data
  3c4  3400000041067c07  data
  3c5  aaaaaaaa423b1000  data
  3c6  7fffffff33800000  data
  3c7  5e3f67523d904147  data
  3c8  7f8000014b800000  data
  3c9  41bda37600001f03  data
  3ca  c272780041115e0e  data
  3cb  000000013f800001  data
  3cc  0000000001000001  data
  3cd  431f05b840000000  data
  3ce  3380000040000000  data
  3cf  800000007bb476dc  data
  3d0  213fbc6bd4f54704  data
  3d1  4b7fffff34000000  data
  3d2  bccad0c8bc11809c  data
  3d3  800000000000001f  data
  3d4  7300000061aa0873  data
  3d5  3f7ffffe3cb15b49  data
  3d6  ffc000014b7fffff  data
  3d7  340000000000007f  data
  3d8  3c282c000000ffff  data
  3d9  3400000041b0acda  data
  3da  7f8000000000ffff  data
  3db  3f80000180000000  data
  3dc  352aeb4a33800000  data
  3dd  6b3942c5bf31b400  data
  3de  7f8000004b800001  data
  3df  807fffffbfda6d95  data
  3e0  fcdca2ea8957b1a1  data
  3e1  bda25d8233800000  data
  3e2  00000021409ed51f  data
  3e3  ff7fffffb3800000  data
  3e4  4183900000000001  data
  3e5  0000002000000080  data
  3e6  415fa3967f800000  data
  3e7  0000000100000000  data
  3e8  800000007f800001  data
  3e9  aa93aca001000001  data
  3ea  3f800001bf067399  data
  3eb  00800000c1eb7aec  data
  3ec  3f8f8c00ff800000  data
  3ed  7f7fffff000000e0  data
  3ee  b3800000c0e3a800  data
  3ef  f825d19033800000  data
  3f0  4b7fffff3f72f800  data
  3f1  41764ea0f60b178d  data
  3f2  41248c0080000000  data
  3f3  000000e06400e25c  data
  3f4  c35b3f2c807fffff  data
  3f5  aaaaaaaa33800001  data
  3f6  000000dfbc10ce4e  data
  3f7  34000000b3800000  data
  3f8  ff80000000000001  data
  3f9  000000013f7fffff  data
  3fa  3f80000080000000  data
  3fb  00000080ffff0000  data
  3fc  40000000ffc00001  data
  3fd  340000003dfc7800  data
  3fe  2d2f193380800000  data
  3ff  bff6f8534b800001  data
