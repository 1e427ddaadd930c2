// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c0000000000442  ldi dm i0 = 0x0442
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c4000000000485  ldi dm i1 = 0x0485
  045  20e400000000001d  ldi dm l1 = 0x001d
  046  20f4000000000480  ldi dm b1 = 0x0480
  047  20c800000000b706  ldi dm i2 = 0xb706
  048  20e8000000000004  ldi dm l2 = 0x0004
  049  20f80000000004c0  ldi dm b2 = 0x04c0
  04a  20cc0000000004e6  ldi dm i3 = 0x04e6
  04b  20ec000000000000  ldi dm l3 = 0x0000
  04c  20fc000000000000  ldi dm b3 = 0x0000
  04d  20d000000000fffd  ldi dm m0 = 0xfffd
  04e  20d400000000fffe  ldi dm m1 = 0xfffe
  04f  20d800000000fffd  ldi dm m2 = 0xfffd
  050  20dc00000000ffff  ldi dm m3 = 0xffff
  051  2140000000000004  ldi dm brev = 0x4
  052  210000000000034a  ldi pm i0 = 0x034a
  053  2120000000000000  ldi pm l0 = 0x0000
  054  2130000000000000  ldi pm b0 = 0x0000
  055  2104000000000397  ldi pm i1 = 0x0397
  056  2124000000000025  ldi pm l1 = 0x0025
  057  2134000000000380  ldi pm b1 = 0x0380
  058  21080000000032bc  ldi pm i2 = 0x32bc
  059  2128000000000010  ldi pm l2 = 0x0010
  05a  21380000000003c0  ldi pm b2 = 0x03c0
  05b  210c0000000003e1  ldi pm i3 = 0x03e1
  05c  212c000000000000  ldi pm l3 = 0x0000
  05d  213c000000000000  ldi pm b3 = 0x0000
  05e  211000000000ffff  ldi pm m0 = 0xffff
  05f  2114000000000002  ldi pm m1 = 0x0002
  060  211800000000ffff  ldi pm m2 = 0xffff
  061  211c000000000002  ldi pm m3 = 0x0002
  062  2180000000000004  ldi pm brev = 0x4
  063  20400000000000df  ldi x r0 = 0x000000df
  064  2080000020000000  ldi y r0 = 0x20000000
  065  204400009bb19eed  ldi x r1 = 0x9bb19eed
  066  2084000080000000  ldi y r1 = 0x80000000
  067  204800003c2a74f2  ldi x r2 = 0x3c2a74f2
  068  2088000080000001  ldi y r2 = 0x80000001
  069  204c0000c04b84e9  ldi x r3 = 0xc04b84e9
  06a  208c000017091ae7  ldi y r3 = 0x17091ae7
  06b  20500000dc17a269  ldi x r4 = 0xdc17a269
  06c  20900000e7bb411d  ldi y r4 = 0xe7bb411d
  06d  2054000033800000  ldi x r5 = 0x33800000
  06e  20940000ffffffff  ldi y r5 = 0xffffffff
  06f  2058000080800000  ldi x r6 = 0x80800000
  070  20980000ffffffff  ldi y r6 = 0xffffffff
  071  205c00001f800000  ldi x r7 = 0x1f800000
  072  209c0000f73efc2a  ldi y r7 = 0xf73efc2a
  073  0000000000000000  nop
  074  0000000000000000  nop
  075  0000024000000000  cmp r0, r0
  076  0110040001258000  r4 = mulhu r0, r1; dm[i2 += m3] = r4
  077  0444d76a8a002d00  if ne: r1 = fmul r3, r5; r5 = ash r4, r5; r6 = pm[i2 += m0]
  078  1280580000a4afa0  if never: r0 = mul r1, r6; r4 = dm[i2 += m1]; r7 = pm[i3 += m1]
  079  005516ec02b78000  r5 = fmul r4, r5; r6 = max r0, r1; r6 = dm[i3 += m3]
  07a  040000000138aae0  if ne: dm[i0 += m1] = r7; r5 = pm[i1 += m3]
  07b  000000e202000000  r1 = float r0
  07c  015584ccc9092520  r5 = mulfr r6, r1; r6 = fix r6; dm[i0 += m2] = r1; r2 = pm[i2 += m1]
  07d  600000020000007e  do 0x07e count 2
label1:
  07e  00000000010360c0  dm[i1 += m2] = r0; modify pm[i1 += m2]
  07f  0059980000000000  r6 = fmul r6, r6
  080  0000002c0e000000  r6 = fadd r0, r7
  081  0000022a6f368000  r5 = sub r3, r7; dm[i3 += m1] = r6
  082  060001264485e080  if lt: r3 = fmax r2, r2; r0 = dm[i2 += m3]; modify pm[i1 += m0]
  083  004558000183ce40  r1 = fmul r5, r6; modify dm[i1 += m3]; pm[i0 += m2] = r7
  084  000000e0033626c0  r0 = float r0; dm[i3 += m0] = r6; r3 = pm[i1 += m2]
  085  0000006a4f30a140  fcmp r2, r7; dm[i0 += m1] = r6; r0 = pm[i2 += m2]
  086  015d86c64722aba0  r7 = mulfr r6, r1; r3 = min r2, r3; dm[i1 += m1] = r4; r5 = pm[i3 += m1]
  087  20c800000000d8bc  ldi dm i2 = 0xd8bc
  088  00000000011a8000  dm[i1 += m1] = r3
  089  20dc000000000001  ldi dm m3 = 0x0001
  08a  211c00000000ffff  ldi pm m3 = 0xffff
  08b  040000caee002780  if ne: r5 = fix r7; r3 = pm[i3 += m0]
  08c  80e0000000000000  nop
  08d  000003e266004a20  pm[i0 += m1] = r5
  08e  0ac9802c84b58000  if le: r2 = mulhs r6, r0; r6 = fadd r4, r2; r6 = dm[i2 += m3]
  08f  020003ca6d238000  if eq: r5 = fdep r3, r6; dm[i1 += m3] = r4
  090  1200000001032a80  if never: dm[i1 += m2] = r0; r5 = pm[i1 += m0]
  091  0051140000000000  r4 = fmul r4, r5
  092  4200000000000095  if eq: jump 0x095
  093  004cd00000b0e020  r3 = fmul r3, r4; r6 = dm[i0 += m1]; modify pm[i0 += m1]
  094  008d128a4e9aa940  r3 = mul r4, r4; r5 = or r2, r7; r3 = dm[i1 += m1]; r4 = pm[i2 += m2]
label2:
  095  21c0000024a8d50c  ldi none
  096  00000124e60061a0  r2 = fmax r7, r3; modify pm[i3 += m1]
  097  12000046488ea760  if never: r3 = fsub r2, r4; r1 = dm[i3 += m1]; r3 = pm[i2 += m3]
  098  204800003f800000  ldi x r2 = 0x3f800000
  099  2088000000800001  ldi y r2 = 0x00800001
  09a  12000084c30a8000  if never: r2 = fabs r6; dm[i1 += m1] = r1
  09b  008d840001352440  r3 = mul r6, r1; dm[i2 += m2] = r6; r2 = pm[i0 += m2]
  09c  000002ac42000000  r6 = xor r2, r1
  09d  600000020000009f  do 0x09f count 2
  09e  0000000000b84b40  r7 = dm[i0 += m0]; pm[i2 += m2] = r5
label3:
  09f  0119c80000000000  r6 = mulhu r7, r2
  0a0  60000002000000a2  do 0x0a2 count 2
  0a1  0000002a22002ea0  r5 = fadd r1, r1; r7 = pm[i1 += m1]
label4:
  0a2  000000a46339a340  r2 = fneg r3; dm[i0 += m3] = r7; r1 = pm[i2 += m2]
  0a3  038d5324e2000000  if eq: r2 = pass r7
  0a4  000000a4cf0b2400  r2 = fneg r6; dm[i1 += m2] = r1; r2 = pm[i0 += m0]
  0a5  0000000000a62a00  r4 = dm[i3 += m0]; r5 = pm[i0 += m0]
  0a6  209c0000c015bbaf  ldi y r7 = 0xc015bbaf
  0a7  008cde224c000000  r3 = mul r3, r7; r1 = sub r2, r6
  0a8  8000000000000000  nop
  0a9  211800000000ffff  ldi pm m2 = 0xffff
  0aa  40800000000001bb  call 0x1bb
  0ab  040001286b86e0c0  if ne: r4 = fmax r3, r5; modify dm[i3 += m1]; modify pm[i1 += m2]
  0ac  205800003f4e8370  ldi x r6 = 0x3f4e8370
  0ad  0000000000002b60  r5 = pm[i2 += m3]
  0ae  000002aaa8000000  r5 = xor r5, r4
  0af  2014000034000000  ldi both r5 = 0x34000000
  0b0  00000000011d0000  dm[i2 += m2] = r3
  0b1  015c5bee68002600  r7 = mulfr r1, r6; r3 = pm[i0 += m0]
  0b2  00c8106aad810000  r2 = mulhs r0, r4; fcmp r5, r6; modify dm[i0 += m2]
  0b3  1200000001828000  if never: modify dm[i1 += m1]
  0b4  8000000000000000  nop
  0b5  60000001000000b8  do 0x0b8 count 1
  0b6  0050088ac310aea0  r4 = fmul r0, r2; r5 = fabs r6; dm[i0 += m1] = r2; r7 = pm[i1 += m1]
  0b7  0000000000ba8000  r7 = dm[i1 += m1]
label5:
  0b8  01549108ac842b40  r5 = mulfr r2, r4; r4 = fmin r5, r6; r0 = dm[i2 += m0]; r5 = pm[i2 += m2]
  0b9  000000a2071f4ae0  r1 = fneg r0; dm[i3 += m2] = r3; pm[i1 += m3] = r5
  0ba  01d0040000b52cc0  r6 = dm[i2 += m2]; r6 = pm[i1 += m2]
  0bb  4c000000000000bd  if gt: jump 0x0bd
  0bc  0000000000000000  nop
label6:
  0bd  00c84000000061c0  r2 = mulhs r1, r0; modify pm[i3 += m2]
  0be  005cd0e22aa4a840  r7 = fmul r3, r4; r1 = float r1; r4 = dm[i2 += m1]; r4 = pm[i0 += m2]
  0bf  60000001000000c2  do 0x0c2 count 1
  0c0  010998aca6b8e1a0  r2 = mulhu r6, r6; r6 = fneg r5; r7 = dm[i0 += m1]; modify pm[i3 += m1]
  0c1  000002a684004340  r3 = xor r4, r2; pm[i2 += m2] = r1
label7:
  0c2  000000ee22000000  r7 = float r1
  0c3  11ddc086a2880000  if vc: r3 = fabs r5; r1 = dm[i0 += m0]
  0c4  10000260e6000000  if vc: r0 = and r7, r3
  0c5  0000000001848000  modify dm[i2 += m1]
  0c6  60000000000000c7  do 0x0c7 count 0
label8:
  0c7  104dd34a44000000  if vc: r3 = fmul r7, r4; r5 = lsh r2, r2
  0c8  080000e4408a8000  if ge: r2 = float r2; r1 = dm[i1 += m1]
  0c9  1000000001346180  if vc: dm[i2 += m0] = r6; modify pm[i3 += m0]
  0ca  20400000ec70efc1  ldi x r0 = 0xec70efc1
  0cb  200000003f800002  ldi both r0 = 0x3f800002
  0cc  200c0000dcc4611d  ldi both r3 = 0xdcc4611d
  0cd  205c00004264501a  ldi x r7 = 0x4264501a
  0ce  079dd00001200000  if lt: dm[i0 += m0] = r4
  0cf  00dd500000982260  r7 = mulhs r5, r4; r3 = dm[i0 += m0]; r1 = pm[i0 += m3]
  0d0  0000000000000000  nop
  0d1  0000000000002200  r1 = pm[i0 += m0]
  0d2  000002a22a000000  r1 = xor r1, r5
  0d3  2004000080000000  ldi both r1 = 0x80000000
  0d4  00000000000024e0  r2 = pm[i1 += m3]
  0d5  000002a42e000000  r2 = xor r1, r7
  0d6  200800004f000000  ldi both r2 = 0x4f000000
  0d7  48000000000000d9  if ge: jump 0x0d9
  0d8  00000000013ca2e0  dm[i2 += m1] = r7; r1 = pm[i1 += m3]
label9:
  0d9  0255c00000002060  if eq: r5 = fmul r7, r0; r0 = pm[i0 += m3]
  0da  00501026c280a060  r4 = fmul r0, r4; r3 = fadd r6, r1; r0 = dm[i0 += m1]; r0 = pm[i0 += m3]
  0db  00805be420000000  r0 = mul r1, r6
  0dc  40800000000001c2  call 0x1c2
  0dd  100002866aaa8000  if vc: r3 = or r3, r5; r5 = dm[i1 += m1]
  0de  0b110044e8988000  if le: r4 = mulhu r4, r0; r2 = fsub r7, r4; r3 = dm[i0 += m1]
  0df  44800000000001c2  if ne: call 0x1c2
  0e0  2114000000000003  ldi pm m1 = 0x0003
  0e1  00cccc0000000000  r3 = mulhs r3, r3
  0e2  0c0000ea22aca400  if gt: r5 = float r1; r5 = dm[i2 += m1]; r2 = pm[i0 += m0]
  0e3  40800000000001c2  call 0x1c2
  0e4  0000000001200000  dm[i0 += m0] = r4
  0e5  0c588800000020a0  if gt: r6 = fmul r2, r2; r0 = pm[i1 += m1]
  0e6  44800000000001bb  if ne: call 0x1bb
  0e7  20440000bc2fcd79  ldi x r1 = 0xbc2fcd79
  0e8  21c00000a992cef2  ldi none
  0e9  60000000000000ee  do 0x0ee count 0
  0ea  0189dd4268000000  nop
  0eb  60000001000000ed  do 0x0ed count 1
  0ec  00000382ac898000  r1 = rot r5, r6; r1 = dm[i0 += m3]
label11:
  0ed  0000030c2c8c8000  r6 = abs r1; r1 = dm[i2 += m1]
label10:
  0ee  000001022e8dad00  r1 = fmin r1, r7; r1 = dm[i2 += m3]; r6 = pm[i2 += m0]
  0ef  20c000000000044a  ldi dm i0 = 0x044a
  0f0  8000000000000000  nop
  0f1  205000003ffffffe  ldi x r4 = 0x3ffffffe
  0f2  20c0000000000442  ldi dm i0 = 0x0442
  0f3  20d000000000fffd  ldi dm m0 = 0xfffd
  0f4  201c000000000020  ldi both r7 = 0x00000020
  0f5  0000000001058000  dm[i2 += m3] = r0
  0f6  40800000000001bb  call 0x1bb
  0f7  50000000000000fa  if vc: jump 0x0fa
  0f8  0000000000890000  r1 = dm[i0 += m2]
  0f9  0000004a229f0000  r5 = fsub r1, r1; r3 = dm[i3 += m2]
label12:
  0fa  004409268c86c380  r1 = fmul r0, r2; r3 = fmax r4, r6; r0 = dm[i3 += m1]; pm[i3 += m0] = r1
  0fb  2000000040000000  ldi both r0 = 0x40000000
  0fc  01dd180000002800  r4 = pm[i0 += m0]
  0fd  20800000439b64a7  ldi y r0 = 0x439b64a7
  0fe  8000000000000000  nop
  0ff  00000000011d8000  dm[i2 += m3] = r3
  100  2080000080800000  ldi y r0 = 0x80800000
  101  0000000000000000  nop
  102  0000012084000000  r0 = fmax r4, r2
  103  0050040000a92dc0  r4 = fmul r0, r1; r5 = dm[i0 += m2]; r6 = pm[i3 += m2]
  104  4c800000000001bb  if gt: call 0x1bb
  105  6000000100000106  do 0x106 count 1
label13:
  106  00591e64c0000000  r6 = fmul r4, r7; r2 = and r6, r0
  107  000001286e002c80  r4 = fmax r3, r7; r6 = pm[i1 += m0]
  108  600000000000010d  do 0x10d count 0
  109  0400006a8c002960  if ne: fcmp r4, r6; r4 = pm[i2 += m3]
  10a  600000020000010c  do 0x10c count 2
  10b  200c00003f813f6d  ldi both r3 = 0x3f813f6d
label15:
  10c  2050000000001f03  ldi x r4 = 0x00001f03
label14:
  10d  20980000ffffffff  ldi y r6 = 0xffffffff
  10e  2088000055555555  ldi y r2 = 0x55555555
  10f  44800000000001c2  if ne: call 0x1c2
  110  00000000009c0000  r3 = dm[i2 += m0]
  111  008c5c0000000000  r3 = mul r1, r7
  112  210800000000dc13  ldi pm i2 = 0xdc13
  113  005c940001198000  r7 = fmul r2, r5; dm[i0 += m3] = r3
  114  20800000c14cb52f  ldi y r0 = 0xc14cb52f
  115  44800000000001bb  if ne: call 0x1bb
  116  209000000000001f  ldi y r4 = 0x0000001f
  117  018c180000930000  r2 = dm[i1 += m2]
  118  0098812248bca960  r6 = mul r2, r0; r1 = fmax r2, r4; r7 = dm[i2 += m1]; r4 = pm[i2 += m3]
  119  100000cc8d82a280  if vc: r6 = fix r4; modify dm[i1 += m1]; r1 = pm[i1 += m0]
  11a  13159d02c0962cc0  if never: r5 = mulhu r6, r7; r1 = fmin r6, r0; r2 = dm[i3 += m0]; r6 = pm[i1 += m2]
  11b  0000000000972420  r2 = dm[i3 += m2]; r2 = pm[i0 += m1]
  11c  00000000010e0000  dm[i3 += m0] = r1
  11d  42800000000001bb  if eq: call 0x1bb
  11e  20d4000000000002  ldi dm m1 = 0x0002
  11f  000003eaed808000  modify dm[i0 += m1]
  120  209c0000bc8e0400  ldi y r7 = 0xbc8e0400
  121  21c0000003fb7ced  ldi none
  122  015cdba8812e8000  r7 = mulfr r3, r6; r4 = fext r4, r0; dm[i3 += m1] = r5
  123  019906e660862a60  r3 = max r3, r0; r0 = dm[i3 += m0]; r5 = pm[i0 += m3]
  124  20480000f90f9b19  ldi x r2 = 0xf90f9b19
  125  0044940000000000  r1 = fmul r2, r5
  126  004cdd0ecc998000  r3 = fmul r3, r7; r7 = fmin r6, r6; r3 = dm[i0 += m3]
  127  00000242e283a560  cmp r7, r1; r0 = dm[i1 += m3]; r2 = pm[i2 += m3]
  128  600000030000012d  do 0x12d count 3
  129  204c00003f800000  ldi x r3 = 0x3f800000
  12a  600000030000012c  do 0x12c count 3
  12b  0c00000001394280  if gt: dm[i0 += m2] = r7; pm[i1 += m0] = r1
label17:
  12c  0e000240e0af0000  if vs: cmp r7, r0; r5 = dm[i3 += m2]
label16:
  12d  020003aa04950000  if eq: r5 = fext r0, r2; r2 = dm[i2 += m2]
  12e  2000000095135e57  ldi both r0 = 0x95135e57
  12f  040002e08aa30000  if ne: r0 = max r4, r5; r4 = dm[i1 += m2]
  130  0b00cd06020060a0  if le: r0 = mulhu r3, r3; r3 = fmin r0, r1; modify pm[i1 += m1]
  131  0fc58d2a6c82c380  if vs: r5 = fmax r3, r6; r0 = dm[i1 += m1]; pm[i3 += m0] = r1
  132  6000000000000134  do 0x134 count 0
  133  100003e449868000  if vc: modify dm[i3 += m1]
label18:
  134  1200000000000000  nop
  135  40800000000001c2  call 0x1c2
  136  0114840000b00000  r5 = mulhu r2, r1; r6 = dm[i0 += m0]
  137  00000206ab11cec0  r3 = add r5, r5; dm[i0 += m3] = r2; pm[i1 += m2] = r7
  138  21c00000a196f52b  ldi none
  139  8140000000000000  nop
  13a  0a0002e668000000  if le: r3 = max r3, r4
  13b  2008000000800000  ldi both r2 = 0x00800000
  13c  5000000000000140  if vc: jump 0x140
  13d  00d1d4c0ef09a760  r4 = mulhs r7, r5; r0 = fix r7; dm[i0 += m3] = r1; r3 = pm[i2 += m3]
  13e  00000262a8004500  r1 = and r5, r4; pm[i2 += m0] = r2
  13f  0145cc4e66000000  r1 = mulfr r7, r3; r7 = fsub r3, r3
label19:
  140  2018000033800001  ldi both r6 = 0x33800001
  141  6000000400000142  do 0x142 count 4
label20:
  142  0099180001240000  r6 = mul r4, r6; dm[i2 += m0] = r4
  143  00598ea8ae000000  r6 = fmul r6, r3; r4 = xor r5, r7
  144  0f958000008d8000  if vs: r1 = dm[i2 += m3]
  145  000000000095e060  r2 = dm[i2 += m3]; modify pm[i0 += m3]
  146  20980000bdbe6429  ldi y r6 = 0xbdbe6429
  147  0200024882000000  if eq: cmp r4, r1
  148  4c0000000000014a  if gt: jump 0x14a
  149  000000ea0ea82f80  r5 = float r0; r5 = dm[i0 += m0]; r7 = pm[i3 += m0]
label21:
  14a  0000014408af2de0  r5 = dm[i3 += m2]; r6 = pm[i3 += m3]
  14b  2080000033800001  ldi y r0 = 0x33800001
  14c  0048440000000000  r2 = fmul r1, r1
  14d  01545f2868b12c80  r5 = mulfr r1, r7; r4 = pass r3; r6 = dm[i0 += m2]; r6 = pm[i1 += m0]
  14e  0c9c9400010c8000  if gt: r7 = mul r2, r5; dm[i2 += m1] = r1
  14f  42800000000001c2  if eq: call 0x1c2
  150  0000000000000000  nop
  151  6000000100000154  do 0x154 count 1
  152  000002eaa7842760  r5 = max r5, r3; modify dm[i2 += m0]; r3 = pm[i2 += m3]
  153  04459ac22a000000  if ne: r1 = fmul r6, r6; r1 = min r1, r5
label22:
  154  010d512046000000  r3 = mulhu r5, r4; r0 = fmax r2, r3
  155  12000000000029e0  if never: r4 = pm[i3 += m3]
  156  0d8d180000b22a40  if gt: r6 = dm[i1 += m0]; r5 = pm[i0 += m2]
  157  600000010000015a  do 0x15a count 1
  158  0049888488000000  r2 = fmul r6, r2; r2 = fabs r4
  159  0088580000000000  r2 = mul r1, r6
label23:
  15a  0000010848000000  r4 = fmin r2, r4
  15b  0059800000aa60e0  r6 = fmul r6, r0; r5 = dm[i1 += m0]; modify pm[i1 += m3]
  15c  21c000009e9486ce  ldi none
  15d  00554cee64b74b80  r5 = fmul r5, r3; r7 = float r3; r6 = dm[i3 += m2]; pm[i3 += m0] = r5
  15e  200000000000ffff  ldi both r0 = 0x0000ffff
  15f  0000002e0cb2c2c0  r7 = fadd r0, r6; r6 = dm[i1 += m1]; pm[i1 += m2] = r1
  160  204400004b800000  ldi x r1 = 0x4b800000
  161  211400000000fffd  ldi pm m1 = 0xfffd
  162  011dc40000000000  r7 = mulhu r7, r1
  163  0d89400000934b80  if gt: r2 = dm[i1 += m2]; pm[i3 += m0] = r5
  164  2080000041fe7782  ldi y r0 = 0x41fe7782
  165  0055580000000000  r5 = fmul r5, r6
  166  0000002a2e000000  r5 = fadd r1, r7
  167  600000010000016a  do 0x16a count 1
  168  015053086b3aa9e0  r4 = mulfr r1, r4; r4 = abs r3; dm[i1 += m1] = r7; r4 = pm[i3 += m3]
  169  0a00010ce53aade0  if le: r6 = fmin r7, r2; dm[i1 += m1] = r7; r6 = pm[i3 += m3]
label24:
  16a  0000038a669ca4e0  r5 = rot r3, r3; r3 = dm[i2 += m1]; r2 = pm[i1 += m3]
  16b  01c9940001200000  dm[i0 += m0] = r4
  16c  2018000000000001  ldi both r6 = 0x00000001
  16d  0200000001842ac0  if eq: modify dm[i2 += m0]; r5 = pm[i1 += m2]
  16e  0144d800008c0000  r1 = mulfr r3, r6; r1 = dm[i2 += m0]
  16f  01804f0642bc0000  r3 = abs r2; r7 = dm[i2 += m0]
  170  0c8d440000966120  if gt: r3 = mul r5, r1; r2 = dm[i3 += m0]; modify pm[i2 += m1]
  171  20d8000000000001  ldi dm m2 = 0x0001
  172  20440000b3800000  ldi x r1 = 0xb3800000
  173  0c00002c691e2800  if gt: r6 = fadd r3, r4; dm[i3 += m0] = r3; r4 = pm[i0 += m0]
  174  01cc48a84524a760  r4 = fneg r2; dm[i2 += m1] = r4; r3 = pm[i2 += m3]
  175  6000000100000178  do 0x178 count 1
  176  030d84a804000000  if eq: r3 = mulhu r6, r1; r4 = fneg r0
  177  01881fe6ca0022e0  r1 = pm[i1 += m3]
label25:
  178  0708d8000182a400  if lt: r2 = mulhu r3, r6; modify dm[i1 += m1]; r2 = pm[i0 += m0]
  179  0000010eea0043e0  r7 = fmin r7, r5; pm[i3 += m3] = r1
  17a  8000000000000000  nop
  17b  0185c704c6004180  r2 = abs r6; pm[i3 += m0] = r0
  17c  0040540000000000  r0 = fmul r1, r5
  17d  00000020a2000000  r0 = fadd r5, r1
  17e  600000050000017f  do 0x17f count 5
label26:
  17f  00599500869a8000  r6 = fmul r6, r5; r0 = fmin r4, r3; r3 = dm[i1 += m1]
  180  04ddd4000085e100  if ne: r7 = mulhs r7, r5; r0 = dm[i2 += m3]; modify pm[i2 += m0]
  181  00498bcaae000000  r2 = fmul r6, r2; r5 = fdep r5, r7
  182  0199044e818743a0  r7 = fsub r4, r0; modify dm[i3 += m2]; pm[i3 += m1] = r1
  183  6000000200000184  do 0x184 count 2
label27:
  184  000000e8c70c0000  r4 = float r6; dm[i2 += m0] = r1
  185  105c9eae66878000  if vc: r7 = fmul r2, r7; r7 = xor r3, r3; r0 = dm[i3 += m3]
  186  20dc00000000fffe  ldi dm m3 = 0xfffe
  187  208000003f800001  ldi y r0 = 0x3f800001
  188  210400000000038f  ldi pm i1 = 0x038f
  189  015c000000a08000  r7 = mulfr r0, r0; r4 = dm[i0 += m1]
  18a  080002e068000000  if ge: r0 = max r3, r4
  18b  00594c484e000000  r6 = fmul r5, r3; r4 = fsub r2, r7
  18c  11d8980000ac0000  if vc: r5 = dm[i2 += m0]
  18d  6000000500000192  do 0x192 count 5
  18e  0110d3484ca38000  r4 = mulhu r3, r4; r4 = lsh r2, r6; r4 = dm[i1 += m3]
  18f  6000000200000191  do 0x191 count 2
  190  019496402aa70000  cmp r1, r5; r4 = dm[i3 += m2]
label29:
  191  05c9d42a433128c0  if ne: r5 = fadd r2, r1; dm[i0 += m2] = r6; r4 = pm[i1 += m2]
label28:
  192  0141480000000000  r0 = mulfr r5, r2
  193  0000000000004cc0  pm[i1 += m2] = r6
  194  4800000000000196  if ge: jump 0x196
  195  01819500ce002b40  r0 = fmin r6, r7; r5 = pm[i2 += m2]
label30:
  196  0000030663310000  r3 = abs r3; dm[i0 += m2] = r6
  197  10cc08000181e080  if vc: r3 = mulhs r0, r2; modify dm[i0 += m3]; modify pm[i1 += m0]
  198  01c88bee4e840000  r0 = dm[i2 += m0]
  199  01ccc6e0cb3fa9c0  r0 = max r6, r5; dm[i3 += m3] = r7; r4 = pm[i3 += m2]
  19a  02d1c42620000000  if eq: r4 = mulhs r7, r1; r3 = fadd r1, r0
  19b  0198c30c6c0042c0  r6 = abs r3; pm[i1 += m2] = r1
  19c  2040000000000020  ldi x r0 = 0x00000020
  19d  000003ca240022e0  r5 = fdep r1, r2; r1 = pm[i1 += m3]
  19e  2048000033800000  ldi x r2 = 0x33800000
  19f  01ccd4000096e160  r2 = dm[i3 += m1]; modify pm[i2 += m3]
  1a0  2140000000000000  ldi dm brev = 0x0
  1a1  20c0000000000000  ldi dm i0 = 0x0000
  1a2  20d0000000000001  ldi dm m0 = 0x0001
  1a3  20e0000000000000  ldi dm l0 = 0x0000
  1a4  20f0000000000000  ldi dm b0 = 0x0000
  1a5  0000000001000000  dm[i0 += m0] = r0
  1a6  0000000001080000  dm[i0 += m0] = r1
  1a7  0000000001100000  dm[i0 += m0] = r2
  1a8  0000000001180000  dm[i0 += m0] = r3
  1a9  0000000001200000  dm[i0 += m0] = r4
  1aa  0000000001280000  dm[i0 += m0] = r5
  1ab  0000000001300000  dm[i0 += m0] = r6
  1ac  0000000001380000  dm[i0 += m0] = r7
  1ad  200c000000000001  ldi both r3 = 0x00000001
  1ae  2010000000000002  ldi both r4 = 0x00000002
  1af  0000000000000000  nop
  1b0  0114cc0000000000  r5 = mulhu r3, r3
  1b1  0294cc0000000000  if eq: r5 = mul r3, r3
  1b2  0694d00000000000  if lt: r5 = mul r3, r4
  1b3  0118cc0000000000  r6 = mulhu r3, r3
  1b4  0e99100000000000  if vs: r6 = mul r4, r4
  1b5  0000000000000000  nop
  1b6  0000000000000000  nop
  1b7  0000028aac000000  r5 = or r5, r6
  1b8  0000000000000000  nop
  1b9  0000000001280000  dm[i0 += m0] = r5
  1ba  8040000000000000  halt
sub0:
  1bb  0c9d8c00000044a0  if gt: r7 = mul r6, r3; pm[i1 += m1] = r2
  1bc  0a00000000958000  if le: r2 = dm[i2 += m3]
  1bd  11d9504484006060  if vc: r2 = fsub r4, r2; modify pm[i0 += m3]
  1be  00000086a8ba2fa0  r3 = fabs r5; r7 = dm[i1 += m0]; r7 = pm[i3 += m1]
  1bf  40800000000001c2  call 0x1c2
  1c0  0000000001320000  dm[i1 += m0] = r6
  1c1  4100000000000000  return
sub1:
  1c2  02c1d0e44e930000  if eq: r0 = mulhs r7, r4; r2 = float r2; r2 = dm[i1 += m2]
  1c3  0000000000948000  r2 = dm[i2 += m1]
  1c4  00000102a4a36140  r1 = fmin r5, r2; r4 = dm[i1 += m2]; modify pm[i2 += m2]
  1c5  00dcc50e47308000  r7 = mulhs r3, r1; r7 = fmin r2, r3; dm[i0 += m1] = r6
  1c6  00000240c00041c0  cmp r6, r0; pm[i3 += m2] = r0
  1c7  4100000000000000  return
  300  7fc00000b3c7660f  data
  301  3c5c70000000007f  data
  302  b052c75c40000000  data
  303  be9fa351ffc00001  data
  304  0000001fff800000  data
  305  bf800000ff7fffff  data
  306  7f7fffff00001f03  data
  307  3f7fffff3ff42e82  data
  308  4f000000ffffffff  data
  309  007fffffbe574697  data
  30a  000000210000007f  data
  30b  ffff00003f7fffff  data
  30c  33800000da5fd053  data
  30d  cf0000000000007f  data
  30e  40000000807fffff  data
  30f  42e44635102a8f05  data
  310  01000001ffffffff  data
  311  36ad89b5584b4329  data
  312  3fffffff0000ffff  data
  313  338000000c0d616b  data
  314  00000021be014f8e  data
  315  b3800000eb317cee  data
  316  4b7ffffec0f3c34a  data
  317  cfcc059120000000  data
  318  2000000000800001  data
  319  000000203fc00000  data
  31a  428dd44b807fffff  data
  31b  b3800000ffffffff  data
  31c  402c338fbc4e2c36  data
  31d  5a21f70bc362d941  data
  31e  808000003c8947a4  data
  31f  000000014b7ffffd  data
  320  00001f0333800000  data
  321  c336d9d000000000  data
  322  00000000a382f3bc  data
  323  4b80000000000001  data
  324  bc5378001f800000  data
  325  3cae58743f800000  data
  326  bc3cf53d4b7fffff  data
  327  3f6310003e411da8  data
  328  80000001c2d39928  data
  329  4b7ffffd7fffffff  data
  32a  bf8cd0001f800000  data
  32b  00000020ff7fffff  data
  32c  ffffffff0000007f  data
  32d  3eb85400bdf9494d  data
  32e  ffffffff000000e0  data
  32f  0000000040def43d  data
  330  b380000020000000  data
  331  0000ffffb9bdf054  data
  332  be518d8e4f000000  data
  333  4b7ffffd422d4b28  data
  334  bcb95ca7bfb039f9  data
  335  9679e4413f7fffff  data
  336  00000805bff97c0b  data
  337  3cf4a1f0c1ccb000  data
  338  bed094002e4f5093  data
  339  0000080580000000  data
  33a  ff7fffff80000000  data
  33b  0000007f40000001  data
  33c  0080000101f99dd8  data
  33d  42ced800bdce6540  data
  33e  000000e0bf800000  data
  33f  bc832da000800001  data
  340  bed45000007fffff  data
  341  8000000180000000  data
  342  c1dcb5e93f800000  data
  343  347f0b76bf800000  data
  344  7f7fffff924e5023  data
  345  4b7fffff34000000  data
  346  4b8000003dbd0033  data
  347  bdcbd000c232d000  data
  348  7f800001184e4121  data
  349  36c56ea080800000  data
  34a  730000003d3e3400  data
  34b  7fffffffb0168260  data
  34c  c0863f8f65f610ff  data
  34d  80000000be89cdac  data
  34e  beb5f5bf3fc00000  data
  34f  7fffffff007fffff  data
  350  cfce75a9be1aab33  data
  351  f53b349580000000  data
  352  3d0c7f5334000000  data
  353  4209d1330000ffff  data
  354  c2cc3418c23c1efe  data
  355  3f7fffff0000ffff  data
  356  37fd383300000001  data
  357  41ac612100000805  data
  358  411ca84bc2dc2204  data
  359  bfeb100000000001  data
  35a  7fc00000c39cb063  data
  35b  6168b5157f800000  data
  35c  3f7fffff0401100f  data
  35d  808000003e101f64  data
  35e  8000000000800000  data
  35f  7f80000180000000  data
  360  000000003f800000  data
  361  ff80000040000000  data
  362  340000003f800001  data
  363  3f8000013f800003  data
  364  4000000034000000  data
  365  ff80000055555555  data
  366  3fffffffe0813386  data
  367  407fe92800000001  data
  368  b38000001f800000  data
  369  be90c5c133800000  data
  36a  400e54d03fb85000  data
  36b  3dcb1e45f8576dcb  data
  36c  2f35a73a00000021  data
  36d  2000000000000000  data
  36e  2e14ae09b3800000  data
  36f  ab9852593f7fffff  data
  370  3f800001ff800000  data
  371  0000ffff33800000  data
  372  3d4fbbd7b3800000  data
  373  fd819a56c208c1fa  data
  374  406628003f800000  data
  375  34000000e8d174dd  data
  376  4e497f31bf800000  data
  377  aaaaaaaac0514c01  data
  378  0000001f34000000  data
  379  2000000000000000  data
  37a  340000003f800000  data
  37b  bf038f3dbf800000  data
  37c  bf800000c1c8f31e  data
  37d  3e4d0981bcb0b4f3  data
  37e  840cdb7d09a02a97  data
  37f  3e2af87db3800000  data
  380  3fc0000043769000  data
  381  c21a56dc4f000000  data
  382  ffff000001000001  data
  383  00001f032d26025f  data
  384  7fc00000dc73e979  data
  385  4b7ffffeffc00001  data
  386  ffff00004b800000  data
  387  33800000bea90964  data
  388  3d3c71b264aaeb8d  data
  389  7f80000034000000  data
  38a  ff7fffff3c74c800  data
  38b  008000017636261e  data
  38c  0d513c1fffff0000  data
  38d  3f7fffff3ffffffe  data
  38e  3d4d6a8841987604  data
  38f  cf0000003f7fffff  data
  390  291ea4d633800001  data
  391  3e95b3043eedabdb  data
  392  b3800000ff7fffff  data
  393  6f0a402b34000000  data
  394  ff7fffff3e2e89a3  data
  395  007fffff00000020  data
  396  0000007f00000001  data
  397  3f80000034000000  data
  398  bc584a593f800001  data
  399  566388530000ffff  data
  39a  e1960519e004d661  data
  39b  4323b800c2a95ebe  data
  39c  00800000bf32c65c  data
  39d  000000013d5ae800  data
  39e  ffc000013fd47ac7  data
  39f  be7e897e80800000  data
  3a0  3f7fffffbc02722d  data
  3a1  0000002133800000  data
  3a2  ff7fffff3f7fffff  data
  3a3  7f8000003fcd0a79  data
  3a4  4132b800c25a2800  data
  3a5  c19245f700000021  data
  3a6  ff8000004f000000  data
  3a7  000000007fffffff  data
  3a8  be17700000000805  data
  3a9  3f8000003f800000  data
  3aa  8000000080000000  data
  3ab  200000004b7ffffe  data
  3ac  bee8d00073000000  data
  3ad  bd4981f03dd9d05e  data
  3ae  400000003f7ffffe  data
  3af  bffafcdf00000000  data
  3b0  4b7fffff4b800000  data
  3b1  807fffffaaaaaaaa  data
  3b2  00000080634a099f  data
  3b3  ffffffff00000000  data
  3b4  c28662294b7fffff  data
  3b5  3c597498c1116b19  data
  3b6  3f8694007fc00000  data
  3b7  be16862600800001  data
  3b8  cea5386940aa12fe  data
  3b9  ff7fffffffffffff  data
  3ba  b380000000800000  data
  3bb  428dba593dc4b400  data
  3bc  3b6d344d7dcd0337  data
  3bd  bf8000003eb163a4  data
  3be  3f7fffff3f800000  data
  3bf  bf9b3b453e03bf8c  data
  3c0  c04d5000000000e0  data
  3c1  4f0000003e73331c  data
  3c2  c0fd377380000001  data
  3c3  ff7fffff3f7fffff  data
  3c4  be0db4c140ae804d  data
  3c5  0000002180000001  data
  3c6  6d2af0bc40000000  data
  3c7  338000004b800000  data
  3c8  3e34680080800000  data
  3c9  4b80000034000000  data
  3ca  419930004b800000  data
  3cb  53cf01f255555555  data
  3cc  3c809b43bf863415  data
  3cd  00000000b97d5107  data
  3ce  0000007f33800000  data
  3cf  bc5b94a3c138dc59  data
  3d0  4b7ffffdfcbaa838  data
  3d1  0000080501000001  data
  3d2  3f8000020000ffff  data
  3d3  200000003d8aebcb  data
  3d4  c5df9303c227a800  data
  3d5  3f7fffff3ff4f235  data
  3d6  1f8000003fc00000  data
  3d7  b38000003a79a6bb  data
  3d8  d19dd4d4c07ac824  data
  3d9  7f800000bd6c90d5  data
  3da  0000000040e1de7b  data
  3db  ff8000003f800001  data
  3dc  437dfe4b4b800000  data
  3dd  34000000f93406ac  data
  3de  3d23a80031fafef9  data
  3df  ff800000423e4711  data
  3e0  7fffffff80000000  data
  3e1  c309300c428a9106  data
  3e2  bcefb59b7f800000  data
  3e3  7fc0000096754946  data
  3e4  cf0000000000ffff  data
  3e5  b479c8c37f7fffff  data
  3e6  4106357c4b7fffff  data
  3e7  807fffffc3391400  data
  3e8  3ee6100034000000  data
  3e9  bf271a9737cbb3cd  data
  3ea  957581d43fef6778  data
  3eb  bd06bc0000000000  data
  3ec  4b7fffff5b9b38e5  data
  3ed  000000e04b7fffff  data
  3ee  41898e77bfdf9da8  data
  3ef  b3800000c144d800  data
  3f0  33800000efdb7765  data
  3f1  73000000c26a329f  data
  3f2  3fe9d800bde3b354  data
  3f3  ffff0000419bc5e0  data
  3f4  3e19a7d440000000  data
  3f5  bab3e79273000000  data
  3f6  000000002b4cbad3  data
  3f7  7f7fffff42e09e7a  data
  3f8  ffc000014b800000  data
  3f9  400000005f6fdcdc  data
  3fa  000000e0000000df  data
  3fb  3c98795a80000000  data
  3fc  bdf0ec69ffff0000  data
  3fd  fb9339f57fc00000  data
  3fe  0000000133800000  data
  3ff  2000000033800000  data
