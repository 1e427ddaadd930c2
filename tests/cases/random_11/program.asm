// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c0000000000044  ldi dm i0 = 0x0044
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c4000000000085  ldi dm i1 = 0x0085
  045  20e4000000000014  ldi dm l1 = 0x0014
  046  20f4000000000080  ldi dm b1 = 0x0080
  047  20c800000000c33f  ldi dm i2 = 0xc33f
  048  20e8000000000020  ldi dm l2 = 0x0020
  049  20f80000000000c0  ldi dm b2 = 0x00c0
  04a  20cc0000000000ef  ldi dm i3 = 0x00ef
  04b  20ec000000000000  ldi dm l3 = 0x0000
  04c  20fc000000000000  ldi dm b3 = 0x0000
  04d  20d0000000000000  ldi dm m0 = 0x0000
  04e  20d4000000000000  ldi dm m1 = 0x0000
  04f  20d8000000000001  ldi dm m2 = 0x0001
  050  20dc00000000fffe  ldi dm m3 = 0xfffe
  051  2140000000000004  ldi dm brev = 0x4
  052  210000000000034d  ldi pm i0 = 0x034d
  053  2120000000000000  ldi pm l0 = 0x0000
  054  2130000000000000  ldi pm b0 = 0x0000
  055  2104000000000390  ldi pm i1 = 0x0390
  056  2124000000000014  ldi pm l1 = 0x0014
  057  2134000000000380  ldi pm b1 = 0x0380
  058  21080000000070c6  ldi pm i2 = 0x70c6
  059  2128000000000020  ldi pm l2 = 0x0020
  05a  21380000000003c0  ldi pm b2 = 0x03c0
  05b  210c0000000003ec  ldi pm i3 = 0x03ec
  05c  212c000000000000  ldi pm l3 = 0x0000
  05d  213c000000000000  ldi pm b3 = 0x0000
  05e  211000000000fffd  ldi pm m0 = 0xfffd
  05f  211400000000ffff  ldi pm m1 = 0xffff
  060  2118000000000002  ldi pm m2 = 0x0002
  061  211c000000000003  ldi pm m3 = 0x0003
  062  2180000000000004  ldi pm brev = 0x4
  063  20400000428d026f  ldi x r0 = 0x428d026f
  064  20800000c22e3e9e  ldi y r0 = 0xc22e3e9e
  065  204400000000001f  ldi x r1 = 0x0000001f
  066  208400003f8f01b1  ldi y r1 = 0x3f8f01b1
  067  2048000042841f11  ldi x r2 = 0x42841f11
  068  2088000000000000  ldi y r2 = 0x00000000
  069  204c0000c05af349  ldi x r3 = 0xc05af349
  06a  208c0000aaaaaaaa  ldi y r3 = 0xaaaaaaaa
  06b  2050000080000000  ldi x r4 = 0x80000000
  06c  20900000c8776c0d  ldi y r4 = 0xc8776c0d
  06d  2054000036c0a334  ldi x r5 = 0x36c0a334
  06e  209400003d6fd28d  ldi y r5 = 0x3d6fd28d
  06f  205800003fdd0906  ldi x r6 = 0x3fdd0906
  070  20980000807fffff  ldi y r6 = 0x807fffff
  071  205c00004099b676  ldi x r7 = 0x4099b676
  072  209c0000b3800000  ldi y r7 = 0xb3800000
  073  0000000000000000  nop
  074  0000000000000000  nop
  075  0000024000000000  cmp r0, r0
  076  0000000000870000  r0 = dm[i3 += m2]
  077  00808c0000000000  r0 = mul r2, r3
  078  0000000001838000  modify dm[i1 += m3]
  079  0000000000880000  r1 = dm[i0 += m0]
  07a  00854c0000000000  r1 = mul r5, r3
  07b  0089090886a10000  r2 = mul r4, r2; r4 = fmin r4, r3; r4 = dm[i0 += m2]
  07c  01d95a04ac900000  r2 = add r5, r6; r2 = dm[i0 += m0]
  07d  211400000000ffff  ldi pm m1 = 0xffff
  07e  0054d30c8c000000  r5 = fmul r3, r4; r6 = abs r4
  07f  0c88d64644000000  if gt: r2 = mul r3, r5; cmp r2, r2
  080  000003a46e000000  r2 = fext r3, r7
  081  000000808e000000  r0 = fabs r4
  082  6000000100000087  do 0x087 count 1
  083  00949be4c29f0000  r5 = mul r2, r6; r3 = dm[i3 += m2]
  084  0081450aa4004800  r0 = mul r5, r1; r5 = fmin r5, r2; pm[i0 += m0] = r4
  085  0101c6a06c84ce20  r0 = mulhu r7, r1; r0 = xor r3, r6; r0 = dm[i2 += m1]; pm[i0 += m1] = r7
  086  0089000000002320  r2 = mul r4, r0; r1 = pm[i2 += m1]
label1:
  087  1000010ca80020e0  if vc: r6 = fmin r5, r4; r0 = pm[i1 += m3]
  088  0000000000002760  r3 = pm[i2 += m3]
  089  000002a60a000000  r3 = xor r0, r5
  08a  200c00007fc00000  ldi both r3 = 0x7fc00000
  08b  008584000098aa40  r1 = mul r6, r1; r3 = dm[i0 += m1]; r5 = pm[i0 += m2]
  08c  2108000000007469  ldi pm i2 = 0x7469
  08d  00000000013bca80  dm[i1 += m3] = r7; pm[i1 += m0] = r5
  08e  211000000000fffd  ldi pm m0 = 0xfffd
  08f  074ccf8860b60000  if lt: r3 = mulfr r3, r3; r4 = rot r3, r0; r6 = dm[i3 += m0]
  090  000002ae86000000  r7 = xor r4, r3
  091  4c80000000000192  if gt: call 0x192
  092  cadb38cbd80ca6c4  nop (type 6)
  093  005c840000004600  r7 = fmul r2, r1; pm[i0 += m0] = r3
  094  2110000000000000  ldi pm m0 = 0x0000
  095  211400000000fffd  ldi pm m1 = 0xfffd
  096  01555428a0980000  r5 = mulfr r5, r5; r4 = fadd r5, r0; r3 = dm[i0 += m0]
  097  03d05400013b0000  if eq: dm[i1 += m2] = r7
  098  0dd90b862c000000  if gt: r3 = rot r1, r6
  099  460000000000009c  if lt: jump 0x09c
  09a  004c50a6ab3b0000  r3 = fmul r1, r4; r3 = fneg r5; dm[i1 += m2] = r7
  09b  0000000000af8000  r5 = dm[i3 += m3]
label2:
  09c  600000050000009f  do 0x09f count 5
  09d  2008000033800001  ldi both r2 = 0x33800001
  09e  00000302208242a0  r1 = abs r1; r0 = dm[i1 += m0]; pm[i1 += m1] = r1
label3:
  09f  0000036a0587ae00  r5 = ash r0, r2; modify dm[i3 += m3]; r7 = pm[i0 += m0]
  0a0  01c9050625230000  r3 = fmin r1, r2; dm[i1 += m2] = r4
  0a1  014810c206000000  r2 = mulfr r0, r4; r1 = fix r0
  0a2  60000004000000a5  do 0x0a5 count 4
  0a3  00411d2605850000  r0 = fmul r4, r7; r3 = fmax r0, r2; modify dm[i2 += m2]
  0a4  1315984e66b58000  if never: r5 = mulhu r6, r6; r7 = fsub r3, r3; r6 = dm[i2 += m3]
label4:
  0a5  0159502e24000000  r6 = mulfr r5, r4; r7 = fadd r1, r2
  0a6  1255122228000000  if never: r5 = fmul r4, r4; r1 = sub r1, r4
  0a7  1000000001098000  if vc: dm[i0 += m3] = r1
  0a8  50000000000000ad  if vc: jump 0x0ad
  0a9  1149088681102020  if vc: r2 = mulfr r4, r2; r3 = fabs r4; dm[i0 += m0] = r2; r0 = pm[i0 += m1]
  0aa  00000000008d0000  r1 = dm[i2 += m2]
  0ab  0191980000000000  nop
  0ac  0000010a02000000  r5 = fmin r0, r1
label5:
  0ad  005d910c612ca200  r7 = fmul r6, r4; r6 = fmin r3, r0; dm[i2 += m1] = r5; r1 = pm[i0 += m0]
  0ae  000002ea28000000  r5 = max r1, r4
  0af  8100000000000000  nop
  0b0  4e000000000000b4  if vs: jump 0x0b4
  0b1  0000000000000000  nop
  0b2  100003c6ac002480  if vc: r3 = fdep r5, r6; r2 = pm[i1 += m0]
  0b3  0240500001120000  if eq: r0 = fmul r1, r4; dm[i1 += m0] = r2
label6:
  0b4  4a000000000000b7  if le: jump 0x0b7
  0b5  000002ecce000000  r6 = max r6, r7
  0b6  0b4890c228002820  if le: r2 = mulfr r2, r4; r1 = fix r1; r4 = pm[i0 += m1]
label7:
  0b7  000000eaccbd0000  r5 = float r6; r7 = dm[i2 += m2]
  0b8  02dc91222b3360c0  if eq: r7 = mulhs r2, r4; r1 = fmax r1, r5; dm[i1 += m2] = r6; modify pm[i1 += m2]
  0b9  00889a0c84002c60  r2 = mul r2, r6; r6 = add r4, r2; r6 = pm[i0 += m3]
  0ba  044cd0cacf800000  if ne: r3 = fmul r3, r4; r5 = fix r6; modify dm[i0 += m0]
  0bb  60000000000000bd  do 0x0bd count 0
  0bc  2090000020000000  ldi y r4 = 0x20000000
label8:
  0bd  0000024e0ea68000  cmp r0, r7; r4 = dm[i3 += m1]
  0be  42000000000000c0  if eq: jump 0x0c0
  0bf  000002a2a68d0000  r1 = xor r5, r3; r1 = dm[i2 += m2]
label9:
  0c0  20d400000000ffff  ldi dm m1 = 0xffff
  0c1  60000001000000c3  do 0x0c3 count 1
  0c2  08000022478049a0  if ge: r1 = fadd r2, r3; modify dm[i0 += m0]; pm[i3 += m1] = r4
label10:
  0c3  000002a8491527e0  r4 = xor r2, r4; dm[i2 += m2] = r2; r3 = pm[i3 += m3]
  0c4  008d98000127a3a0  r3 = mul r6, r6; dm[i3 += m3] = r4; r1 = pm[i3 += m1]
  0c5  0e5dd2ae03878000  if vs: r7 = fmul r7, r4; r7 = xor r0, r1; modify dm[i3 += m3]
  0c6  00c98d24e2002dc0  r2 = mulhs r6, r3; r2 = fmax r7, r1; r6 = pm[i3 += m2]
  0c7  015ddc0000938000  r7 = mulfr r7, r7; r2 = dm[i1 += m3]
  0c8  2104000000000393  ldi pm i1 = 0x0393
  0c9  60000001000000ce  do 0x0ce count 1
  0ca  0000000000858000  r0 = dm[i2 += m3]
  0cb  60000002000000cd  do 0x0cd count 2
  0cc  00000060053caa40  fcmp r0, r2; dm[i2 += m1] = r7; r5 = pm[i0 += m2]
label12:
  0cd  0054cc00000020a0  r5 = fmul r3, r3; r0 = pm[i1 += m1]
label11:
  0ce  00580e8c250b8000  r6 = fmul r0, r3; r6 = or r1, r2; dm[i1 += m3] = r1
  0cf  000000c06a8e2440  r0 = fix r3; r1 = dm[i3 += m0]; r2 = pm[i0 += m2]
  0d0  0000000001850000  modify dm[i2 += m2]
  0d1  0088dbaea48b4b60  r2 = mul r3, r6; r7 = fext r5, r2; r1 = dm[i1 += m2]; pm[i2 += m3] = r5
  0d2  20dc000000000002  ldi dm m3 = 0x0002
  0d3  005c8800009026a0  r7 = fmul r2, r2; r2 = dm[i0 += m0]; r3 = pm[i1 += m1]
  0d4  000000ac071ac460  r6 = fneg r0; dm[i1 += m1] = r3; pm[i0 += m3] = r2
  0d5  10d81000013ea040  if vc: r6 = mulhs r0, r4; dm[i3 += m1] = r7; r0 = pm[i0 += m2]
  0d6  209400003f7fffff  ldi y r5 = 0x3f7fffff
  0d7  8160000000000000  nop
  0d8  000000a0e40026e0  r0 = fneg r7; r3 = pm[i1 += m3]
  0d9  2098000083f25c45  ldi y r6 = 0x83f25c45
  0da  00951c000123e000  r5 = mul r4, r7; dm[i1 += m3] = r4; modify pm[i0 += m0]
  0db  11990b080f04c000  if vc: r4 = abs r0; dm[i2 += m1] = r0; pm[i0 += m0] = r0
  0dc  0a00012480004c20  if le: r2 = fmax r4, r0; pm[i0 += m1] = r6
  0dd  40000000000000e0  jump 0x0e0
  0de  00c5410a0c000000  r1 = mulhs r5, r0; r5 = fmin r0, r6
  0df  0851048826a50000  if ge: r4 = fmul r4, r1; r4 = fabs r1; r4 = dm[i2 += m2]
label13:
  0e0  e75d52f76a92443a  nop (type 7)
  0e1  099c140001242860  if ge: dm[i2 += m0] = r4; r4 = pm[i0 += m3]
  0e2  038c1c8086000000  if eq: r0 = fabs r4
  0e3  0085040000004d20  r1 = mul r4, r1; pm[i2 += m1] = r6
  0e4  080003c08914ca40  if ge: r0 = fdep r4, r4; dm[i2 += m1] = r2; pm[i0 += m2] = r5
  0e5  000002e827810000  r4 = max r1, r3; modify dm[i0 += m2]
  0e6  02501400009aa860  if eq: r4 = fmul r0, r5; r3 = dm[i1 += m1]; r4 = pm[i0 += m3]
  0e7  20880000807fffff  ldi y r2 = 0x807fffff
  0e8  01d4440001362e40  dm[i3 += m0] = r6; r7 = pm[i0 += m2]
  0e9  000000ee48002340  r7 = float r2; r1 = pm[i2 += m2]
  0ea  210c0000000003e5  ldi pm i3 = 0x03e5
  0eb  60000002000000ec  do 0x0ec count 2
label14:
  0ec  000001060f29a4a0  r3 = fmin r0, r7; dm[i0 += m3] = r5; r2 = pm[i1 += m1]
  0ed  00000000013d61c0  dm[i2 += m2] = r7; modify pm[i3 += m2]
  0ee  0c445b4e6c8ee040  if gt: r1 = fmul r1, r6; r7 = lsh r3, r6; r1 = dm[i3 += m1]; modify pm[i0 += m2]
  0ef  20d0000000000003  ldi dm m0 = 0x0003
  0f0  0000000000000000  nop
  0f1  10dc080000a861e0  if vc: r7 = mulhs r0, r2; r5 = dm[i0 += m0]; modify pm[i3 += m3]
  0f2  051cc000000021c0  if ne: r7 = mulhu r3, r0; r0 = pm[i3 += m2]
  0f3  0798c0c82c89a0a0  if lt: r4 = fix r1; r1 = dm[i0 += m3]; r0 = pm[i1 += m1]
  0f4  00000000008a8000  r1 = dm[i1 += m1]
  0f5  0085900000000000  r1 = mul r6, r4
  0f6  60000002000000fb  do 0x0fb count 2
  0f7  00d403eec7858000  r5 = mulhs r0, r0; modify dm[i2 += m3]
  0f8  0040c00000ab2900  r0 = fmul r3, r0; r5 = dm[i1 += m2]; r4 = pm[i2 += m0]
  0f9  0000000000000000  nop
  0fa  0d41c208468f2660  if gt: r0 = mulfr r7, r0; r4 = add r2, r3; r1 = dm[i3 += m2]; r3 = pm[i0 += m3]
label15:
  0fb  000001008c0025a0  r0 = fmin r4, r6; r2 = pm[i3 += m1]
  0fc  0600002aec002020  if lt: r5 = fadd r7, r6; r0 = pm[i0 += m1]
  0fd  058508c60e002be0  if ne: r3 = fix r0; r5 = pm[i3 += m3]
  0fe  000003222a000000  r1 = pass r1
  0ff  0a85566800baa080  if le: r1 = mul r5, r5; r4 = and r0, r0; r7 = dm[i1 += m1]; r0 = pm[i1 += m0]
  100  20500000d9ddd984  ldi x r4 = 0xd9ddd984
  101  0115500000a7a7c0  r5 = mulhu r5, r4; r4 = dm[i3 += m3]; r3 = pm[i3 += m2]
  102  0194880000000000  nop
  103  0000000000b20000  r6 = dm[i1 += m0]
  104  0098c80000000000  r6 = mul r3, r2
  105  01941f88c0000000  r4 = rot r6, r0
  106  0d985022a183c6e0  if gt: r1 = fadd r5, r0; modify dm[i1 += m3]; pm[i1 += m3] = r3
  107  00cc8eea82000000  r3 = mulhs r2, r3; r5 = max r4, r1
  108  031cc50a4e8d0000  if eq: r7 = mulhu r3, r1; r5 = fmin r2, r7; r1 = dm[i2 += m2]
  109  4c0000000000010d  if gt: jump 0x10d
  10a  0000000000000000  nop
  10b  0091140000004d20  r4 = mul r4, r5; pm[i2 += m1] = r6
  10c  000000a8c5118000  r4 = fneg r6; dm[i0 += m3] = r2
label16:
  10d  20000000eb768ac1  ldi both r0 = 0xeb768ac1
  10e  80e0000000000000  nop
  10f  2100000000000353  ldi pm i0 = 0x0353
  110  0c0000c0cf82ad80  if gt: r0 = fix r6; modify dm[i1 += m1]; r6 = pm[i3 += m0]
  111  2110000000000000  ldi pm m0 = 0x0000
  112  6000000300000117  do 0x117 count 3
  113  0155c4000180e0e0  r5 = mulfr r7, r1; modify dm[i0 += m1]; modify pm[i1 += m3]
  114  6000000100000116  do 0x116 count 1
  115  0000006a02002e60  fcmp r0, r1; r7 = pm[i0 += m3]
label18:
  116  0000020c6ca7a060  r6 = add r3, r6; r4 = dm[i3 += m3]; r0 = pm[i0 += m3]
label17:
  117  01d4400000000000  nop
  118  209800003f800000  ldi y r6 = 0x3f800000
  119  0114cba44087aa00  r5 = mulhu r3, r2; r2 = fext r2, r0; r0 = dm[i3 += m3]; r5 = pm[i0 += m0]
  11a  200c0000000000df  ldi both r3 = 0x000000df
  11b  000002c640000000  r3 = min r2, r0
  11c  204c000080800000  ldi x r3 = 0x80800000
  11d  205000004b800000  ldi x r4 = 0x4b800000
  11e  0198c10807810000  r4 = fmin r0, r3; modify dm[i0 += m2]
  11f  0000028200000000  r1 = or r0, r0
  120  075dc8e8a1848000  if lt: r7 = mulfr r7, r2; r4 = float r5; modify dm[i2 += m1]
  121  00000000000023a0  r1 = pm[i3 += m1]
  122  000002a2e0000000  r1 = xor r7, r0
  123  20040000be61ee57  ldi both r1 = 0xbe61ee57
  124  00000088e2002140  r4 = fabs r7; r0 = pm[i2 += m2]
  125  000000000095a4e0  r2 = dm[i2 += m3]; r2 = pm[i1 += m3]
  126  0b9dd50805070000  if le: r4 = fmin r0, r2; dm[i3 += m2] = r0
  127  20c4000000000085  ldi dm i1 = 0x0085
  128  13080a40a485af40  if never: r2 = mulhu r0, r2; cmp r5, r2; r0 = dm[i2 += m3]; r7 = pm[i2 += m2]
  129  21c00000c8ea4c48  ldi none
  12a  00000024cd1c2320  r2 = fadd r6, r6; dm[i2 += m0] = r3; r1 = pm[i2 += m1]
  12b  4080000000000192  call 0x192
  12c  01d097e8ae818000  r0 = dm[i0 += m3]
  12d  01cd4c0001850000  modify dm[i2 += m2]
  12e  0000000000b3adc0  r6 = dm[i1 += m3]; r6 = pm[i3 += m2]
  12f  0c58dc4c0d288000  if gt: r6 = fmul r3, r7; r6 = fsub r0, r6; dm[i0 += m1] = r5
  130  0185c800011d8000  dm[i2 += m3] = r3
  131  01008762aaab6160  r0 = mulhu r2, r1; r1 = ash r5, r5; r5 = dm[i1 += m2]; modify pm[i2 += m3]
  132  201000004b800000  ldi both r4 = 0x4b800000
  133  000002ca6c000000  r5 = min r3, r6
  134  00000326ca0061c0  r3 = pass r6; modify pm[i3 += m2]
  135  015152e642b00000  r4 = mulfr r5, r4; r3 = max r2, r1; r6 = dm[i0 += m0]
  136  20140000b3800000  ldi both r5 = 0xb3800000
  137  00000064860040e0  fcmp r4, r3; pm[i1 += m3] = r0
  138  00000104ceb00000  r2 = fmin r6, r7; r6 = dm[i0 += m0]
  139  2040000034000000  ldi x r0 = 0x34000000
  13a  21c00000ecf093cd  ldi none
  13b  06881f286e000000  if lt: r2 = mul r0, r7; r4 = pass r3
  13c  01410762668921e0  r0 = mulfr r4, r1; r1 = ash r3, r3; r1 = dm[i0 += m2]; r0 = pm[i3 += m3]
  13d  018c18a602002080  r3 = fneg r0; r0 = pm[i1 += m0]
  13e  000002e0049d8000  r0 = max r0, r2; r3 = dm[i2 += m3]
  13f  6000000500000140  do 0x140 count 5
label19:
  140  00c90be6c4000000  r2 = mulhs r4, r2
  141  0680140001120000  if lt: r0 = mul r0, r5; dm[i1 += m0] = r2
  142  20dc000000000001  ldi dm m3 = 0x0001
  143  1000032206000000  if vc: r1 = pass r0
  144  0091540000000000  r4 = mul r5, r5
  145  0a0000000185e160  if le: modify dm[i2 += m3]; modify pm[i2 += m3]
  146  200c0000e6ab1886  ldi both r3 = 0xe6ab1886
  147  4480000000000199  if ne: call 0x199
  148  500000000000014b  if vc: jump 0x14b
  149  00404f2ea6000000  r0 = fmul r1, r3; r7 = pass r5
  14a  0000000000000000  nop
label20:
  14b  81a0000000000000  nop
  14c  20400000c0d2a308  ldi x r0 = 0xc0d2a308
  14d  0248800000000000  if eq: r2 = fmul r2, r0
  14e  4280000000000199  if eq: call 0x199
  14f  0151880000002100  r4 = mulfr r6, r2; r0 = pm[i2 += m0]
  150  2050000020000000  ldi x r4 = 0x20000000
  151  cbee8a93420f8a30  nop (type 6)
  152  4200000000000157  if eq: jump 0x157
  153  0090812202002160  r4 = mul r2, r0; r1 = fmax r0, r1; r0 = pm[i2 += m3]
  154  0000006ec2bf8000  fcmp r6, r1; r7 = dm[i3 += m3]
  155  0000000000aa8000  r5 = dm[i1 += m1]
  156  01d5940000000000  nop
label21:
  157  00000308e89128c0  r4 = abs r7; r2 = dm[i0 += m2]; r4 = pm[i1 += m2]
  158  13c1980000000000  nop
  159  4e0000000000015d  if vs: jump 0x15d
  15a  009d8eee0e000000  r7 = mul r6, r3; r7 = max r0, r7
  15b  0000000000888000  r1 = dm[i0 += m1]
  15c  060002608d860000  if lt: r0 = and r4, r6; modify dm[i3 += m0]
label22:
  15d  0000000000000000  nop
  15e  20d8000000000003  ldi dm m2 = 0x0003
  15f  4080000000000192  call 0x192
  160  0000004a6a000000  r5 = fsub r3, r5
  161  20980000bf45c41b  ldi y r6 = 0xbf45c41b
  162  000000a668902180  r3 = fneg r3; r2 = dm[i0 += m0]; r0 = pm[i3 += m0]
  163  6000000500000165  do 0x165 count 5
  164  205c0000c2ebbfad  ldi x r7 = 0xc2ebbfad
label23:
  165  204800003f1cfc3b  ldi x r2 = 0x3f1cfc3b
  166  21c000006927e1b1  ldi none
  167  8000000000000000  nop
  168  209000003e455525  ldi y r4 = 0x3e455525
  169  00000000009725c0  r2 = dm[i3 += m2]; r2 = pm[i3 += m2]
  16a  01c10c0000006020  modify pm[i0 += m1]
  16b  0051110eaf84a5a0  r4 = fmul r4, r4; r7 = fmin r5, r7; modify dm[i2 += m1]; r2 = pm[i3 += m1]
  16c  0c4d000001118000  if gt: r3 = fmul r4, r0; dm[i0 += m3] = r2
  16d  08484c0000004680  if ge: r2 = fmul r1, r3; pm[i1 += m0] = r3
  16e  000001044c002900  r2 = fmin r2, r6; r4 = pm[i2 += m0]
  16f  071c1f66ea0026e0  if lt: r7 = mulhu r0, r7; r3 = ash r7, r5; r3 = pm[i1 += m3]
  170  0051946e412da5c0  r4 = fmul r6, r5; fcmp r2, r0; dm[i2 += m3] = r5; r2 = pm[i3 += m2]
  171  0000008acf082a40  r5 = fabs r6; dm[i0 += m0] = r1; r5 = pm[i0 += m2]
  172  0000000000b528a0  r6 = dm[i2 += m2]; r4 = pm[i1 += m1]
  173  018c408c44000000  r6 = fabs r2
  174  0181900000000000  nop
  175  211c000000000003  ldi pm m3 = 0x0003
  176  060000e844be8000  if lt: r4 = float r2; r7 = dm[i3 += m1]
  177  2140000000000000  ldi dm brev = 0x0
  178  20c0000000000700  ldi dm i0 = 0x0700
  179  20d0000000000001  ldi dm m0 = 0x0001
  17a  20e0000000000000  ldi dm l0 = 0x0000
  17b  20f0000000000000  ldi dm b0 = 0x0000
  17c  0000000001000000  dm[i0 += m0] = r0
  17d  0000000001080000  dm[i0 += m0] = r1
  17e  0000000001100000  dm[i0 += m0] = r2
  17f  0000000001180000  dm[i0 += m0] = r3
  180  0000000001200000  dm[i0 += m0] = r4
  181  0000000001280000  dm[i0 += m0] = r5
  182  0000000001300000  dm[i0 += m0] = r6
  183  0000000001380000  dm[i0 += m0] = r7
  184  200c000000000001  ldi both r3 = 0x00000001
  185  2010000000000002  ldi both r4 = 0x00000002
  186  0000000000000000  nop
  187  0114cc0000000000  r5 = mulhu r3, r3
  188  0294cc0000000000  if eq: r5 = mul r3, r3
  189  0694d00000000000  if lt: r5 = mul r3, r4
  18a  0118cc0000000000  r6 = mulhu r3, r3
  18b  0e99100000000000  if vs: r6 = mul r4, r4
  18c  0000000000000000  nop
  18d  0000000000000000  nop
  18e  0000028aac000000  r5 = or r5, r6
  18f  0000000000000000  nop
  190  0000000001280000  dm[i0 += m0] = r5
  191  8040000000000000  halt
sub0:
  192  01c5c10a44000000  r5 = fmin r2, r2
  193  060003ca80000000  if lt: r5 = fdep r4, r0
  194  0000000000000000  nop
  195  000000000083c7e0  r0 = dm[i1 += m3]; pm[i3 += m3] = r3
  196  4080000000000199  call 0x199
  197  0000000000bd8000  r7 = dm[i2 += m3]
  198  4100000000000000  return
sub1:
  199  0040d00001842aa0  r0 = fmul r3, r4; modify dm[i2 += m0]; r5 = pm[i1 += m1]
  19a  00000126a9040000  r3 = fmax r5, r4; dm[i2 += m0] = r0
  19b  0000038c648a0000  r6 = rot r3, r2; r1 = dm[i1 += m0]
  19c  00000000012ba460  dm[i1 += m3] = r5; r2 = pm[i0 += m3]
  19d  00558becaa960000  r5 = fmul r6, r2; r2 = dm[i3 += m0]
  19e  4100000000000000  return
  300  3380000133800000  data
  301  b38000003f800001  data
  302  c20d567caaaaaaaa  data
  303  000000000000007f  data
  304  3f5cc796022e3daa  data
  305  b380000073e5976e  data
  306  be5cc41c40000000  data
  307  34000000c2ba7c32  data
  308  43289274c33caac5  data
  309  3f7ffffe33800000  data
  30a  ffffffffffff0000  data
  30b  0080000155555555  data
  30c  800000004b7fffff  data
  30d  400000000000001f  data
  30e  292e69900000001f  data
  30f  33800000430feb23  data
  310  0100000180000000  data
  311  c08c956c4b800000  data
  312  4f00000000001f03  data
  313  807fffff40000000  data
  314  007fffff3c01d485  data
  315  3e0317643f800000  data
  316  ffffffff3d3de797  data
  317  000000df4197cbda  data
  318  4243930c80000000  data
  319  ff80000000000021  data
  31a  3400000033800000  data
  31b  20000000420d30f4  data
  31c  4b7fffff5ea936e9  data
  31d  e3e6494100800000  data
  31e  bc360a7a4265278d  data
  31f  ced657ac40000000  data
  320  cf0000004222f7a1  data
  321  ffc000013cf0c4ff  data
  322  3f7fffff3d12b489  data
  323  007fffff00800001  data
  324  ffffffff3ffffffe  data
  325  000000df0000ffff  data
  326  dee0693a7f800001  data
  327  80000001c2124e55  data
  328  33800000ff800000  data
  329  3f800001c29c1afe  data
  32a  c0036ea21f800000  data
  32b  aaaaaaaa095bccd8  data
  32c  b3800000bc7f6938  data
  32d  7d0f4b73b3800000  data
  32e  3f7fffff3fc00000  data
  32f  203cec6f3f7fffff  data
  330  b285dd8200800000  data
  331  0000080580000000  data
  332  7f7fffffc0b7fa76  data
  333  0000ffffb3800000  data
  334  73000000ffff0000  data
  335  3db576e880000000  data
  336  e187297d34000000  data
  337  7f800000ffc00001  data
  338  3fc00000b3800000  data
  339  3fffffff80000000  data
  33a  8080000031979034  data
  33b  33800000ff800000  data
  33c  3380000000800000  data
  33d  00001f03ff800000  data
  33e  7f800001bf47843b  data
  33f  00001f03c1e5c245  data
  340  419ac27d00000080  data
  341  7fffffff4b800000  data
  342  00000000ffffffff  data
  343  000000214e4de162  data
  344  807fffff3d9c8e47  data
  345  7f8000007f800000  data
  346  4023e1ed00000080  data
  347  94f1969741bea31f  data
  348  3f80000200000001  data
  349  0000002100001f03  data
  34a  becd0fdc4b800001  data
  34b  0100000190153701  data
  34c  bf800000bc805a46  data
  34d  7f80000040000000  data
  34e  00000020c3265c7f  data
  34f  0100000180000000  data
  350  42770f47ffff0000  data
  351  3f80000180800000  data
  352  c11586d165aefba5  data
  353  c132ac7180000001  data
  354  800000004f000000  data
  355  4019f68d80000000  data
  356  3ddc9bb8425ff165  data
  357  ffff00007fffffff  data
  358  0000000180000001  data
  359  ff7fffff3db9dff7  data
  35a  c379219b3f800000  data
  35b  000000df3f800000  data
  35c  bc1b903300000805  data
  35d  3efb06413f800003  data
  35e  897eb30733800000  data
  35f  3f9c719040000000  data
  360  bf69399e3c62222a  data
  361  2000000040746a0b  data
  362  338000000000007f  data
  363  0000001f000000df  data
  364  7fffffff7f7fffff  data
  365  4b7fffffaaaaaaaa  data
  366  aaaaaaaaff800000  data
  367  3f800000ff800000  data
  368  7f800000c3046aad  data
  369  cf000000c1fac0e3  data
  36a  7f800001807fffff  data
  36b  bcb48cc933800000  data
  36c  4366857b7fffffff  data
  36d  3fbf451a3f7fffff  data
  36e  555555553c0f804a  data
  36f  00000001d4426d3e  data
  370  f8b246b034000000  data
  371  c186d0763e97bf80  data
  372  40e261bab3800000  data
  373  bea1ccbc7fffffff  data
  374  bdb916f5bcba3344  data
  375  9fadb62b3f800001  data
  376  b380000033800001  data
  377  63a01fc2bc2cb924  data
  378  807fffff3d4fce7e  data
  379  00001f0301000001  data
  37a  43152d2833800000  data
  37b  bf8000003f9a79f4  data
  37c  200000003f7ffffe  data
  37d  3f8000003fada216  data
  37e  3e1efcdf67d15278  data
  37f  010000017fffffff  data
  380  00001f03f800e604  data
  381  ff7fffff00000001  data
  382  3f80000100000021  data
  383  ffc00001b3800000  data
  384  010000013717449e  data
  385  4f000000a0af70f6  data
  386  400000023f800001  data
  387  c6bcc3f780000000  data
  388  34000000000000e0  data
  389  bf551cda8fb243a3  data
  38a  436d5a21816b4197  data
  38b  4b7fffff34000000  data
  38c  55555555429d7bc6  data
  38d  1f800000ee425663  data
  38e  7f7fffff7f7fffff  data
  38f  4b8000003f800001  data
  390  007fffff422eafdb  data
  391  ff7fffff34000000  data
  392  ea6b16cf54c786c3  data
  393  00000001437110f3  data
  394  408305dd211dea3f  data
  395  fb68a96740000000  data
  396  ec711519000000e0  data
  397  c0925053b3800000  data
  398  b3800000b3800000  data
  399  4136084dbdea4053  data
  39a  4058c31d41a2c3d3  data
  39b  4b7ffffd3f7fffff  data
  39c  000000213cb5aad2  data
  39d  cc6a304600000021  data
  39e  bfe58c2f00000080  data
  39f  c2d9e5db80000000  data
  3a0  42c58f354134b128  data
  3a1  3f800000423785e9  data
  3a2  34000000bf800000  data
  3a3  0000ffffc0de83c1  data
  3a4  abd4c923ffff0000  data
  3a5  00001f033f800000  data
  3a6  4b7fffff00800000  data
  3a7  b380000034000000  data
  3a8  00001f0342d11642  data
  3a9  4b8000013f8fc030  data
  3aa  bf8000003d0ed0c1  data
  3ab  41abd340c036067a  data
  3ac  ff800000bedcae30  data
  3ad  053e8e5c40000000  data
  3ae  c5e7deffb6c509ff  data
  3af  ffff000038963266  data
  3b0  3380000040000000  data
  3b1  4137b276007fffff  data
  3b2  4000000080000000  data
  3b3  3f7fffff3c16813a  data
  3b4  94a6fb0b000000e0  data
  3b5  ffc0000100001f03  data
  3b6  807fffff4b7fffff  data
  3b7  3400000000000000  data
  3b8  800000003f7fffff  data
  3b9  3fc00000bd1ea358  data
  3ba  000000014b7fffff  data
  3bb  00000001bf800000  data
  3bc  3f7fffff41950869  data
  3bd  bf800000cf000000  data
  3be  b9882d0c84187201  data
  3bf  808000003ee9d4d7  data
  3c0  0000001f3f7fffff  data
  3c1  400000007f800000  data
  3c2  807fffffc0fb8b6a  data
  3c3  0000007f80000001  data
  3c4  00000805807fffff  data
  3c5  cf0000002f6a4ed8  data
  3c6  1f80000040000000  data
  3c7  4002e5ab007fffff  data
  3c8  8080000000000021  data
  3c9  be76235bc08ac528  data
  3ca  25965bcf407da1d7  data
  3cb  00000001c2187a42  data
  3cc  b50901fcc03650a1  data
  3cd  fae71de9b3800000  data
  3ce  4f000000bfd4e2e9  data
  3cf  7f800001007fffff  data
  3d0  340000004021f2eb  data
  3d1  5555555534000000  data
  3d2  ff181bca00800000  data
  3d3  cf000000c16b148d  data
  3d4  3400000040000000  data
  3d5  000000213f7fffff  data
  3d6  3ef61f3cffff0000  data
  3d7  40000000c3d4378d  data
  3d8  000000e000000080  data
  3d9  bfae70f600000000  data
  3da  92bd40c27fffffff  data
  3db  00000001bf2f5a7c  data
  3dc  0000ffff00000000  data
  3dd  3f7fffffffc00001  data
  3de  010000014b800000  data
  3df  00000080c22f1129  data
  3e0  c2e485fbffc00001  data
  3e1  035bb7e800000001  data
  3e2  7300000034000000  data
  3e3  bcc4406ab3800000  data
  3e4  be2673f73f800001  data
  3e5  c28a8dcd4b800000  data
  3e6  bed7e7647fc00000  data
  3e7  7be71f5fcf000000  data
  3e8  000000e07059c01b  data
  3e9  4b800000bcbe4286  data
  3ea  42bf3a508e721dc6  data
  3eb  3f800000bfe5982a  data
  3ec  ffffffffb6afb472  data
  3ed  dae68691407ed216  data
  3ee  437e5fe140000000  data
  3ef  1696103c3e222a1f  data
  3f0  3400000040b82da6  data
  3f1  7f7fffff7fffffff  data
  3f2  bf800000be3342b7  data
  3f3  3ea106da00000080  data
  3f4  332a77ba000000e0  data
  3f5  33800000cf000000  data
  3f6  5555555573000000  data
  3f7  3fc000007fc00000  data
  3f8  399122493f7fffff  data
  3f9  3fe3abe834000000  data
  3fa  efecd475bf53d217  data
  3fb  000000018328bdc6  data
  3fc  0000002100800001  data
  3fd  bb83541f3e093fa3  data
  3fe  3fc00000ffc00001  data
  3ff  a2a0e0eb3f800003  data
