// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c0000000000052  ldi dm i0 = 0x0052
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c4000000000092  ldi dm i1 = 0x0092
  045  20e4000000000020  ldi dm l1 = 0x0020
  046  20f4000000000080  ldi dm b1 = 0x0080
  047  20c800000000a00a  ldi dm i2 = 0xa00a
  048  20e8000000000008  ldi dm l2 = 0x0008
  049  20f80000000000c0  ldi dm b2 = 0x00c0
  04a  20cc0000000000e5  ldi dm i3 = 0x00e5
  04b  20ec000000000000  ldi dm l3 = 0x0000
  04c  20fc000000000000  ldi dm b3 = 0x0000
  04d  20d0000000000002  ldi dm m0 = 0x0002
  04e  20d400000000ffff  ldi dm m1 = 0xffff
  04f  20d800000000fffe  ldi dm m2 = 0xfffe
  050  20dc00000000ffff  ldi dm m3 = 0xffff
  051  2140000000000004  ldi dm brev = 0x4
  052  2100000000000343  ldi pm i0 = 0x0343
  053  2120000000000000  ldi pm l0 = 0x0000
  054  2130000000000000  ldi pm b0 = 0x0000
  055  2104000000000381  ldi pm i1 = 0x0381
  056  2124000000000025  ldi pm l1 = 0x0025
  057  2134000000000380  ldi pm b1 = 0x0380
  058  210800000000392e  ldi pm i2 = 0x392e
  059  2128000000000008  ldi pm l2 = 0x0008
  05a  21380000000003c0  ldi pm b2 = 0x03c0
  05b  210c0000000003eb  ldi pm i3 = 0x03eb
  05c  212c000000000000  ldi pm l3 = 0x0000
  05d  213c000000000000  ldi pm b3 = 0x0000
  05e  2110000000000001  ldi pm m0 = 0x0001
  05f  2114000000000001  ldi pm m1 = 0x0001
  060  2118000000000002  ldi pm m2 = 0x0002
  061  211c000000000001  ldi pm m3 = 0x0001
  062  2180000000000004  ldi pm brev = 0x4
  063  20400000cde5c142  ldi x r0 = 0xcde5c142
  064  20800000bcea55e5  ldi y r0 = 0xbcea55e5
  065  20440000bdcc4ebc  ldi x r1 = 0xbdcc4ebc
  066  20840000c2e40a27  ldi y r1 = 0xc2e40a27
  067  204800003f800000  ldi x r2 = 0x3f800000
  068  20880000bd1c9129  ldi y r2 = 0xbd1c9129
  069  204c0000c067748b  ldi x r3 = 0xc067748b
  06a  208c0000c1be2289  ldi y r3 = 0xc1be2289
  06b  205000003eb19a53  ldi x r4 = 0x3eb19a53
  06c  20900000bf800000  ldi y r4 = 0xbf800000
  06d  205400009c846f51  ldi x r5 = 0x9c846f51
  06e  20940000000000df  ldi y r5 = 0x000000df
  06f  205800003f800000  ldi x r6 = 0x3f800000
  070  20980000c1d2f8a8  ldi y r6 = 0xc1d2f8a8
  071  205c0000bf9834a8  ldi x r7 = 0xbf9834a8
  072  209c0000c07be649  ldi y r7 = 0xc07be649
  073  0000000000000000  nop
  074  0000000000000000  nop
  075  0000024000000000  cmp r0, r0
  076  20480000aaaaaaaa  ldi x r2 = 0xaaaaaaaa
  077  2114000000000000  ldi pm m1 = 0x0000
  078  200c0000402e4c6a  ldi both r3 = 0x402e4c6a
  079  20d8000000000000  ldi dm m2 = 0x0000
  07a  01cd980000000000  nop
  07b  0000022ae6000000  r5 = sub r7, r3
  07c  8000000000000000  nop
  07d  2004000055555555  ldi both r1 = 0x55555555
  07e  0800030e06002340  if ge: r7 = abs r0; r1 = pm[i2 += m2]
  07f  00d0890c23160000  r4 = mulhs r2, r2; r6 = fmin r1, r1; dm[i3 += m0] = r2
  080  4e00000000000083  if vs: jump 0x083
  081  000002acec002d00  r6 = xor r7, r6; r6 = pm[i2 += m0]
  082  00d88d24ca004200  r6 = mulhs r2, r3; r2 = fmax r6, r5; pm[i0 += m0] = r1
label1:
  083  0180804ee28323c0  r7 = fsub r7, r1; r0 = dm[i1 += m2]; r1 = pm[i3 += m2]
  084  0c4c5d2428000000  if gt: r3 = fmul r1, r7; r2 = fmax r1, r4
  085  4800000000000088  if ge: jump 0x088
  086  060002c688000000  if lt: r3 = min r4, r4
  087  0000000000002040  r0 = pm[i0 += m2]
label2:
  088  4080000000000171  call 0x171
  089  600000030000008c  do 0x08c count 3
  08a  201000000000001f  ldi both r4 = 0x0000001f
  08b  00000000000041e0  pm[i3 += m3] = r0
label3:
  08c  0000000000002f20  r7 = pm[i2 += m1]
  08d  0000000000000000  nop
  08e  01905d4441854800  modify dm[i2 += m2]; pm[i0 += m0] = r4
  08f  0000000000002460  r2 = pm[i0 += m3]
  090  000002a4e0000000  r2 = xor r7, r0
  091  2008000020000000  ldi both r2 = 0x20000000
  092  0600000001820000  if lt: modify dm[i1 += m0]
  093  100003ea6c002fa0  if vc: r7 = pm[i3 += m1]
  094  4a00000000000096  if le: jump 0x096
  095  0000000000000000  nop
label4:
  096  1200000000830000  if never: r0 = dm[i1 += m2]
  097  01d1d00000000000  nop
  098  600000020000009b  do 0x09b count 2
  099  015054000182ae80  r4 = mulfr r1, r5; modify dm[i1 += m1]; r7 = pm[i1 += m0]
  09a  20880000c642d4bc  ldi y r2 = 0xc642d4bc
label5:
  09b  05dcc542af0a0000  if ne: dm[i1 += m0] = r1
  09c  0000006a4b278000  fcmp r2, r5; dm[i3 += m3] = r4
  09d  000002a0cc0020e0  r0 = xor r6, r6; r0 = pm[i1 += m3]
  09e  60000004000000a3  do 0x0a3 count 4
  09f  1259dfc60c000000  if never: r6 = fmul r7, r7; r3 = fdep r0, r6
  0a0  60000003000000a2  do 0x0a2 count 3
  0a1  20980000000000e0  ldi y r6 = 0x000000e0
label7:
  0a2  0c0000aec0000000  if gt: r7 = fneg r6
label6:
  0a3  0b555cce82920000  if le: r5 = mulfr r5, r7; r7 = fix r4; r2 = dm[i1 += m0]
  0a4  0000004eae898000  r7 = fsub r5, r7; r1 = dm[i0 += m3]
  0a5  01c59caa6a002540  r5 = fneg r3; r2 = pm[i2 += m2]
  0a6  20040000000000e0  ldi both r1 = 0x000000e0
  0a7  0000000000a00000  r4 = dm[i0 += m0]
  0a8  f557473b076d6554  nop (type 7)
  0a9  60000004000000ad  do 0x0ad count 4
  0aa  20580000d93b312e  ldi x r6 = 0xd93b312e
  0ab  200000003fc00000  ldi both r0 = 0x3fc00000
  0ac  20840000619e8e87  ldi y r1 = 0x619e8e87
label8:
  0ad  0510040000002b20  if ne: r4 = mulhu r0, r1; r5 = pm[i2 += m1]
  0ae  00d18c00012c0000  r4 = mulhs r6, r3; dm[i2 += m0] = r5
  0af  0000000000bc2f80  r7 = dm[i2 += m0]; r7 = pm[i3 += m0]
  0b0  209000003c2e9d7d  ldi y r4 = 0x3c2e9d7d
  0b1  00d18c0001292820  r4 = mulhs r6, r3; dm[i0 += m2] = r5; r4 = pm[i0 += m1]
  0b2  0194440000000000  nop
  0b3  8100000000000000  nop
  0b4  00c90c0000000000  r2 = mulhs r4, r3
  0b5  00488c00008e0000  r2 = fmul r2, r3; r1 = dm[i3 += m0]
  0b6  4a000000000000ba  if le: jump 0x0ba
  0b7  1200006ccf3ee120  if never: fcmp r6, r7; dm[i3 += m1] = r7; modify pm[i2 += m1]
  0b8  00000104c5020000  r2 = fmin r6, r2; dm[i1 += m0] = r0
  0b9  000000a2820028e0  r1 = fneg r4; r4 = pm[i1 += m3]
label9:
  0ba  4c000000000000bd  if gt: jump 0x0bd
  0bb  0105c82084000000  r1 = mulhu r7, r2; r0 = fadd r4, r2
  0bc  1200002446ac8000  if never: r2 = fadd r2, r3; r5 = dm[i2 += m1]
label10:
  0bd  000001022f2d0000  r1 = fmin r1, r7; dm[i2 += m2] = r5
  0be  10cc152620002000  if vc: r3 = mulhs r0, r5; r3 = fmax r1, r0; r0 = pm[i0 += m0]
  0bf  20c000000000004c  ldi dm i0 = 0x004c
  0c0  60000003000000c4  do 0x0c4 count 3
  0c1  00d4512a27840000  r5 = mulhs r1, r4; r5 = fmax r1, r3; modify dm[i2 += m0]
  0c2  0000014ec5358000  dm[i2 += m3] = r6
  0c3  004d4c0000a80000  r3 = fmul r5, r3; r5 = dm[i0 += m0]
label11:
  0c4  20900000bffd2a58  ldi y r4 = 0xbffd2a58
  0c5  0000000000a6af20  r4 = dm[i3 += m1]; r7 = pm[i2 += m1]
  0c6  20c0000000000059  ldi dm i0 = 0x0059
  0c7  03811fc4691c0000  if eq: r2 = fdep r3, r4; dm[i2 += m0] = r3
  0c8  004c03e442858000  r3 = fmul r0, r0; r0 = dm[i2 += m3]
  0c9  0a00012808002d00  if le: r4 = fmax r0, r4; r6 = pm[i2 += m0]
  0ca  46000000000000ce  if lt: jump 0x0ce
  0cb  0051900001048000  r4 = fmul r6, r4; dm[i2 += m1] = r0
  0cc  009904a84ea30000  r6 = mul r4, r1; r4 = fneg r2; r4 = dm[i1 += m2]
  0cd  000000c2c3288000  r1 = fix r6; dm[i0 += m1] = r5
label12:
  0ce  21c00000dab64bba  ldi none
  0cf  0000000001350000  dm[i2 += m2] = r6
  0d0  0b94dfc047818000  if le: r0 = fdep r2, r3; modify dm[i0 += m3]
  0d1  2008000080000000  ldi both r2 = 0x80000000
  0d2  011d540000980000  r7 = mulhu r5, r5; r3 = dm[i0 += m0]
  0d3  60000004000000d6  do 0x0d6 count 4
  0d4  00dd0000011c0000  r7 = mulhs r4, r0; dm[i2 += m0] = r3
  0d5  01510c0001800000  r4 = mulfr r4, r3; modify dm[i0 += m0]
label13:
  0d6  2098000073000000  ldi y r6 = 0x73000000
  0d7  01c5cc4ce1398000  r6 = fsub r7, r0; dm[i0 += m3] = r7
  0d8  4c80000000000178  if gt: call 0x178
  0d9  0000028622a40000  r3 = or r1, r1; r4 = dm[i2 += m0]
  0da  1149400000a8e1a0  if vc: r2 = mulfr r5, r0; r5 = dm[i0 += m1]; modify pm[i3 += m1]
  0db  210c0000000003e6  ldi pm i3 = 0x03e6
  0dc  204c000034000000  ldi x r3 = 0x34000000
  0dd  04000348af2fa6e0  if ne: r4 = lsh r5, r7; dm[i3 += m3] = r5; r3 = pm[i1 += m3]
  0de  21c000002e14a836  ldi none
  0df  0100542a80002d20  r0 = mulhu r1, r5; r5 = fadd r4, r0; r6 = pm[i2 += m1]
  0e0  00d00f08eea5c820  r4 = mulhs r0, r3; r4 = abs r7; r4 = dm[i2 += m3]; pm[i0 += m1] = r4
  0e1  4c80000000000171  if gt: call 0x171
  0e2  0051c548cf078000  r4 = fmul r7, r1; dm[i3 += m3] = r0
  0e3  004c18ce0e938000  r3 = fmul r0, r6; r7 = fix r0; r2 = dm[i1 += m3]
  0e4  60000000000000e5  do 0x0e5 count 0
label14:
  0e5  00000000012c8000  dm[i2 += m1] = r5
  0e6  01d1980000004800  pm[i0 += m0] = r4
  0e7  2044000000001f03  ldi x r1 = 0x00001f03
  0e8  115cc40000960000  if vc: r7 = mulfr r3, r1; r2 = dm[i3 += m0]
  0e9  000000e8a0000000  r4 = float r5
  0ea  8140000000000000  nop
  0eb  0000000000002600  r3 = pm[i0 += m0]
  0ec  48000000000000ee  if ge: jump 0x0ee
  0ed  0000036a44b58000  r5 = ash r2, r2; r6 = dm[i2 += m3]
label15:
  0ee  00845400009d0000  r1 = mul r1, r5; r3 = dm[i2 += m2]
  0ef  8000000000000000  nop
  0f0  0000014aa088a700  r1 = dm[i0 += m1]; r3 = pm[i2 += m0]
  0f1  01d99c0000000000  nop
  0f2  4c000000000000f7  if gt: jump 0x0f7
  0f3  0dc4140000000000  nop
  0f4  005c000001352500  r7 = fmul r0, r0; dm[i2 += m2] = r6; r2 = pm[i2 += m0]
  0f5  000000e80c000000  r4 = float r0
  0f6  005cc7840a000000  r7 = fmul r3, r1; r2 = rot r0, r5
label16:
  0f7  208c000041581444  ldi y r3 = 0x41581444
  0f8  dfffde9d2c63327c  nop (type 6)
  0f9  0118100000838000  r6 = mulhu r0, r4; r0 = dm[i1 += m3]
  0fa  8000000000000000  nop
  0fb  2110000000000003  ldi pm m0 = 0x0003
  0fc  20800000c3676f9c  ldi y r0 = 0xc3676f9c
  0fd  000000000087c0e0  r0 = dm[i3 += m3]; pm[i1 += m3] = r0
  0fe  131d96cee0000000  if never: r7 = mulhu r6, r5; r7 = min r7, r0
  0ff  01805924e4860000  r2 = fmax r7, r2; r0 = dm[i3 += m0]
  100  0a9c0b628a000000  if le: r7 = mul r0, r2; r1 = ash r4, r5
  101  000003662c006080  r3 = ash r1, r6; modify pm[i1 += m0]
  102  01911a46a8ac0000  cmp r5, r4; r5 = dm[i2 += m0]
  103  6000000500000104  do 0x104 count 5
label17:
  104  00c5078c640045e0  r1 = mulhs r4, r1; r6 = rot r3, r2; pm[i3 += m3] = r2
  105  5000000000000108  if vc: jump 0x108
  106  0144142826858000  r1 = mulfr r0, r5; r4 = fadd r1, r3; r0 = dm[i2 += m3]
  107  0155864acc8c8000  r5 = mulfr r6, r1; cmp r6, r6; r1 = dm[i2 += m1]
label18:
  108  200800003f472ed0  ldi both r2 = 0x3f472ed0
  109  200400003d89023f  ldi both r1 = 0x3d89023f
  10a  0a00000000abe0e0  if le: r5 = dm[i1 += m3]; modify pm[i1 += m3]
  10b  019140406aab8000  r0 = fsub r3, r5; r5 = dm[i1 += m3]
  10c  0195d0888f058000  r4 = fabs r4; dm[i2 += m3] = r0
  10d  1398080000000000  nop
  10e  0198080000004480  pm[i1 += m0] = r2
  10f  0000004245058000  r1 = fsub r2, r2; dm[i2 += m3] = r0
  110  1385d94e28002520  if never: r2 = pm[i2 += m1]
  111  6000000500000112  do 0x112 count 5
label19:
  112  000002c4073aa300  r2 = min r0, r3; dm[i1 += m1] = r7; r1 = pm[i2 += m0]
  113  4c00000000000115  if gt: jump 0x115
  114  00000248c68560e0  cmp r6, r3; r0 = dm[i2 += m2]; modify pm[i1 += m3]
label20:
  115  0048d8ce6aaea140  r2 = fmul r3, r6; r7 = fix r3; r5 = dm[i3 += m1]; r0 = pm[i2 += m2]
  116  2098000000800001  ldi y r6 = 0x00800001
  117  0481d0486a000000  if ne: r0 = mul r7, r4; r4 = fsub r3, r5
  118  0e0001068b072c20  if vs: r3 = fmin r4, r5; dm[i3 += m2] = r0; r6 = pm[i0 += m1]
  119  00509e26200061a0  r4 = fmul r2, r7; r3 = sub r1, r0; modify pm[i3 += m1]
  11a  00415ee2848d0000  r0 = fmul r5, r7; r1 = max r4, r2; r1 = dm[i2 += m2]
  11b  00c45f26c5838000  r1 = mulhs r1, r7; r3 = pass r6; modify dm[i1 += m3]
  11c  20d8000000000000  ldi dm m2 = 0x0000
  11d  8000000000000000  nop
  11e  8000000000000000  nop
  11f  01c55bac27380000  r6 = fext r1, r3; dm[i0 += m0] = r7
  120  0540028e64000000  if ne: r0 = mulfr r0, r0; r7 = or r3, r2
  121  000003a26d350000  r1 = fext r3, r6; dm[i2 += m2] = r6
  122  4c80000000000178  if gt: call 0x178
  123  4800000000000127  if ge: jump 0x127
  124  0ad9880000004d00  if le: r6 = mulhs r6, r2; pm[i2 += m0] = r6
  125  0c5c144ceebd8000  if gt: r7 = fmul r0, r5; r6 = fsub r7, r7; r7 = dm[i2 += m3]
  126  00000342ca000000  r1 = lsh r6, r5
label21:
  127  20540000bd9ac670  ldi x r5 = 0xbd9ac670
  128  2050000040000001  ldi x r4 = 0x40000001
  129  0c50ce84aab18000  if gt: r4 = fmul r3, r3; r2 = or r5, r5; r6 = dm[i0 += m3]
  12a  01805b62e2004a00  r1 = ash r7, r1; pm[i0 += m0] = r5
  12b  4480000000000178  if ne: call 0x178
  12c  0000000001204680  dm[i0 += m0] = r4; pm[i1 += m0] = r3
  12d  0885112aad81a720  if ge: r1 = mul r4, r4; r5 = fmax r5, r6; modify dm[i0 += m3]; r3 = pm[i2 += m1]
  12e  0400000000004f40  if ne: pm[i2 += m2] = r7
  12f  0000000001290000  dm[i0 += m2] = r5
  130  0e000264c20027a0  if vs: r2 = and r6, r1; r3 = pm[i3 += m1]
  131  0115548a829ca060  r5 = mulhu r5, r5; r5 = fabs r4; r3 = dm[i2 += m1]; r0 = pm[i0 += m3]
  132  0a0003c462002340  if le: r2 = fdep r3, r1; r1 = pm[i2 += m2]
  133  20dc00000000ffff  ldi dm m3 = 0xffff
  134  018c57c0aebd0000  r0 = fdep r5, r7; r7 = dm[i2 += m2]
  135  6000000300000138  do 0x138 count 3
  136  20880000bd930756  ldi y r2 = 0xbd930756
  137  0191500000000000  nop
label22:
  138  0a4194a60c000000  if le: r0 = fmul r6, r5; r3 = fneg r0
  139  600000030000013c  do 0x13c count 3
  13a  0000004ce8910000  r6 = fsub r7, r4; r2 = dm[i0 += m2]
  13b  0000000001152b00  dm[i2 += m2] = r2; r5 = pm[i2 += m0]
label23:
  13c  038c93c866002120  if eq: r4 = fdep r3, r3; r0 = pm[i2 += m1]
  13d  21c00000cd0015bc  ldi none
  13e  200800008e3f79fb  ldi both r2 = 0x8e3f79fb
  13f  01c05c0000002be0  r5 = pm[i3 += m3]
  140  4280000000000178  if eq: call 0x178
  141  0000000000002f00  r7 = pm[i2 += m0]
  142  000002ae68000000  r7 = xor r3, r4
  143  201c00003fb122a7  ldi both r7 = 0x3fb122a7
  144  20540000b3800000  ldi x r5 = 0xb3800000
  145  8160000000000000  nop
  146  211000000000fffe  ldi pm m0 = 0xfffe
  147  205000007f800000  ldi x r4 = 0x7f800000
  148  20840000bfc54dc1  ldi y r1 = 0xbfc54dc1
  149  00d8930ce30b8000  r6 = mulhs r2, r4; r6 = abs r7; dm[i1 += m3] = r1
  14a  008cc4288e810000  r3 = mul r3, r1; r4 = fadd r4, r7; r0 = dm[i0 += m2]
  14b  4c00000000000150  if gt: jump 0x150
  14c  0855ce0e000048a0  if ge: r5 = fmul r7, r3; r7 = add r0, r0; pm[i1 += m1] = r4
  14d  01154e86e2002aa0  r5 = mulhu r5, r3; r3 = or r7, r1; r5 = pm[i1 += m1]
  14e  00000000000023e0  r1 = pm[i3 += m3]
  14f  0000000001808000  modify dm[i0 += m1]
label24:
  150  6000000200000155  do 0x155 count 2
  151  0045440000a26160  r1 = fmul r5, r1; r4 = dm[i1 += m0]; modify pm[i2 += m3]
  152  6000000200000154  do 0x154 count 2
  153  00000140e2988000  r3 = dm[i0 += m1]
label26:
  154  000002e006002240  r0 = max r0, r3; r1 = pm[i0 += m2]
label25:
  155  040002262d822b80  if ne: r3 = sub r1, r6; modify dm[i1 += m0]; r5 = pm[i3 += m0]
  156  2140000000000000  ldi dm brev = 0x0
  157  20c0000000000700  ldi dm i0 = 0x0700
  158  20d0000000000001  ldi dm m0 = 0x0001
  159  20e0000000000000  ldi dm l0 = 0x0000
  15a  20f0000000000000  ldi dm b0 = 0x0000
  15b  0000000001000000  dm[i0 += m0] = r0
  15c  0000000001080000  dm[i0 += m0] = r1
  15d  0000000001100000  dm[i0 += m0] = r2
  15e  0000000001180000  dm[i0 += m0] = r3
  15f  0000000001200000  dm[i0 += m0] = r4
  160  0000000001280000  dm[i0 += m0] = r5
  161  0000000001300000  dm[i0 += m0] = r6
  162  0000000001380000  dm[i0 += m0] = r7
  163  200c000000000001  ldi both r3 = 0x00000001
  164  2010000000000002  ldi both r4 = 0x00000002
  165  0000000000000000  nop
  166  0114cc0000000000  r5 = mulhu r3, r3
  167  0294cc0000000000  if eq: r5 = mul r3, r3
  168  0694d00000000000  if lt: r5 = mul r3, r4
  169  0118cc0000000000  r6 = mulhu r3, r3
  16a  0e99100000000000  if vs: r6 = mul r4, r4
  16b  0000000000000000  nop
  16c  0000000000000000  nop
  16d  0000028aac000000  r5 = or r5, r6
  16e  0000000000000000  nop
  16f  0000000001280000  dm[i0 += m0] = r5
  170  8040000000000000  halt
sub0:
  171  0049040000000000  r2 = fmul r4, r1
  172  01481c00009d8000  r2 = mulfr r0, r7; r3 = dm[i2 += m3]
  173  0b8111246d300000  if le: r2 = fmax r3, r6; dm[i0 += m0] = r6
  174  000000822e002440  r1 = fabs r1; r2 = pm[i0 += m2]
  175  4080000000000178  call 0x178
  176  0000034202000000  r1 = lsh r0, r1
  177  4100000000000000  return
sub1:
  178  120003c828004b20  if never: r4 = fdep r1, r4; pm[i2 += m1] = r5
  179  0191940000a525e0  r4 = dm[i2 += m2]; r2 = pm[i3 += m3]
  17a  0600000000000000  nop
  17b  025d840000002300  if eq: r7 = fmul r6, r1; r1 = pm[i2 += m0]
  17c  020002a0c095af60  if eq: r0 = xor r6, r0; r2 = dm[i2 += m3]; r7 = pm[i2 += m3]
  17d  0a88880001858000  if le: r2 = mul r2, r2; modify dm[i2 += m3]
  17e  4100000000000000  return
  300  c20041d8c186f420  data
  301  406c5230b3800000  data
  302  0080000073000000  data
  303  7fc000003fe20922  data
  304  00000000c32fd604  data
  305  3f1b098b01000001  data
  306  4000000000001f03  data
  307  b3800000c0fcbfd1  data
  308  200000004cefb38b  data
  309  4f0000003f800002  data
  30a  007fffff4b800001  data
  30b  807fffff4b7fffff  data
  30c  bcb08e2aa23c8368  data
  30d  c34df9de34000000  data
  30e  bc45a43433800001  data
  30f  3fc00000ecdfb13f  data
  310  000000e07f7fffff  data
  311  ab828f74807fffff  data
  312  0080000140341443  data
  313  ffffffff807fffff  data
  314  41cfdd82ffffffff  data
  315  be2188d500000000  data
  316  40ef5d4fbdb56fb4  data
  317  bfde03dd3f800000  data
  318  3f7fffffc19059d6  data
  319  8330aa7f3c6cc974  data
  31a  2000000000000000  data
  31b  ff7fffff3d107eb9  data
  31c  a3d5d13167f17962  data
  31d  0000ffff4f000000  data
  31e  b380000055555555  data
  31f  3d3495783f800001  data
  320  b3800000dc20df96  data
  321  42ef2344c2241829  data
  322  000000013fc00000  data
  323  bf80000080000000  data
  324  555555550000001f  data
  325  bfc9073641b39390  data
  326  0000ffffc2bedb13  data
  327  0000007f7f800000  data
  328  7fffffff00000080  data
  329  3f8000000000007f  data
  32a  3f7fffff282adcf5  data
  32b  3380000031d79b57  data
  32c  800000013fc00000  data
  32d  3f80000040a51bbc  data
  32e  bdced83631711322  data
  32f  00000021b3800000  data
  330  000000803f800001  data
  331  3cef0ce33d783fe8  data
  332  000000df0000ffff  data
  333  5ad726da3cde7274  data
  334  408edc4b000000df  data
  335  40000000bef161d7  data
  336  4f0000007fc00000  data
  337  ffff0000cf000000  data
  338  000008057f7fffff  data
  339  3e8c3e4e7fc00000  data
  33a  7b3cca0e80000000  data
  33b  808000004f000000  data
  33c  4322a3c900000000  data
  33d  0000000080000001  data
  33e  0c25f3eba085cc92  data
  33f  cf0000003c665d9d  data
  340  433337563da6afe0  data
  341  0000ffff00001f03  data
  342  40c440f3000000e0  data
  343  80000000aaaaaaaa  data
  344  3f7ffffe000000df  data
  345  2ec9ba6dbdf268ea  data
  346  7fffffff43787f7b  data
  347  3f8000003caf5ebf  data
  348  e140a2a940000000  data
  349  7f80000133800000  data
  34a  007fffff33800000  data
  34b  3ee894b8f05b42bb  data
  34c  4b7fffffa5f3aa14  data
  34d  00000021c218181e  data
  34e  bfffb646ff7fffff  data
  34f  3f595e59c303a4b0  data
  350  00000001aaaaaaaa  data
  351  4f0000004f000000  data
  352  ff7fffff7f800000  data
  353  432ddf3a5e87b138  data
  354  43588b654261436c  data
  355  424bf6723f800001  data
  356  340000000000007f  data
  357  00800001000000e0  data
  358  bf98838f80800000  data
  359  3380000080800000  data
  35a  0000ffff55555555  data
  35b  c31c184780000000  data
  35c  7337373100000021  data
  35d  3fc000000000ffff  data
  35e  000000004171f417  data
  35f  bea0884eaaaaaaaa  data
  360  b3800000570a94d6  data
  361  406dc2b27f7fffff  data
  362  0000ffffff800000  data
  363  4000000231e07596  data
  364  0000000120000000  data
  365  ffc000017fc00000  data
  366  f7f3d960b3800000  data
  367  ffc00001b3800000  data
  368  338000004054b7cd  data
  369  80800000e2e07777  data
  36a  3f7fffff00800001  data
  36b  0b5b70fe80000000  data
  36c  0000000040000001  data
  36d  00001f0300000805  data
  36e  c2a0358c3f800002  data
  36f  3d619f3ebdd72eb6  data
  370  338000013c90f41d  data
  371  33800000ddb6d1c2  data
  372  3e84425a80000000  data
  373  4f0000003f800000  data
  374  01000001be6da8bd  data
  375  3fb5c6b2007fffff  data
  376  cf42193c40be1134  data
  377  ffff00003df2b599  data
  378  807fffff34000000  data
  379  410055787f800001  data
  37a  c2b5fcf555555555  data
  37b  79611c40c1bbfa2f  data
  37c  400000003f759943  data
  37d  cf000000c376432f  data
  37e  007fffff000000df  data
  37f  3c3b32cb20000000  data
  380  dd9af96740000000  data
  381  000000014b7ffffe  data
  382  7fffffff00000020  data
  383  000000e000000080  data
  384  40edcd264320e7f3  data
  385  00001f03bc4c9496  data
  386  bc53819cb3800000  data
  387  00000001c04bb12f  data
  388  3dc7b208000000e0  data
  389  410a9e4180800000  data
  38a  c31a138f385bb05b  data
  38b  3f7fffff3f7fffff  data
  38c  3400000040000000  data
  38d  61bb134b7f7fffff  data
  38e  400000007f800000  data
  38f  ff800000cf000000  data
  390  0000ffff33800000  data
  391  7f8000013d850cfd  data
  392  0080000033800000  data
  393  3f80000133800000  data
  394  b38000000000001f  data
  395  02266508db1d5f40  data
  396  40000000f03e9789  data
  397  00000021bd1857c4  data
  398  00800001bd33dc7f  data
  399  340000000000ffff  data
  39a  bf8000003f7fffff  data
  39b  f0573abf3fcb8cd3  data
  39c  34000000dc85e00f  data
  39d  0000007fb3800000  data
  39e  094df661c57315c6  data
  39f  3fb2f9e61f800000  data
  3a0  ff7fffffae4c4d65  data
  3a1  3edf772433800000  data
  3a2  d5dad653c8c55c31  data
  3a3  7a020aae3f0f8376  data
  3a4  ff7fffff7fffffff  data
  3a5  7300000000800000  data
  3a6  ff80000034000000  data
  3a7  3f7fffff007fffff  data
  3a8  0080000042f5999d  data
  3a9  cf000000ff800000  data
  3aa  4f00000033800000  data
  3ab  bc6ab13e00000080  data
  3ac  0000001f3f7fffff  data
  3ad  000000dfb3800000  data
  3ae  000008053ffffffe  data
  3af  ffc000013c98439e  data
  3b0  3f800001ffff0000  data
  3b1  75afb01843516299  data
  3b2  ffffffff00000020  data
  3b3  40caccbf7f800000  data
  3b4  8eb1f90b94940cfd  data
  3b5  7300000000000000  data
  3b6  406d596c3ffffffe  data
  3b7  340000003c6ef0a4  data
  3b8  730000003f360f07  data
  3b9  807fffff8c50dee1  data
  3ba  80000001c18124d6  data
  3bb  00000080b3800000  data
  3bc  42f3eb393fe1f0bf  data
  3bd  c1e57f4adea4e544  data
  3be  80000001b3800000  data
  3bf  4345ea21e50374f8  data
  3c0  3380000020000000  data
  3c1  5555555533800000  data
  3c2  4b7fffffbd8bccb2  data
  3c3  40c050b73c757c24  data
  3c4  0000007f00800000  data
  3c5  7fffffff55555555  data
  3c6  000000df403f2150  data
  3c7  be95d0ca73000000  data
  3c8  0000000180000000  data
  3c9  cf0000007f800001  data
  3ca  bd34569100000000  data
  3cb  0000080541cf15ee  data
  3cc  3f8000004334036e  data
  3cd  c2787816bc072a75  data
  3ce  bc6c486d34000000  data
  3cf  3380000120000000  data
  3d0  bf8000003fc0f602  data
  3d1  7f8000013ed622f5  data
  3d2  b380000033800001  data
  3d3  1f80000040000001  data
  3d4  3400000000000021  data
  3d5  7f8000013fc00000  data
  3d6  7fc00000c2167fd8  data
  3d7  bcf4736240bad8f7  data
  3d8  ff7fffffec83a322  data
  3d9  400000013eb6f94a  data
  3da  34000000807fffff  data
  3db  0080000000000000  data
  3dc  ffff00003f800000  data
  3dd  3c4a9ab23e1f4162  data
  3de  3f80000034000000  data
  3df  00800001a37a5e4b  data
  3e0  bd70b8fa73000000  data
  3e1  c868f86833800001  data
  3e2  4d3f7e5d3d7d6371  data
  3e3  4b80000034000000  data
  3e4  7300000000000021  data
  3e5  7f8000013f66497e  data
  3e6  4b7fffff4f000000  data
  3e7  b380000018319fe5  data
  3e8  40549b2e00000001  data
  3e9  34000000ffc00001  data
  3ea  730000004b7fffff  data
  3eb  bc9bca314b7ffffd  data
  3ec  34000000000000e0  data
  3ed  6cbfe402ffc00001  data
  3ee  ad2d404fc0747181  data
  3ef  3cd1b2ce3c197546  data
  3f0  434350380000007f  data
  3f1  cf00000040fa9291  data
  3f2  00000021ff800000  data
  3f3  3da85488a8d3d644  data
  3f4  bfd75fc4c11b43b5  data
  3f5  00800000bdcdc4e3  data
  3f6  4000000000000001  data
  3f7  4b8000003f83032f  data
  3f8  b3800000f31058a3  data
  3f9  340000000000007f  data
  3fa  cf00000009c7c437  data
  3fb  80000000be4d22b7  data
  3fc  0000001fc3665d28  data
  3fd  3d40f670236aa427  data
  3fe  bf8000003b02a27d  data
  3ff  55555555cf000000  data
