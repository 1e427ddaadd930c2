// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c0000000000042  ldi dm i0 = 0x0042
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c4000000000088  ldi dm i1 = 0x0088
  045  20e4000000000015  ldi dm l1 = 0x0015
  046  20f4000000000080  ldi dm b1 = 0x0080
  047  20c800000000e1e5  ldi dm i2 = 0xe1e5
  048  20e8000000000008  ldi dm l2 = 0x0008
  049  20f80000000000c0  ldi dm b2 = 0x00c0
  04a  20cc0000000000e6  ldi dm i3 = 0x00e6
  04b  20ec000000000000  ldi dm l3 = 0x0000
  04c  20fc000000000000  ldi dm b3 = 0x0000
  04d  20d000000000fffd  ldi dm m0 = 0xfffd
  04e  20d400000000fffd  ldi dm m1 = 0xfffd
  04f  20d800000000fffe  ldi dm m2 = 0xfffe
  050  20dc000000000002  ldi dm m3 = 0x0002
  051  2140000000000004  ldi dm brev = 0x4
  052  210000000000034b  ldi pm i0 = 0x034b
  053  2120000000000000  ldi pm l0 = 0x0000
  054  2130000000000000  ldi pm b0 = 0x0000
  055  2104000000000381  ldi pm i1 = 0x0381
  056  2124000000000009  ldi pm l1 = 0x0009
  057  2134000000000380  ldi pm b1 = 0x0380
  058  210800000000f9a6  ldi pm i2 = 0xf9a6
  059  2128000000000008  ldi pm l2 = 0x0008
  05a  21380000000003c0  ldi pm b2 = 0x03c0
  05b  210c0000000003e1  ldi pm i3 = 0x03e1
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
  06f  20580000c0e13452  ldi x r6 = 0xc0e13452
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
  07a  200c00003cac75ff  ldi both r3 = 0x3cac75ff
  07b  000000488c858000  r4 = fsub r4, r6; r0 = dm[i2 += m3]
  07c  019d442c0a002d40  r6 = fadd r0, r5; r6 = pm[i2 += m2]
  07d  4a00000000000082  if le: jump 0x082
  07e  06000000000027c0  if lt: r3 = pm[i3 += m2]
  07f  08491c28ee000000  if ge: r2 = fmul r4, r7; r4 = fadd r7, r7
  080  06000000009c8000  if lt: r3 = dm[i2 += m1]
  081  000000caa1238000  r5 = fix r5; dm[i1 += m3] = r4
label1:
  082  0ed8d12e42000000  if vs: r6 = mulhs r3, r4; r7 = fmax r2, r1
  083  20c4000000000089  ldi dm i1 = 0x0089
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
  08e  204c0000b3800000  ldi x r3 = 0xb3800000
  08f  00945248ea000000  r5 = mul r1, r4; cmp r7, r5
label3:
  090  005dd040ab1f2200  r7 = fmul r7, r4; r0 = fsub r5, r5; dm[i3 += m2] = r3; r1 = pm[i0 += m0]
  091  2098000000000021  ldi y r6 = 0x00000021
  092  0000000000858000  r0 = dm[i2 += m3]
  093  0400000000982a20  if ne: r3 = dm[i0 += m0]; r5 = pm[i0 += m1]
  094  0c00012a80000000  if gt: r5 = fmax r4, r0
  095  2084000033800000  ldi y r1 = 0x33800000
  096  04504c0000000000  if ne: r4 = fmul r1, r3
  097  4c80000000000196  if gt: call 0x196
  098  000003e606002d40  r6 = pm[i2 += m2]
  099  400000000000009e  jump 0x09e
  09a  0c58caac86000000  if gt: r6 = fmul r3, r2; r6 = xor r4, r3
  09b  000000608c0060c0  fcmp r4, r6; modify pm[i1 += m2]
  09c  0a00002a60000000  if le: r5 = fadd r3, r0
  09d  0ecd5e8020002040  if vs: r3 = mulhs r5, r7; r0 = or r1, r0; r0 = pm[i0 += m2]
label4:
  09e  20d0000000000002  ldi dm m0 = 0x0002
  09f  0980812e231f8000  if ge: r7 = fmax r1, r1; dm[i3 += m3] = r3
  0a0  00404b0268a50000  r0 = fmul r1, r2; r1 = abs r3; r4 = dm[i2 += m2]
  0a1  014942ee2d81c420  r2 = mulfr r5, r0; r7 = max r1, r6; modify dm[i0 += m3]; pm[i0 += m1] = r2
  0a2  0400000001820000  if ne: modify dm[i1 += m0]
  0a3  025058ce86b1a320  if eq: r4 = fmul r1, r6; r7 = fix r4; r6 = dm[i0 += m3]; r1 = pm[i2 += m1]
  0a4  0000000000002940  r4 = pm[i2 += m2]
  0a5  000002a820000000  r4 = xor r1, r0
  0a6  2010000000001f03  ldi both r4 = 0x00001f03
  0a7  0081502688a9aae0  r0 = mul r5, r4; r3 = fadd r4, r4; r5 = dm[i0 += m3]; r5 = pm[i1 += m3]
  0a8  01cdc6c223338000  r1 = min r1, r1; dm[i1 += m3] = r6
  0a9  60000000000000ad  do 0x0ad count 0
  0aa  0c00038288000000  if gt: r1 = rot r4, r4
  0ab  2058000040000000  ldi x r6 = 0x40000000
  0ac  200c0000000000e0  ldi both r3 = 0x000000e0
label5:
  0ad  00000000013facc0  dm[i3 += m3] = r7; r6 = pm[i1 += m2]
  0ae  211c00000000fffd  ldi pm m3 = 0xfffd
  0af  448000000000019e  if ne: call 0x19e
  0b0  60000004000000b3  do 0x0b3 count 4
  0b1  205c00003fffffff  ldi x r7 = 0x3fffffff
  0b2  200000005b4c3dcf  ldi both r0 = 0x5b4c3dcf
label6:
  0b3  0800036a2e000000  if ge: r5 = ash r1, r7
  0b4  00d990a84c002ae0  r6 = mulhs r6, r4; r4 = fneg r2; r5 = pm[i1 += m3]
  0b5  10404c8868000000  if vc: r0 = fmul r1, r3; r4 = fabs r3
  0b6  000000e2ea002040  r1 = float r7; r0 = pm[i0 += m2]
  0b7  00000000008e8000  r1 = dm[i3 += m1]
  0b8  0085cc0000000000  r1 = mul r7, r3
  0b9  80e0000000000000  nop
  0ba  01cc4000000026e0  r3 = pm[i1 += m3]
  0bb  60000002000000bf  do 0x0bf count 2
  0bc  0e00000000888000  if vs: r1 = dm[i0 += m1]
  0bd  0058852c80002020  r6 = fmul r2, r1; r6 = fmax r4, r0; r0 = pm[i0 += m1]
  0be  0000000000000000  nop
label7:
  0bf  0710474408000000  if lt: r4 = mulhu r1, r1; r2 = lsh r0, r4
  0c0  0a000306e0002080  if le: r3 = abs r7; r0 = pm[i1 += m0]
  0c1  01919ee2889ba0c0  r1 = max r4, r4; r3 = dm[i1 += m3]; r0 = pm[i1 += m2]
  0c2  009d1c8c0c000000  r7 = mul r4, r7; r6 = fabs r0
  0c3  4e000000000000c7  if vs: jump 0x0c7
  0c4  00000000013145e0  dm[i0 += m2] = r6; pm[i3 += m3] = r2
  0c5  0000000000000000  nop
  0c6  011cd0a488000000  r7 = mulhu r3, r4; r2 = fneg r4
label8:
  0c7  210800000000d7d3  ldi pm i2 = 0xd7d3
  0c8  06000040cb3dc6a0  if lt: r0 = fsub r6, r5; dm[i2 += m3] = r7; pm[i1 += m1] = r3
  0c9  204c00003ee1c4f4  ldi x r3 = 0x3ee1c4f4
  0ca  0e8c90600706e100  if vs: r3 = mul r2, r4; fcmp r0, r3; dm[i3 += m1] = r0; modify pm[i2 += m0]
  0cb  b9d7ddc3ed245b63  nop (type 5)
  0cc  0000000000ad0000  r5 = dm[i2 += m2]
  0cd  0094c40000000000  r5 = mul r3, r1
  0ce  0000004c0c8a8000  r6 = fsub r0, r6; r1 = dm[i1 += m1]
  0cf  8000000000000000  nop
  0d0  211c00000000fffd  ldi pm m3 = 0xfffd
  0d1  0000000000002a80  r5 = pm[i1 += m0]
  0d2  000002aaee000000  r5 = xor r7, r7
  0d3  201400004b7fffff  ldi both r5 = 0x4b7fffff
  0d4  01d9152a46b28000  r5 = fmax r2, r3; r6 = dm[i1 += m1]
  0d5  0c000128e6004240  if gt: r4 = fmax r7, r3; pm[i0 += m2] = r1
  0d6  0000026664a68000  r3 = and r3, r2; r4 = dm[i3 += m1]
  0d7  05d9080000bd4320  if ne: r7 = dm[i2 += m2]; pm[i2 += m1] = r1
  0d8  00000360e91a0000  r0 = ash r7, r4; dm[i1 += m0] = r3
  0d9  00401000000028c0  r0 = fmul r0, r4; r4 = pm[i1 += m2]
  0da  44000000000000dd  if ne: jump 0x0dd
  0db  0000034cae000000  r6 = lsh r5, r7
  0dc  0050d2c84cbf0000  r4 = fmul r3, r4; r4 = min r2, r6; r7 = dm[i3 += m2]
label9:
  0dd  0000000000000000  nop
  0de  2098000000000000  ldi y r6 = 0x00000000
  0df  025d94c68d23cc40  if eq: r7 = fmul r6, r5; r3 = fix r4; dm[i1 += m3] = r4; pm[i0 += m2] = r6
  0e0  005c0548ad0c8000  r7 = fmul r0, r1; dm[i2 += m1] = r1
  0e1  0000000000002c60  r6 = pm[i0 += m3]
  0e2  00d8580000000000  r6 = mulhs r1, r6
  0e3  204800001f800000  ldi x r2 = 0x1f800000
  0e4  06488ac6ee8325e0  if lt: r2 = fmul r2, r2; r3 = min r7, r7; r0 = dm[i1 += m2]; r2 = pm[i3 += m3]
  0e5  0000000000938000  r2 = dm[i1 += m3]
  0e6  60000005000000e8  do 0x0e8 count 5
  0e7  00c5c8c406004ce0  r1 = mulhs r7, r2; r2 = fix r0; pm[i1 += m3] = r6
label10:
  0e8  201000007f800000  ldi both r4 = 0x7f800000
  0e9  005d8800009a8000  r7 = fmul r6, r2; r3 = dm[i1 += m1]
  0ea  60000005000000ed  do 0x0ed count 5
  0eb  09c8814202000000  nop
  0ec  00000062ec948000  fcmp r7, r6; r2 = dm[i2 += m1]
label11:
  0ed  1200036a8f85a480  if never: r5 = ash r4, r7; modify dm[i2 += m3]; r2 = pm[i1 += m0]
  0ee  0048526a232e8000  r2 = fmul r1, r4; r5 = and r1, r1; dm[i3 += m1] = r5
  0ef  200400006ec25695  ldi both r1 = 0x6ec25695
  0f0  0e5c1b8a4d1ac480  if vs: r7 = fmul r0, r6; r5 = rot r2, r6; dm[i1 += m1] = r3; pm[i1 += m0] = r2
  0f1  8160000000000000  nop
  0f2  0055952cae000000  r5 = fmul r6, r5; r6 = fmax r5, r7
  0f3  0ddd1ba640002220  if gt: r3 = fext r2, r0; r1 = pm[i0 += m1]
  0f4  50000000000000f7  if vc: jump 0x0f7
  0f5  0248080000000000  if eq: r2 = fmul r0, r2
  0f6  120003648c0060c0  if never: r2 = ash r4, r6; modify pm[i1 += m2]
label12:
  0f7  0085040000004c60  r1 = mul r4, r1; pm[i0 += m3] = r6
  0f8  21c00000d58608ae  ldi none
  0f9  060000220c8aa2e0  if lt: r1 = fadd r0, r6; r1 = dm[i1 += m1]; r1 = pm[i1 += m3]
  0fa  000000000121c800  dm[i0 += m3] = r4; pm[i0 += m0] = r4
  0fb  20d000000000fffe  ldi dm m0 = 0xfffe
  0fc  00d9508e6c004280  r6 = mulhs r5, r4; r7 = fabs r3; pm[i1 += m0] = r1
  0fd  0000000000ab2b00  r5 = dm[i1 += m2]; r5 = pm[i2 += m0]
  0fe  205c00004b850f99  ldi x r7 = 0x4b850f99
  0ff  0000000000000000  nop
  100  01c418e846000000  r4 = float r2
  101  5000000000000103  if vc: jump 0x103
  102  0c0003026680a360  if gt: r1 = abs r3; r0 = dm[i0 += m1]; r1 = pm[i2 += m3]
label13:
  103  0ed4c800011a0000  if vs: r5 = mulhs r3, r2; dm[i1 += m0] = r3
  104  000001248f820000  r2 = fmax r4, r7; modify dm[i1 += m0]
  105  0000022a85840000  r5 = sub r4, r2; modify dm[i2 += m0]
  106  000000000127cd80  dm[i3 += m3] = r4; pm[i3 += m0] = r6
  107  8000000000000000  nop
  108  01c4c0aa04b08000  r5 = fneg r0; r6 = dm[i0 += m1]
  109  20c4000000000085  ldi dm i1 = 0x0085
  10a  2018000000800000  ldi both r6 = 0x00800000
  10b  000000e80c0060c0  r4 = float r0; modify pm[i1 += m2]
  10c  00d0410060bf4980  r4 = mulhs r1, r0; r0 = fmin r3, r0; r7 = dm[i3 += m2]; pm[i3 += m0] = r4
  10d  0a00000000006080  if le: modify pm[i1 += m0]
  10e  4a00000000000112  if le: jump 0x112
  10f  0a0000c24eb00000  if le: r1 = fix r2; r6 = dm[i0 += m0]
  110  0c0000a8890a8000  if gt: r4 = fneg r4; dm[i1 += m1] = r1
  111  0800024c23290000  if ge: cmp r1, r1; dm[i0 += m2] = r5
label14:
  112  6000000400000116  do 0x116 count 4
  113  06c4090cc8002ac0  if lt: r1 = mulhs r0, r2; r6 = fmin r6, r4; r5 = pm[i1 += m2]
  114  00480a4e82bc41e0  r2 = fmul r0, r2; cmp r4, r1; r7 = dm[i2 += m0]; pm[i3 += m3] = r0
  115  0188d82ac90f0000  r5 = fadd r6, r4; dm[i3 += m2] = r1
label15:
  116  20540000000000df  ldi x r5 = 0x000000df
  117  0080db428c000000  r0 = mul r3, r6; r1 = lsh r4, r6
  118  00444840ac000000  r1 = fmul r1, r2; r0 = fsub r5, r6
  119  020000000185a7a0  if eq: modify dm[i2 += m3]; r3 = pm[i3 += m1]
  11a  0181008663248000  r3 = fabs r3; dm[i2 += m1] = r4
  11b  008457a20292aba0  r1 = mul r1, r5; r1 = fext r0, r1; r2 = dm[i1 += m1]; r5 = pm[i3 += m1]
  11c  125c500000002be0  if never: r7 = fmul r1, r4; r5 = pm[i3 += m3]
  11d  080000846a8c29e0  if ge: r2 = fabs r3; r1 = dm[i2 += m0]; r4 = pm[i3 += m3]
  11e  00508842acb94020  r4 = fmul r2, r2; r1 = fsub r5, r6; r7 = dm[i0 += m2]; pm[i0 += m1] = r0
  11f  00000042649aa280  r1 = fsub r3, r2; r3 = dm[i1 += m1]; r1 = pm[i1 += m0]
  120  200c0000914693f6  ldi both r3 = 0x914693f6
  121  4a00000000000124  if le: jump 0x124
  122  0000006a211cc340  fcmp r1, r0; dm[i2 += m1] = r3; pm[i2 += m2] = r1
  123  0000008422000000  r2 = fabs r1
label16:
  124  4e00000000000128  if vs: jump 0x128
  125  0000000000a50000  r4 = dm[i2 += m2]
  126  00448c0001866140  r1 = fmul r2, r3; modify dm[i3 += m0]; modify pm[i2 += m2]
  127  100003a2ce83aae0  if vc: r1 = fext r6, r7; r0 = dm[i1 += m3]; r5 = pm[i1 += m3]
label17:
  128  600000000000012d  do 0x12d count 0
  129  208c0000bd5facdf  ldi y r3 = 0xbd5facdf
  12a  12c54660a8ae8000  if never: r1 = mulhs r5, r1; r0 = and r5, r4; r5 = dm[i3 += m1]
  12b  0000020a832928c0  r5 = add r4, r1; dm[i0 += m2] = r5; r4 = pm[i1 += m2]
  12c  0000026ec681a320  r7 = and r6, r3; r0 = dm[i0 += m3]; r1 = pm[i2 += m1]
label18:
  12d  00514c0000004240  r4 = fmul r5, r3; pm[i0 += m2] = r1
  12e  00000000009b0000  r3 = dm[i1 += m2]
  12f  008c100000000000  r3 = mul r0, r4
  130  0180940000000000  nop
  131  0051900001810000  r4 = fmul r6, r4; modify dm[i0 += m2]
  132  06c49c0001398000  if lt: r1 = mulhs r2, r7; dm[i0 += m3] = r7
  133  10000088acba8000  if vc: r4 = fabs r5; r7 = dm[i1 += m1]
  134  0044cf08ce002aa0  r1 = fmul r3, r3; r4 = abs r6; r5 = pm[i1 += m1]
  135  00509fe0a48b8000  r4 = fmul r2, r7; r1 = dm[i1 += m3]
  136  480000000000013a  if ge: jump 0x13a
  137  07995c0000990000  if lt: r3 = dm[i0 += m2]
  138  0098984aae9da0e0  r6 = mul r2, r6; r5 = fsub r5, r7; r3 = dm[i2 += m3]; r0 = pm[i1 += m3]
  139  09c842e882838000  if ge: r4 = max r4, r1; r0 = dm[i1 += m3]
label19:
  13a  11d14000009d6060  if vc: r3 = dm[i2 += m2]; modify pm[i0 += m3]
  13b  040000240c000000  if ne: r2 = fadd r0, r6
  13c  0119082648000000  r6 = mulhu r4, r2; r3 = fadd r2, r4
  13d  6000000400000140  do 0x140 count 4
  13e  0200012e4cb30000  if eq: r7 = fmax r2, r6; r6 = dm[i1 += m2]
  13f  200800003ca4ed07  ldi both r2 = 0x3ca4ed07
label20:
  140  0a00000000004b60  if le: pm[i2 += m3] = r5
  141  1200022626000000  if never: r3 = sub r1, r3
  142  0e4181002a000000  if vs: r0 = fmul r6, r0; r0 = fmin r1, r5
  143  20940000f22a89c7  ldi y r5 = 0xf22a89c7
  144  0141400000926020  r0 = mulfr r5, r0; r2 = dm[i1 += m0]; modify pm[i0 += m1]
  145  6000000200000147  do 0x147 count 2
  146  00955bea6b360000  r5 = mul r5, r6; dm[i3 += m0] = r6
label21:
  147  005d140000000000  r7 = fmul r4, r5
  148  00000304ee982000  r2 = abs r7; r3 = dm[i0 += m0]; r0 = pm[i0 += m0]
  149  018548c6ac004a40  r3 = fix r5; pm[i0 += m2] = r5
  14a  0000000000000000  nop
  14b  0400000000000000  nop
  14c  201c00003f800001  ldi both r7 = 0x3f800001
  14d  0000002ea2a38000  r7 = fadd r5, r1; r4 = dm[i1 += m3]
  14e  0e00012a6c9b0000  if vs: r5 = fmax r3, r6; r3 = dm[i1 += m2]
  14f  210800000000344c  ldi pm i2 = 0x344c
  150  4c00000000000153  if gt: jump 0x153
  151  00d11c80a4000000  r4 = mulhs r4, r7; r0 = fabs r5
  152  00948c0000ac8000  r5 = mul r2, r3; r5 = dm[i2 += m1]
label22:
  153  209000003f7ffffe  ldi y r4 = 0x3f7ffffe
  154  0c0000c080000000  if gt: r0 = fix r4
  155  0800000000002a60  if ge: r5 = pm[i0 += m3]
  156  08d1480000004480  if ge: r4 = mulhs r5, r2; pm[i1 += m0] = r2
  157  0000000000000000  nop
  158  10000122ec0041c0  if vc: r1 = fmax r7, r6; pm[i3 += m2] = r0
  159  0880194426b58000  if ge: r0 = mul r0, r6; r6 = dm[i2 += m3]
  15a  20d400000000fffe  ldi dm m1 = 0xfffe
  15b  6000000300000160  do 0x160 count 3
  15c  00514800000024a0  r4 = fmul r5, r2; r2 = pm[i1 += m1]
  15d  01498c4626808000  r2 = mulfr r6, r3; r3 = fsub r1, r3; r0 = dm[i0 += m1]
  15e  0000020446000000  r2 = add r2, r3
  15f  00d4dcca04b50000  r5 = mulhs r3, r7; r5 = fix r0; r6 = dm[i2 += m2]
label23:
  160  06dc0400009e8000  if lt: r7 = mulhs r0, r1; r3 = dm[i3 += m1]
  161  00d99b6820ab0000  r6 = mulhs r6, r6; r4 = ash r1, r0; r5 = dm[i1 += m2]
  162  00cc5c0000818000  r3 = mulhs r1, r7; r0 = dm[i0 += m3]
  163  000003482a000000  r4 = lsh r1, r5
  164  0000000000000000  nop
  165  4080000000000196  call 0x196
  166  2010000073000000  ldi both r4 = 0x73000000
  167  01dcc78648000000  r3 = rot r2, r4
  168  0000000000000000  nop
  169  00451000008b2b80  r1 = fmul r4, r4; r1 = dm[i1 += m2]; r5 = pm[i3 += m0]
  16a  12588b680780a160  if never: r6 = fmul r2, r2; r4 = ash r0, r3; modify dm[i0 += m1]; r0 = pm[i2 += m3]
  16b  20d8000000000002  ldi dm m2 = 0x0002
  16c  0000000000000000  nop
  16d  0000010a00b6c5e0  r5 = fmin r0, r0; r6 = dm[i3 += m1]; pm[i3 += m3] = r2
  16e  0a41980000002220  if le: r0 = fmul r6, r6; r1 = pm[i0 += m1]
  16f  0141880000000000  r0 = mulfr r6, r2
  170  6000000500000175  do 0x175 count 5
  171  0151cce0cb208000  r4 = mulfr r7, r3; r0 = float r6; dm[i0 += m1] = r4
  172  6000000100000174  do 0x174 count 1
  173  00890828a6000000  r2 = mul r4, r2; r4 = fadd r5, r3
label25:
  174  065147c64caf8000  if lt: r4 = fmul r5, r1; r3 = fdep r2, r6; r5 = dm[i3 += m3]
label24:
  175  0000000001050000  dm[i2 += m2] = r0
  176  008c040000accd20  r3 = mul r0, r1; r5 = dm[i2 += m1]; pm[i2 += m1] = r6
  177  6000000000000179  do 0x179 count 0
  178  0600000000a243c0  if lt: r4 = dm[i1 += m0]; pm[i3 += m2] = r1
label26:
  179  20440000bc576636  ldi x r1 = 0xbc576636
  17a  0a000080cb832a60  if le: r0 = fabs r6; modify dm[i1 += m2]; r5 = pm[i0 += m3]
  17b  2140000000000000  ldi dm brev = 0x0
  17c  20c0000000000700  ldi dm i0 = 0x0700
  17d  20d0000000000001  ldi dm m0 = 0x0001
  17e  20e0000000000000  ldi dm l0 = 0x0000
  17f  20f0000000000000  ldi dm b0 = 0x0000
  180  0000000001000000  dm[i0 += m0] = r0
  181  0000000001080000  dm[i0 += m0] = r1
  182  0000000001100000  dm[i0 += m0] = r2
  183  0000000001180000  dm[i0 += m0] = r3
  184  0000000001200000  dm[i0 += m0] = r4
  185  0000000001280000  dm[i0 += m0] = r5
  186  0000000001300000  dm[i0 += m0] = r6
  187  0000000001380000  dm[i0 += m0] = r7
  188  200c000000000001  ldi both r3 = 0x00000001
  189  2010000000000002  ldi both r4 = 0x00000002
  18a  0000000000000000  nop
  18b  0114cc0000000000  r5 = mulhu r3, r3
  18c  0294cc0000000000  if eq: r5 = mul r3, r3
  18d  0694d00000000000  if lt: r5 = mul r3, r4
  18e  0118cc0000000000  r6 = mulhu r3, r3
  18f  0e99100000000000  if vs: r6 = mul r4, r4
  190  0000000000000000  nop
  191  0000000000000000  nop
  192  0000028aac000000  r5 = or r5, r6
  193  0000000000000000  nop
  194  0000000001280000  dm[i0 += m0] = r5
  195  8040000000000000  halt
sub0:
  196  060003c0e8000000  if lt: r0 = fdep r7, r4
  197  010d4c0000970000  r3 = mulhu r5, r3; r2 = dm[i3 += m2]
  198  00d40c00010e8000  r5 = mulhs r0, r3; dm[i3 += m1] = r1
  199  0f1cdba6e0000000  if vs: r7 = mulhu r3, r6; r3 = fext r7, r0
  19a  0000002a64002000  r5 = fadd r3, r2; r0 = pm[i0 += m0]
  19b  408000000000019e  call 0x19e
  19c  0040904a0e002180  r0 = fmul r2, r4; r5 = fsub r0, r7; r0 = pm[i3 += m0]
  19d  4100000000000000  return
sub1:
  19e  09dc440000000000  nop
  19f  008d102c473f8000  r3 = mul r4, r4; r6 = fadd r2, r3; dm[i3 += m3] = r7
  1a0  00cdcbe2c291aa20  r3 = mulhs r7, r2; r2 = dm[i0 += m3]; r5 = pm[i0 += m1]
  1a1  4100000000000000  return
  300  3f80000080000000  data
  301  8080000080000001  data
  302  00001f03bf36ab01  data
  303  04f64c1600000001  data
  304  cf0000003fb6efb9  data
  305  bff8eef43fa874b2  data
  306  215d058b00000805  data
  307  920858efbf800000  data
  308  418dd16955555555  data
  309  0000002180000001  data
  30a  000000009d10dcf3  data
  30b  40000002bcded184  data
  30c  5555555533800000  data
  30d  8080000034000000  data
  30e  ba23b19d7f800001  data
  30f  4088cfa53d83dd64  data
  310  b38000003f800001  data
  311  338000008dd162fe  data
  312  bda8180c7f7fffff  data
  313  a8e2b19b7f7fffff  data
  314  ff7fffff40000000  data
  315  34000000ff800000  data
  316  3e04ec8e20000000  data
  317  555555550d63b38a  data
  318  3d410d83aaaaaaaa  data
  319  4234e067b3800000  data
  31a  3c0c218cff7fffff  data
  31b  555555553ee48b9d  data
  31c  007fffffbd8e1466  data
  31d  429cd2b57f800001  data
  31e  0000000133800000  data
  31f  bd0dd4ac33800001  data
  320  1f8000009fef66a5  data
  321  8080000000001f03  data
  322  010000014182c25c  data
  323  0000ffff3dfba253  data
  324  980fed3e007fffff  data
  325  abbb0b30007fffff  data
  326  007fffff0000007f  data
  327  0000000033800001  data
  328  153fa3fb000000e0  data
  329  3380000000000001  data
  32a  3f7fffff4f000000  data
  32b  c1eb84fdb3800000  data
  32c  7fffffff3ffe1a43  data
  32d  40db3bdd42e4642b  data
  32e  000000001f800000  data
  32f  cff8b60e745b0336  data
  330  008000011f800000  data
  331  33800000bfdc7df6  data
  332  3f7ffffebdc8f4df  data
  333  4000000000000001  data
  334  000000013f800000  data
  335  0000000000800000  data
  336  4b8000001f800000  data
  337  0080000100001f03  data
  338  338000017fffffff  data
  339  5fb461f1bf800000  data
  33a  0000007fc084c702  data
  33b  41f4acdf55f4bbf2  data
  33c  5555555540000000  data
  33d  88c4f7e33fa8d8f0  data
  33e  bd6ea44500000000  data
  33f  73cff995807fffff  data
  340  c0f7f32a3fc00000  data
  341  40a639c33fc00000  data
  342  000000dfbdbeb378  data
  343  7f7fffffbb45c211  data
  344  3d77090372e00e40  data
  345  00000805454de03a  data
  346  40128aeb34000000  data
  347  3cd4cf634b7fffff  data
  348  4f0000003f800000  data
  349  0000000143c66c9a  data
  34a  0000000034000000  data
  34b  340000002a677c40  data
  34c  3e7e00cc73000000  data
  34d  ff7fffff3fc00000  data
  34e  3f8000011f800000  data
  34f  007fffff00000021  data
  350  bed8a1cdbc0c5fbb  data
  351  314bb09e33800001  data
  352  aaaaaaaa0000ffff  data
  353  9fa80792392231c3  data
  354  34000000c24da8a2  data
  355  c0c71f0cc2757971  data
  356  efa818c441374af0  data
  357  00000080cf000000  data
  358  ff7fffff5d45c279  data
  359  0cad9bf9807fffff  data
  35a  bcdb16800000001f  data
  35b  807fffff3c154e23  data
  35c  3f800000254832bc  data
  35d  7fffffff3c6633ea  data
  35e  b3800000e2673ef3  data
  35f  00000000bdbdd5a5  data
  360  000000001ca6321f  data
  361  ffffffff4b7fffff  data
  362  007fffff01000001  data
  363  200000007f800000  data
  364  3f80000180000000  data
  365  c2e0af05e087c8b0  data
  366  00800001af9fe31c  data
  367  4b7fffff34000000  data
  368  800000000000ffff  data
  369  3e4c9ef633800000  data
  36a  3f9ea501bf10a65c  data
  36b  296f17b2609985ad  data
  36c  4b7ffffd404496f6  data
  36d  406e583d4b7ffffd  data
  36e  bfa7f4c334000000  data
  36f  4b7fffff00000001  data
  370  80000000ffff0000  data
  371  3fffffff3f7700da  data
  372  0b9f66d3ff800000  data
  373  aaaaaaaa33800001  data
  374  80000001f75d1bb5  data
  375  3380000000000805  data
  376  5555555534000000  data
  377  b60dccea00800001  data
  378  3cf99216000000df  data
  379  3380000141136336  data
  37a  3c3b99e1d65a0175  data
  37b  0000fffffa1cd168  data
  37c  338000003d21b757  data
  37d  0000ffffbf15aa12  data
  37e  00800001aaaaaaaa  data
  37f  3c195dcb34000000  data
  380  7fffffff73000000  data
  381  7b23334900000000  data
  382  0000000000000001  data
  383  a5f1dfe5cc188f31  data
  384  7f80000034000000  data
  385  0080000040a3c84b  data
  386  0000002100000001  data
  387  c06d4b72bd97a55a  data
  388  bf9be77180800000  data
  389  67c5bf043f7fffff  data
  38a  bf6dd0213f800001  data
  38b  ffc000013c999812  data
  38c  42645baa1f800000  data
  38d  ffff00004b7fffff  data
  38e  4163501b8c837069  data
  38f  338000003fc00000  data
  390  0000000183217460  data
  391  bea68da9ffc00001  data
  392  be9ed4c467dfe00e  data
  393  338000003ecad40c  data
  394  400000000000001f  data
  395  c37402079c83b281  data
  396  340000004b800000  data
  397  3d4e717a1f800000  data
  398  6b5da5a45ac142df  data
  399  ff7fffffffff0000  data
  39a  ffff000000000021  data
  39b  3ffffffe40000000  data
  39c  0ee30a1eb3800000  data
  39d  e83708697f7fffff  data
  39e  4b7fffffcf000000  data
  39f  000008053f800001  data
  3a0  4b800000c010b59c  data
  3a1  7f7fffffa3a8ad3b  data
  3a2  73000000bef32971  data
  3a3  0000080580800000  data
  3a4  b38000000000007f  data
  3a5  40c2fe02430672d8  data
  3a6  0000007f0000001f  data
  3a7  bc69cd6100800000  data
  3a8  00000021be454554  data
  3a9  0000008000000001  data
  3aa  33800001815801e8  data
  3ab  14e22ce97b7b1b0b  data
  3ac  ffff000073000000  data
  3ad  3edba8064137048a  data
  3ae  400000003fc2e589  data
  3af  c1bb7b49bd9d3b42  data
  3b0  3f800000c070af1a  data
  3b1  d13571cbff800000  data
  3b2  bf31092e4c8d706a  data
  3b3  427bc84bff7fffff  data
  3b4  ffffffffbd8af1bf  data
  3b5  00000001befc6238  data
  3b6  4006beab80800000  data
  3b7  4b8000000000001f  data
  3b8  0000001f807fffff  data
  3b9  4194b91000000000  data
  3ba  0000001ffd6c6c69  data
  3bb  3f800000bfde1d77  data
  3bc  40de601640000002  data
  3bd  338000000000001f  data
  3be  b0f7bf7ebd8ff21c  data
  3bf  000000e0ad5b99ec  data
  3c0  f45fba6c3f7fffff  data
  3c1  80000001707f3149  data
  3c2  d69fc2bb3f800000  data
  3c3  3ffffffe00000000  data
  3c4  e3c0a6a33fc00000  data
  3c5  0000000140000000  data
  3c6  0000001f421c023d  data
  3c7  bd92dd454b7ffffe  data
  3c8  b3800000beca50aa  data
  3c9  c1e30526bf77a974  data
  3ca  000000003ed1bfc8  data
  3cb  400000007c31e8d6  data
  3cc  3c21962e3cdde606  data
  3cd  bf8000008fb5bcc7  data
  3ce  7fc0000055555555  data
  3cf  33800000ffc00001  data
  3d0  3f800002ffc00001  data
  3d1  0000002133800000  data
  3d2  c1aad8f580000000  data
  3d3  bf800000a82cdeb2  data
  3d4  00001f034b800000  data
  3d5  a980cf82b3800000  data
  3d6  ffc00001bf800000  data
  3d7  008000010000007f  data
  3d8  3f7fffffc1b6c226  data
  3d9  692c03e200000001  data
  3da  cf000000c3412fb8  data
  3db  406e14750000007f  data
  3dc  0188e5b8ffffffff  data
  3dd  0000ffff4b7ffffe  data
  3de  403cb2b800000020  data
  3df  bcf722813f800001  data
  3e0  0000007f00000001  data
  3e1  b380000033800001  data
  3e2  3400000042c0f72a  data
  3e3  59982fa74b7fffff  data
  3e4  0080000100000000  data
  3e5  808000003cdaaeec  data
  3e6  ffc000013efb921d  data
  3e7  0000001f00800000  data
  3e8  3ec3f8243f800000  data
  3e9  41efdb773e45d27a  data
  3ea  bf5decb8b3800000  data
  3eb  d696eed63ba56a51  data
  3ec  b8ea603b007fffff  data
  3ed  007fffff40000000  data
  3ee  00000805bc9b7ed2  data
  3ef  3380000033800000  data
  3f0  1f80000073000000  data
  3f1  800000007fffffff  data
  3f2  421d0e39c2fd2b62  data
  3f3  8bd9edb83f800000  data
  3f4  0080000140000001  data
  3f5  4270cdd00431230c  data
  3f6  008000013ffffffe  data
  3f7  fd63b0247fc00000  data
  3f8  ffd6d8e701000001  data
  3f9  b380000000001f03  data
  3fa  cf0000007f800001  data
  3fb  c33f7a163f800000  data
  3fc  991caad2c2aae1e2  data
  3fd  3cd740ffc1c0ccdd  data
  3fe  00001f033ffa5e7c  data
  3ff  3d0b2a2e7fc00000  data
