// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c0000000000742  ldi dm i0 = 0x0742
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c4000000000788  ldi dm i1 = 0x0788
  045  20e4000000000015  ldi dm l1 = 0x0015
  046  20f4000000000780  ldi dm b1 = 0x0780
  047  20c800000000e1e5  ldi dm i2 = 0xe1e5
  048  20e8000000000008  ldi dm l2 = 0x0008
  049  20f80000000007c0  ldi dm b2 = 0x07c0
  04a  20cc0000000007e6  ldi dm i3 = 0x07e6
  04b  20ec000000000000  ldi dm l3 = 0x0000
  04c  20fc000000000000  ldi dm b3 = 0x0000
  04d  20d000000000fffd  ldi dm m0 = 0xfffd
  04e  20d400000000fffd  ldi dm m1 = 0xfffd
  04f  20d800000000fffe  ldi dm m2 = 0xfffe
  050  20dc000000000002  ldi dm m3 = 0x0002
  051  2140000000000004  ldi dm brev = 0x4
  052  210000000000024b  ldi pm i0 = 0x024b
  053  2120000000000000  ldi pm l0 = 0x0000
  054  2130000000000000  ldi pm b0 = 0x0000
  055  2104000000000281  ldi pm i1 = 0x0281
  056  2124000000000009  ldi pm l1 = 0x0009
  057  2134000000000280  ldi pm b1 = 0x0280
  058  210800000000f9a6  ldi pm i2 = 0xf9a6
  059  2128000000000008  ldi pm l2 = 0x0008
  05a  21380000000002c0  ldi pm b2 = 0x02c0
  05b  210c0000000002e1  ldi pm i3 = 0x02e1
  05c  212c000000000000  ldi pm l3 = 0x0000
  05d  213c000000000000  ldi pm b3 = 0x0000
  05e  211000000000ffff  ldi pm m0 = 0xffff
  05f  211400000000ffff  ldi pm m1 = 0xffff
  060  2118000000000003  ldi pm m2 = 0x0003
  061  211c00000000fffd  ldi pm m3 = 0xfffd
  062  2180000000000004  ldi pm brev = 0x4
  063  204000007fc00000  ldi x r0 = 0x7fc00000
  064  20800000709754a2  ldi y r0 = 0x709754a2
  065  20440000bcdf31cb  ldi x r1 = 0xbcdf31cb
  066  208400007f7fffff  ldi y r1 = 0x7f7fffff
  067  204800000000ffff  ldi x r2 = 0x0000ffff
  068  208800003f800001  ldi y r2 = 0x3f800001
  069  204c00003f800000  ldi x r3 = 0x3f800000
  06a  208c00004b800000  ldi y r3 = 0x4b800000
  06b  20500000000000e0  ldi x r4 = 0x000000e0
  06c  209000003fc00000  ldi y r4 = 0x3fc00000
  06d  20540000410484df  ldi x r5 = 0x410484df
  06e  2094000055555555  ldi y r5 = 0x55555555
  06f  205800003f7fffff  ldi x r6 = 0x3f7fffff
  070  20980000cf000000  ldi y r6 = 0xcf000000
  071  205c000041b27ba6  ldi x r7 = 0x41b27ba6
  072  209c00007fffffff  ldi y r7 = 0x7fffffff
  073  0000000000000000  nop
  074  0000000000000000  nop
  075  0000024000000000  cmp r0, r0
  076  20540000ffffffff  ldi x r5 = 0xffffffff
  077  81e0000000000000  nop
  078  0000000000002660  r3 = pm[i0 += m3]
  079  000002a66c000000  r3 = xor r3, r6
  07a  200c000034000000  ldi both r3 = 0x34000000
  07b  000000488c858000  r4 = fsub r4, r6; r0 = dm[i2 += m3]
  07c  019d442c0a002d40  r6 = fadd r0, r5; r6 = pm[i2 += m2]
  07d  4a00000000000082  if le: jump 0x082
  07e  06000000000027c0  if lt: r3 = pm[i3 += m2]
  07f  08491c28ee000000  if ge: r2 = fmul r4, r7; r4 = fadd r7, r7
  080  06000000009c8000  if lt: r3 = dm[i2 += m1]
  081  000000caa1238000  r5 = fix r5; dm[i1 += m3] = r4
label1:
  082  0ed8d12e42000000  if vs: r6 = mulhs r3, r4; r7 = fmax r2, r1
  083  20c4000000000789  ldi dm i1 = 0x0789
  084  01d00c0000804a40  r0 = dm[i0 += m0]; pm[i0 += m2] = r5
  085  01140d048e000000  r5 = mulhu r0, r3; r2 = fmin r4, r7
  086  0000000000a9a940  r5 = dm[i0 += m3]; r4 = pm[i2 += m2]
  087  01494268e20042c0  r2 = mulfr r5, r0; r4 = and r7, r1; pm[i1 += m2] = r1
  088  460000000000008b  if lt: jump 0x08b
  089  01845ce04d3c27a0  r0 = float r2; dm[i2 += m0] = r7; r3 = pm[i3 += m1]
  08a  0000030a87394e00  r5 = abs r4; dm[i0 += m2] = r7; pm[i0 += m0] = r7
label2:
  08b  018918c2ce0026c0  r1 = fix r6; r3 = pm[i1 += m2]
  08c  6000000500000090  do 0x090 count 5
  08d  0000000001348000  dm[i2 += m1] = r6
  08e  204c0000c07bd000  ldi x r3 = 0xc07bd000
  08f  0000002840000000  r4 = fadd r2, r0
label3:
  090  000002882f818000  r4 = or r1, r7; modify dm[i0 += m3]
  091  0000004882b30000  r4 = fsub r4, r1; r6 = dm[i1 += m2]
  092  138c100000000000  nop
  093  4a00000000000095  if le: jump 0x095
  094  00d05422c986a620  r4 = mulhs r1, r5; r1 = fadd r6, r4; modify dm[i3 += m1]; r3 = pm[i0 += m1]
label4:
  095  4400000000000098  if ne: jump 0x098
  096  004c5ca680006020  r3 = fmul r1, r7; r3 = fneg r4; modify pm[i0 += m1]
  097  00000000000020e0  r0 = pm[i1 += m3]
label5:
  098  600000030000009c  do 0x09c count 3
  099  00c0d4ce4cba0000  r0 = mulhs r3, r5; r7 = fix r2; r7 = dm[i1 += m0]
  09a  0000000000a54360  r4 = dm[i2 += m2]; pm[i2 += m3] = r1
  09b  2094000033800001  ldi y r5 = 0x33800001
label6:
  09c  0118cca2c40040e0  r6 = mulhu r3, r3; r1 = fneg r6; pm[i1 += m3] = r0
  09d  600000040000009f  do 0x09f count 4
  09e  0000000000000000  nop
label7:
  09f  004154e8c0000000  r0 = fmul r5, r5; r4 = float r6
  0a0  0980812e231f8000  if ge: r7 = fmax r1, r1; dm[i3 += m3] = r3
  0a1  00404b0268a50000  r0 = fmul r1, r2; r1 = abs r3; r4 = dm[i2 += m2]
  0a2  014942ee2d81c420  r2 = mulfr r5, r0; r7 = max r1, r6; modify dm[i0 += m3]; pm[i0 += m1] = r2
  0a3  0400000001820000  if ne: modify dm[i1 += m0]
  0a4  025058ce86b1a320  if eq: r4 = fmul r1, r6; r7 = fix r4; r6 = dm[i0 += m3]; r1 = pm[i2 += m1]
  0a5  0000000000002940  r4 = pm[i2 += m2]
  0a6  000002a820000000  r4 = xor r1, r0
  0a7  2010000000001f03  ldi both r4 = 0x00001f03
  0a8  0081502688a9aae0  r0 = mul r5, r4; r3 = fadd r4, r4; r5 = dm[i0 += m3]; r5 = pm[i1 += m3]
  0a9  01cdc6c223338000  r1 = min r1, r1; dm[i1 += m3] = r6
  0aa  60000000000000ae  do 0x0ae count 0
  0ab  0c00038288000000  if gt: r1 = rot r4, r4
  0ac  2058000040000000  ldi x r6 = 0x40000000
  0ad  200c0000000000e0  ldi both r3 = 0x000000e0
label8:
  0ae  00000000013facc0  dm[i3 += m3] = r7; r6 = pm[i1 += m2]
  0af  211c00000000fffd  ldi pm m3 = 0xfffd
  0b0  448000000000019f  if ne: call 0x19f
  0b1  60000004000000b4  do 0x0b4 count 4
  0b2  205c0000c1269800  ldi x r7 = 0xc1269800
  0b3  0000008e408e8000  r7 = fabs r2; r1 = dm[i3 += m1]
label9:
  0b4  205c0000ffffffff  ldi x r7 = 0xffffffff
  0b5  0000000001188000  dm[i0 += m1] = r3
  0b6  60000001000000b8  do 0x0b8 count 1
  0b7  1000034c6a000000  if vc: r6 = lsh r3, r5
label10:
  0b8  0e00004067172ea0  if vs: r0 = fsub r3, r3; dm[i3 += m2] = r2; r7 = pm[i1 += m1]
  0b9  8000000000000000  nop
  0ba  000000000182afa0  modify dm[i1 += m1]; r7 = pm[i3 += m1]
  0bb  2018000033800001  ldi both r6 = 0x33800001
  0bc  00c40c6c62002ac0  r1 = mulhs r0, r3; fcmp r3, r1; r5 = pm[i1 += m2]
  0bd  81a0000000000000  nop
  0be  0114c680c4b42e40  r5 = mulhu r3, r1; r0 = or r6, r2; r6 = dm[i2 += m0]; r7 = pm[i0 += m2]
  0bf  0c0002c882002a60  if gt: r4 = min r4, r1; r5 = pm[i0 += m3]
  0c0  4c000000000000c2  if gt: jump 0x0c2
  0c1  035483640a000000  if eq: r5 = mulfr r2, r0; r2 = ash r0, r5
label11:
  0c2  0c44562804000000  if gt: r1 = fmul r1, r5; r4 = sub r0, r2
  0c3  0000032ea6002a20  r7 = pass r5; r5 = pm[i0 += m1]
  0c4  000003cecd2d8000  r7 = fdep r6, r6; dm[i2 += m3] = r5
  0c5  2108000000004d2a  ldi pm i2 = 0x4d2a
  0c6  4c80000000000198  if gt: call 0x198
  0c7  00000000000025c0  r2 = pm[i3 += m2]
  0c8  000002a4ce000000  r2 = xor r6, r7
  0c9  20080000660153ca  ldi both r2 = 0x660153ca
  0ca  20c400000000078f  ldi dm i1 = 0x078f
  0cb  000003ec493a8000  dm[i1 += m1] = r7
  0cc  210800000000d7d3  ldi pm i2 = 0xd7d3
  0cd  06000040cb3dc6a0  if lt: r0 = fsub r6, r5; dm[i2 += m3] = r7; pm[i1 += m1] = r3
  0ce  204c00003ee1c4f4  ldi x r3 = 0x3ee1c4f4
  0cf  0e8c90600706e100  if vs: r3 = mul r2, r4; fcmp r0, r3; dm[i3 += m1] = r0; modify pm[i2 += m0]
  0d0  b9d7ddc3ed245b63  nop (type 5)
  0d1  0000000000ad0000  r5 = dm[i2 += m2]
  0d2  0094c40000000000  r5 = mul r3, r1
  0d3  0000004c0c8a8000  r6 = fsub r0, r6; r1 = dm[i1 += m1]
  0d4  8000000000000000  nop
  0d5  211c00000000fffd  ldi pm m3 = 0xfffd
  0d6  0000000000002a80  r5 = pm[i1 += m0]
  0d7  000002aaee000000  r5 = xor r7, r7
  0d8  201400004b7fffff  ldi both r5 = 0x4b7fffff
  0d9  01d9152a46b28000  r5 = fmax r2, r3; r6 = dm[i1 += m1]
  0da  0c000128e6004240  if gt: r4 = fmax r7, r3; pm[i0 += m2] = r1
  0db  0000026664a68000  r3 = and r3, r2; r4 = dm[i3 += m1]
  0dc  05d9080000bd4320  if ne: r7 = dm[i2 += m2]; pm[i2 += m1] = r1
  0dd  00000360e91a0000  r0 = ash r7, r4; dm[i1 += m0] = r3
  0de  00401000000028c0  r0 = fmul r0, r4; r4 = pm[i1 += m2]
  0df  44000000000000e2  if ne: jump 0x0e2
  0e0  0000034cae000000  r6 = lsh r5, r7
  0e1  0050d2c84cbf0000  r4 = fmul r3, r4; r4 = min r2, r6; r7 = dm[i3 += m2]
label12:
  0e2  0000000000000000  nop
  0e3  2098000000000000  ldi y r6 = 0x00000000
  0e4  025d94c68d23cc40  if eq: r7 = fmul r6, r5; r3 = fix r4; dm[i1 += m3] = r4; pm[i0 += m2] = r6
  0e5  005c0548ad0c8000  r7 = fmul r0, r1; dm[i2 += m1] = r1
  0e6  0000000000002c60  r6 = pm[i0 += m3]
  0e7  00d8580000000000  r6 = mulhs r1, r6
  0e8  204800001f800000  ldi x r2 = 0x1f800000
  0e9  06488ac6ee8325e0  if lt: r2 = fmul r2, r2; r3 = min r7, r7; r0 = dm[i1 += m2]; r2 = pm[i3 += m3]
  0ea  0000000000938000  r2 = dm[i1 += m3]
  0eb  60000005000000ed  do 0x0ed count 5
  0ec  00c5c8c406004ce0  r1 = mulhs r7, r2; r2 = fix r0; pm[i1 += m3] = r6
label13:
  0ed  201000007f800000  ldi both r4 = 0x7f800000
  0ee  005d8800009a8000  r7 = fmul r6, r2; r3 = dm[i1 += m1]
  0ef  60000005000000f2  do 0x0f2 count 5
  0f0  09c8814202000000  nop
  0f1  00000062ec948000  fcmp r7, r6; r2 = dm[i2 += m1]
label14:
  0f2  1200036a8f85a480  if never: r5 = ash r4, r7; modify dm[i2 += m3]; r2 = pm[i1 += m0]
  0f3  0048526a232e8000  r2 = fmul r1, r4; r5 = and r1, r1; dm[i3 += m1] = r5
  0f4  200400006ec25695  ldi both r1 = 0x6ec25695
  0f5  0e5c1b8a4d1ac480  if vs: r7 = fmul r0, r6; r5 = rot r2, r6; dm[i1 += m1] = r3; pm[i1 += m0] = r2
  0f6  8160000000000000  nop
  0f7  0055952cae000000  r5 = fmul r6, r5; r6 = fmax r5, r7
  0f8  0ddd1ba640002220  if gt: r3 = fext r2, r0; r1 = pm[i0 += m1]
  0f9  50000000000000fc  if vc: jump 0x0fc
  0fa  0248080000000000  if eq: r2 = fmul r0, r2
  0fb  120003648c0060c0  if never: r2 = ash r4, r6; modify pm[i1 += m2]
label15:
  0fc  0085040000004c60  r1 = mul r4, r1; pm[i0 += m3] = r6
  0fd  21c00000d58608ae  ldi none
  0fe  060000220c8aa2e0  if lt: r1 = fadd r0, r6; r1 = dm[i1 += m1]; r1 = pm[i1 += m3]
  0ff  000000000121c800  dm[i0 += m3] = r4; pm[i0 += m0] = r4
  100  20d000000000fffe  ldi dm m0 = 0xfffe
  101  00d9508e6c004280  r6 = mulhs r5, r4; r7 = fabs r3; pm[i1 += m0] = r1
  102  0000000000ab2b00  r5 = dm[i1 += m2]; r5 = pm[i2 += m0]
  103  205c0000c1491000  ldi x r7 = 0xc1491000
  104  20580000f9b9e81f  ldi x r6 = 0xf9b9e81f
  105  00d5c4c808004800  r5 = mulhs r7, r1; r4 = fix r0; pm[i0 += m0] = r4
  106  0000000000902580  r2 = dm[i0 += m0]; r2 = pm[i3 += m0]
  107  01c0434e209f8000  r7 = lsh r1, r0; r3 = dm[i3 += m3]
  108  20940000bf15ffa6  ldi y r5 = 0xbf15ffa6
  109  208000003d195e22  ldi y r0 = 0x3d195e22
  10a  0054080000a7a480  r5 = fmul r0, r2; r4 = dm[i3 += m3]; r2 = pm[i1 += m0]
  10b  0ec5440000006020  if vs: r1 = mulhs r5, r1; modify pm[i0 += m1]
  10c  600000040000010e  do 0x10e count 4
  10d  0600014ee2004480  if lt: pm[i1 += m0] = r2
label16:
  10e  070dd800000020c0  if lt: r3 = mulhu r7, r6; r0 = pm[i1 += m2]
  10f  4080000000000198  call 0x198
  110  000000e80c0060c0  r4 = float r0; modify pm[i1 += m2]
  111  00d0410060bf4980  r4 = mulhs r1, r0; r0 = fmin r3, r0; r7 = dm[i3 += m2]; pm[i3 += m0] = r4
  112  0a00000000006080  if le: modify pm[i1 += m0]
  113  4a00000000000117  if le: jump 0x117
  114  0a0000c24eb00000  if le: r1 = fix r2; r6 = dm[i0 += m0]
  115  0c0000a8890a8000  if gt: r4 = fneg r4; dm[i1 += m1] = r1
  116  0800024c23290000  if ge: cmp r1, r1; dm[i0 += m2] = r5
label17:
  117  600000040000011b  do 0x11b count 4
  118  06c4090cc8002ac0  if lt: r1 = mulhs r0, r2; r6 = fmin r6, r4; r5 = pm[i1 += m2]
  119  00480a4e82bc41e0  r2 = fmul r0, r2; cmp r4, r1; r7 = dm[i2 += m0]; pm[i3 += m3] = r0
  11a  0188d82ac90f0000  r5 = fadd r6, r4; dm[i3 += m2] = r1
label18:
  11b  20540000000000df  ldi x r5 = 0x000000df
  11c  0080db428c000000  r0 = mul r3, r6; r1 = lsh r4, r6
  11d  00444840ac000000  r1 = fmul r1, r2; r0 = fsub r5, r6
  11e  020000000185a7a0  if eq: modify dm[i2 += m3]; r3 = pm[i3 += m1]
  11f  0181008663248000  r3 = fabs r3; dm[i2 += m1] = r4
  120  008457a20292aba0  r1 = mul r1, r5; r1 = fext r0, r1; r2 = dm[i1 += m1]; r5 = pm[i3 += m1]
  121  125c500000002be0  if never: r7 = fmul r1, r4; r5 = pm[i3 += m3]
  122  080000846a8c29e0  if ge: r2 = fabs r3; r1 = dm[i2 += m0]; r4 = pm[i3 += m3]
  123  00508842acb94020  r4 = fmul r2, r2; r1 = fsub r5, r6; r7 = dm[i0 += m2]; pm[i0 += m1] = r0
  124  00000042649aa280  r1 = fsub r3, r2; r3 = dm[i1 += m1]; r1 = pm[i1 += m0]
  125  200c0000914693f6  ldi both r3 = 0x914693f6
  126  4a00000000000129  if le: jump 0x129
  127  0000006a211cc340  fcmp r1, r0; dm[i2 += m1] = r3; pm[i2 += m2] = r1
  128  0000008422000000  r2 = fabs r1
label19:
  129  4e0000000000012d  if vs: jump 0x12d
  12a  0000000000a50000  r4 = dm[i2 += m2]
  12b  00448c0001866140  r1 = fmul r2, r3; modify dm[i3 += m0]; modify pm[i2 += m2]
  12c  100003a2ce83aae0  if vc: r1 = fext r6, r7; r0 = dm[i1 += m3]; r5 = pm[i1 += m3]
label20:
  12d  6000000000000132  do 0x132 count 0
  12e  208c00004b800001  ldi y r3 = 0x4b800001
  12f  12c54660a8ae8000  if never: r1 = mulhs r5, r1; r0 = and r5, r4; r5 = dm[i3 += m1]
  130  0000020a832928c0  r5 = add r4, r1; dm[i0 += m2] = r5; r4 = pm[i1 += m2]
  131  0000026ec681a320  r7 = and r6, r3; r0 = dm[i0 += m3]; r1 = pm[i2 += m1]
label21:
  132  00514c0000004240  r4 = fmul r5, r3; pm[i0 += m2] = r1
  133  00000000009b0000  r3 = dm[i1 += m2]
  134  008c100000000000  r3 = mul r0, r4
  135  0180940000000000  nop
  136  0051900001810000  r4 = fmul r6, r4; modify dm[i0 += m2]
  137  06c49c0001398000  if lt: r1 = mulhs r2, r7; dm[i0 += m3] = r7
  138  10000088acba8000  if vc: r4 = fabs r5; r7 = dm[i1 += m1]
  139  0044cf08ce002aa0  r1 = fmul r3, r3; r4 = abs r6; r5 = pm[i1 += m1]
  13a  00509fe0a48b8000  r4 = fmul r2, r7; r1 = dm[i1 += m3]
  13b  480000000000013f  if ge: jump 0x13f
  13c  07995c0000990000  if lt: r3 = dm[i0 += m2]
  13d  0098984aae9da0e0  r6 = mul r2, r6; r5 = fsub r5, r7; r3 = dm[i2 += m3]; r0 = pm[i1 += m3]
  13e  09c842e882838000  if ge: r4 = max r4, r1; r0 = dm[i1 += m3]
label22:
  13f  11d14000009d6060  if vc: r3 = dm[i2 += m2]; modify pm[i0 += m3]
  140  040000240c000000  if ne: r2 = fadd r0, r6
  141  0119082648000000  r6 = mulhu r4, r2; r3 = fadd r2, r4
  142  6000000400000145  do 0x145 count 4
  143  0200012e4cb30000  if eq: r7 = fmax r2, r6; r6 = dm[i1 += m2]
  144  2008000034000000  ldi both r2 = 0x34000000
label23:
  145  0a00000000004b60  if le: pm[i2 += m3] = r5
  146  1200022626000000  if never: r3 = sub r1, r3
  147  0e4181002a000000  if vs: r0 = fmul r6, r0; r0 = fmin r1, r5
  148  20940000f22a89c7  ldi y r5 = 0xf22a89c7
  149  0141400000926020  r0 = mulfr r5, r0; r2 = dm[i1 += m0]; modify pm[i0 += m1]
  14a  600000020000014c  do 0x14c count 2
  14b  00955bea6b360000  r5 = mul r5, r6; dm[i3 += m0] = r6
label24:
  14c  005d140000000000  r7 = fmul r4, r5
  14d  00000304ee982000  r2 = abs r7; r3 = dm[i0 += m0]; r0 = pm[i0 += m0]
  14e  018548c6ac004a40  r3 = fix r5; pm[i0 += m2] = r5
  14f  0000000000000000  nop
  150  0400000000000000  nop
  151  201c00003f800001  ldi both r7 = 0x3f800001
  152  0000002ea2a38000  r7 = fadd r5, r1; r4 = dm[i1 += m3]
  153  0e00012a6c9b0000  if vs: r5 = fmax r3, r6; r3 = dm[i1 += m2]
  154  210800000000344c  ldi pm i2 = 0x344c
  155  4c00000000000158  if gt: jump 0x158
  156  00d11c80a4000000  r4 = mulhs r4, r7; r0 = fabs r5
  157  00948c0000ac8000  r5 = mul r2, r3; r5 = dm[i2 += m1]
label25:
  158  20900000c0958c00  ldi y r4 = 0xc0958c00
  159  209800007f800001  ldi y r6 = 0x7f800001
  15a  0698440000808000  if lt: r6 = mul r1, r1; r0 = dm[i0 += m1]
  15b  0141c4c68a0022a0  r0 = mulfr r7, r1; r3 = fix r4; r1 = pm[i1 += m1]
  15c  000000ce451726e0  r7 = fix r2; dm[i3 += m2] = r2; r3 = pm[i1 += m3]
  15d  4a00000000000160  if le: jump 0x160
  15e  08000000009d0000  if ge: r3 = dm[i2 += m2]
  15f  000002e40187ace0  r2 = max r0, r0; modify dm[i3 += m3]; r6 = pm[i1 += m3]
label26:
  160  0000000000000000  nop
  161  21c00000ccdcbab1  ldi none
  162  00514800000024a0  r4 = fmul r5, r2; r2 = pm[i1 += m1]
  163  000000a60c006020  r3 = fneg r0; modify pm[i0 += m1]
  164  4000000000000169  jump 0x169
  165  0759c80000006160  if lt: r6 = mulfr r7, r2; modify pm[i2 += m3]
  166  0058d40000004e40  r6 = fmul r3, r5; pm[i0 += m2] = r7
  167  0200000000000000  nop
  168  004410a62a002c60  r1 = fmul r0, r4; r3 = fneg r1; r6 = pm[i0 += m3]
label27:
  169  0000000001804d20  modify dm[i0 += m0]; pm[i2 += m1] = r6
  16a  0084cca840b90000  r1 = mul r3, r3; r4 = fneg r2; r7 = dm[i0 += m2]
  16b  000000000080a0c0  r0 = dm[i0 += m1]; r0 = pm[i1 += m2]
  16c  0159412e68000000  r6 = mulfr r5, r0; r7 = fmax r3, r4
  16d  2010000073000000  ldi both r4 = 0x73000000
  16e  01dcc78648000000  r3 = rot r2, r4
  16f  0000000000000000  nop
  170  00451000008b2b80  r1 = fmul r4, r4; r1 = dm[i1 += m2]; r5 = pm[i3 += m0]
  171  12588b680780a160  if never: r6 = fmul r2, r2; r4 = ash r0, r3; modify dm[i0 += m1]; r0 = pm[i2 += m3]
  172  20d8000000000002  ldi dm m2 = 0x0002
  173  0000000000000000  nop
  174  0000010a00b6c5e0  r5 = fmin r0, r0; r6 = dm[i3 += m1]; pm[i3 += m3] = r2
  175  0a41980000002220  if le: r0 = fmul r6, r6; r1 = pm[i0 += m1]
  176  0141880000000000  r0 = mulfr r6, r2
  177  600000050000017c  do 0x17c count 5
  178  0151cce0cb208000  r4 = mulfr r7, r3; r0 = float r6; dm[i0 += m1] = r4
  179  600000010000017b  do 0x17b count 1
  17a  00890828a6000000  r2 = mul r4, r2; r4 = fadd r5, r3
label29:
  17b  065147c64caf8000  if lt: r4 = fmul r5, r1; r3 = fdep r2, r6; r5 = dm[i3 += m3]
label28:
  17c  0000000001050000  dm[i2 += m2] = r0
  17d  2140000000000000  ldi dm brev = 0x0
  17e  20c0000000000300  ldi dm i0 = 0x0300
  17f  20d0000000000001  ldi dm m0 = 0x0001
  180  20e0000000000000  ldi dm l0 = 0x0000
  181  20f0000000000000  ldi dm b0 = 0x0000
  182  0000000001000000  dm[i0 += m0] = r0
  183  0000000001080000  dm[i0 += m0] = r1
  184  0000000001100000  dm[i0 += m0] = r2
  185  0000000001180000  dm[i0 += m0] = r3
  186  0000000001200000  dm[i0 += m0] = r4
  187  0000000001280000  dm[i0 += m0] = r5
  188  0000000001300000  dm[i0 += m0] = r6
  189  0000000001380000  dm[i0 += m0] = r7
  18a  200c000000000001  ldi both r3 = 0x00000001
  18b  2010000000000002  ldi both r4 = 0x00000002
  18c  0000000000000000  nop
  18d  0114cc0000000000  r5 = mulhu r3, r3
  18e  0294cc0000000000  if eq: r5 = mul r3, r3
  18f  0694d00000000000  if lt: r5 = mul r3, r4
  190  0118cc0000000000  r6 = mulhu r3, r3
  191  0e99100000000000  if vs: r6 = mul r4, r4
  192  0000000000000000  nop
  193  0000000000000000  nop
  194  0000028aac000000  r5 = or r5, r6
  195  0000000000000000  nop
  196  0000000001280000  dm[i0 += m0] = r5
  197  8040000000000000  halt
sub0:
  198  0048c0e043294b40  r2 = fmul r3, r0; r0 = float r2; dm[i0 += m2] = r5; pm[i2 += m2] = r5
  199  0000000000002600  r3 = pm[i0 += m0]
  19a  0044c628c2942d00  r1 = fmul r3, r1; r4 = sub r6, r1; r2 = dm[i2 += m0]; r6 = pm[i2 += m0]
  19b  0000000001800000  modify dm[i0 += m0]
  19c  408000000000019f  call 0x19f
  19d  060003c0e8000000  if lt: r0 = fdep r7, r4
  19e  4100000000000000  return
sub1:
  19f  00d4dbec409e2680  r5 = mulhs r3, r6; r3 = dm[i3 += m0]; r3 = pm[i1 += m0]
  1a0  0600032862004de0  if lt: r4 = pass r3; pm[i3 += m3] = r6
  1a1  000000a0ac004120  r0 = fneg r5; pm[i2 += m1] = r0
  1a2  0000002a45002020  r5 = fadd r2, r2; dm[i0 += m0] = r0; r0 = pm[i0 += m1]
  1a3  4100000000000000  return
  200  000000dfaf6f8e06  data
  201  0000001f000000df  data
  202  7fffffff20000000  data
  203  0080000100000080  data
  204  3f80000080000000  data
  205  8080000080000001  data
  206  00001f03bf36ab01  data
  207  04f64c1600000001  data
  208  cf00000040000000  data
  209  4b80000033800000  data
  20a  215d058b00000805  data
  20b  920858efbf800000  data
  20c  418dd16955555555  data
  20d  0000002180000001  data
  20e  000000009d10dcf3  data
  20f  3e21300034000000  data
  210  00800000bf800000  data
  211  3f800003bf2b26da  data
  212  c26fea8033800000  data
  213  3f80000141400fe4  data
  214  3f7fffffc2d797df  data
  215  4f0000004b800000  data
  216  ffff00007f800001  data
  217  c2657f4f3f279bd1  data
  218  4b7fffff786e5f7d  data
  219  fffb9528f517184a  data
  21a  7f8000014319ee00  data
  21b  3fffffff00000001  data
  21c  8e00331fc27b0141  data
  21d  3380000000000001  data
  21e  d607d3e640000000  data
  21f  bfb9de1f33800001  data
  220  429cd2b5421f9000  data
  221  0000000133800000  data
  222  bd0dd4ac33800001  data
  223  1f8000009fef66a5  data
  224  8080000000001f03  data
  225  010000014182c25c  data
  226  0000ffff40000002  data
  227  980fed3e007fffff  data
  228  c0d56800007fffff  data
  229  be96e800ba91ab4a  data
  22a  00000001153fa3fb  data
  22b  0000001f42ba5000  data
  22c  3c121cc501000001  data
  22d  bf10dc58d94835d7  data
  22e  01000001bfc67a3e  data
  22f  3e61cb0fb457e726  data
  230  745b0336bc97b000  data
  231  1f800000cff8b60e  data
  232  bfdc7df600800001  data
  233  c184f19dbe065000  data
  234  e037b7b97a79d19d  data
  235  3fc000003f7fffff  data
  236  000000003db41c00  data
  237  41b788001f800000  data
  238  3400000000000805  data
  239  edfa9dcb9cd933e3  data
  23a  007fffff3c85bb61  data
  23b  e8c382af1cb22e88  data
  23c  4b7fffff00000000  data
  23d  555555553fa29800  data
  23e  c281b0003fa8d8f0  data
  23f  80000000000000e0  data
  240  9a3b9b68b3800000  data
  241  3f800003000000df  data
  242  bd1418c0c07e86be  data
  243  72e00e403e908800  data
  244  454de03ab3800000  data
  245  3400000000000805  data
  246  c1f6ec0040128aeb  data
  247  4f0000003dfb1800  data
  248  0000000143c66c9a  data
  249  0000000034000000  data
  24a  3fa7fc002a677c40  data
  24b  3e8668003f800000  data
  24c  1f800000ff7fffff  data
  24d  000000213f800001  data
  24e  4b800001007fffff  data
  24f  33800001bed8a1cd  data
  250  0000ffff314bb09e  data
  251  42c4b000aaaaaaaa  data
  252  3c88cd0cff7fffff  data
  253  3d7c3400c2d2dcea  data
  254  cf0000003d2818c4  data
  255  5d45c27900000080  data
  256  807fffffff7fffff  data
  257  0000001f0cad9bf9  data
  258  3c154e2333800000  data
  259  254832bc807fffff  data
  25a  b38000003f800000  data
  25b  e2673ef37fffffff  data
  25c  84f2e7c94007b000  data
  25d  bcf8046833800000  data
  25e  4f000000b3800000  data
  25f  4f00000097bb0ace  data
  260  3fc000007120d3c6  data
  261  33800000416d72e8  data
  262  3ff828004b800001  data
  263  3400000000800001  data
  264  0000ffff4b7fffff  data
  265  c0af300080000000  data
  266  bf19740041ce0dd6  data
  267  609985ad3f800000  data
  268  404496f6296f17b2  data
  269  bc45ada442cbd400  data
  26a  0000002140000002  data
  26b  3400000034000000  data
  26c  4b7fffffc2bdc0a5  data
  26d  ff7fffff4b7fffff  data
  26e  bcf85ccd80800000  data
  26f  3e0e6badc1da817c  data
  270  ff7fffffaf9dcc3e  data
  271  0809f8d0b3800000  data
  272  4b8000013fab860b  data
  273  3dfea9eebfd23000  data
  274  d65a01753c72c1f6  data
  275  fa1cd1683c3b99e1  data
  276  3d21b7570000ffff  data
  277  bf15aa1233800000  data
  278  aaaaaaaa0000ffff  data
  279  be8d9c0000800001  data
  27a  c22b5c00b3800000  data
  27b  7b23334900000000  data
  27c  0000000000000001  data
  27d  3fa14635bc881c00  data
  27e  1f8000004b800001  data
  27f  4b800000bd87a481  data
  280  00800000000000df  data
  281  bcba94d340bbf800  data
  282  3ebd880067c5bf04  data
  283  000000013ffffffe  data
  284  00000001c7f97a80  data
  285  435b890f9ec90c2e  data
  286  40006d37addb28d9  data
  287  bf800000c3485912  data
  288  7f80000101000001  data
  289  3d57a2c56720e14a  data
  28a  3e00f0007f7fffff  data
  28b  35cad40cb3800000  data
  28c  0000001f33800000  data
  28d  ffff00003e889800  data
  28e  c01018fd0000007f  data
  28f  000000017f800001  data
  290  3c3eda583c7f05f8  data
  291  413bec003fcb5d3b  data
  292  40000000ffff0000  data
  293  0000007f3f8af400  data
  294  808000003f800000  data
  295  7f7fffffc0571b57  data
  296  3f1d482e1f800000  data
  297  a3a8ad3b3f59d000  data
  298  b38000007f7fffff  data
  299  8080000073000000  data
  29a  0000007f00000805  data
  29b  430672d8b3800000  data
  29c  0000001f40c2fe02  data
  29d  008000000000007f  data
  29e  be454554bc69cd61  data
  29f  0000000100000021  data
  2a0  815801e800000080  data
  2a1  7b7b1b0b33800001  data
  2a2  7300000014e22ce9  data
  2a3  33800000ffff0000  data
  2a4  3fc2e5893fffffff  data
  2a5  bd9d3b4240000000  data
  2a6  c070af1ac1bb7b49  data
  2a7  ff8000003f800000  data
  2a8  4c8d706ad13571cb  data
  2a9  ff7fffff34000000  data
  2aa  bd8af1bf427bc84b  data
  2ab  befc6238ffffffff  data
  2ac  8080000000000001  data
  2ad  0000001f4006beab  data
  2ae  807fffff4b800000  data
  2af  000000000000001f  data
  2b0  fd6c6c694194b910  data
  2b1  bfde1d770000001f  data
  2b2  bc4a10003f800000  data
  2b3  4312a64f007fffff  data
  2b4  2f8ff21cc1357000  data
  2b5  ad5b99ecb0f7bf7e  data
  2b6  3f7fffff000000e0  data
  2b7  707f3149f45fba6c  data
  2b8  3f80000080000001  data
  2b9  00000000d69fc2bb  data
  2ba  ffff0000c245c800  data
  2bb  3f4781a0c083730b  data
  2bc  0100000180800000  data
  2bd  000000203f800000  data
  2be  a88b94e1bb018506  data
  2bf  340000000abab539  data
  2c0  06c084e73f7fffff  data
  2c1  4000000180800000  data
  2c2  427b38001ab66316  data
  2c3  b38000003cdde606  data
  2c4  bf8000008fb5bcc7  data
  2c5  7fc0000055555555  data
  2c6  33800000ffc00001  data
  2c7  bc3f2c00ffc00001  data
  2c8  80000001cf000000  data
  2c9  be0f5000000000df  data
  2ca  4b800000bf800000  data
  2cb  b380000000001f03  data
  2cc  bf800000a980cf82  data
  2cd  0000007fffc00001  data
  2ce  c1b6c22600800001  data
  2cf  3f7fffff3f772c00  data
  2d0  73000000ff7fffff  data
  2d1  7fffffff0f1d552c  data
  2d2  808000004b800000  data
  2d3  007fffffbcd6df97  data
  2d4  4000000033800000  data
  2d5  3f7fffff7fc00000  data
  2d6  7f80000180000000  data
  2d7  0000000033800001  data
  2d8  340000007f800000  data
  2d9  000000013c427436  data
  2da  0000007f4b7fffff  data
  2db  ffffffff3d2ae800  data
  2dc  0000000059982fa7  data
  2dd  3cdaaeec00800001  data
  2de  3efb921d80800000  data
  2df  00800000ffc00001  data
  2e0  3f8000000000001f  data
  2e1  3e45d27a40000001  data
  2e2  b3800000b3800000  data
  2e3  3ba56a51bf5decb8  data
  2e4  007fffffd696eed6  data
  2e5  40000000b8ea603b  data
  2e6  3f800000007fffff  data
  2e7  c25d300000000805  data
  2e8  7fffffffbca8dc00  data
  2e9  c2fd2b6280000000  data
  2ea  3f800000421d0e39  data
  2eb  bd4ffc008bd9edb8  data
  2ec  00001f03c30c3400  data
  2ed  ae61c9dfbf3e3000  data
  2ee  1f800000bca04d6c  data
  2ef  428d0c00be09f5a5  data
  2f0  3f800000cf000000  data
  2f1  c2aae1e23f7fffff  data
  2f2  c1c0ccdd991caad2  data
  2f3  3ffa5e7c33800000  data
  2f4  7fc0000000001f03  data
  2f5  555555553d0b2a2e  data
  2f6  c32fd800b3800000  data
  2f7  2000000000000021  data
  2f8  c028d36b35d41c11  data
  2f9  3f923c003f800001  data
  2fa  3f800002bf274800  data
  2fb  3e0035050000ffff  data
  2fc  4b7ffffeb3800000  data
  2fd  c16b78503c5cb743  data
  2fe  0000007f33800000  data
  2ff  ffffffff3e1b1c00  data
