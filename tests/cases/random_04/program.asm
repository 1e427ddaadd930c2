// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c0000000000042  ldi dm i0 = 0x0042
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c4000000000085  ldi dm i1 = 0x0085
  045  20e400000000001d  ldi dm l1 = 0x001d
  046  20f4000000000080  ldi dm b1 = 0x0080
  047  20c800000000b706  ldi dm i2 = 0xb706
  048  20e8000000000004  ldi dm l2 = 0x0004
  049  20f80000000000c0  ldi dm b2 = 0x00c0
  04a  20cc0000000000e6  ldi dm i3 = 0x00e6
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
  0dc  40800000000001c3  call 0x1c3
  0dd  100002866aaa8000  if vc: r3 = or r3, r5; r5 = dm[i1 += m1]
  0de  0b110044e8988000  if le: r4 = mulhu r4, r0; r2 = fsub r7, r4; r3 = dm[i0 += m1]
  0df  44800000000001c3  if ne: call 0x1c3
  0e0  2114000000000003  ldi pm m1 = 0x0003
  0e1  00cccc0000000000  r3 = mulhs r3, r3
  0e2  0c0000ea22aca400  if gt: r5 = float r1; r5 = dm[i2 += m1]; r2 = pm[i0 += m0]
  0e3  40800000000001c3  call 0x1c3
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
  0ef  20c000000000004a  ldi dm i0 = 0x004a
  0f0  8000000000000000  nop
  0f1  205000003ea78eaf  ldi x r4 = 0x3ea78eaf
  0f2  20c0000000000042  ldi dm i0 = 0x0042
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
  10f  44800000000001c3  if ne: call 0x1c3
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
  120  209c00003fffffff  ldi y r7 = 0x3fffffff
  121  4400000000000126  if ne: jump 0x126
  122  0000010ceaa72000  r6 = fmin r7, r5; r4 = dm[i3 += m2]; r0 = pm[i0 += m0]
  123  00000000010a0000  dm[i1 += m0] = r1
  124  01904c660f200000  fcmp r0, r7; dm[i0 += m0] = r4
  125  000000c82c80af20  r4 = fix r1; r0 = dm[i0 += m1]; r7 = pm[i2 += m1]
label16:
  126  600000040000012a  do 0x12a count 4
  127  000002a0069f0000  r0 = xor r0, r3; r3 = dm[i3 += m2]
  128  0c00000000004e20  if gt: pm[i0 += m1] = r7
  129  100000ce04000000  if vc: r7 = fix r0
label17:
  12a  040000aae6004e40  if ne: r5 = fneg r7; pm[i0 += m2] = r7
  12b  000000aa20000000  r5 = fneg r1
  12c  0094400000808000  r5 = mul r1, r0; r0 = dm[i0 += m1]
  12d  0e0000c601390000  if vs: r3 = fix r0; dm[i0 += m2] = r7
  12e  0194906642002660  fcmp r2, r1; r3 = pm[i0 += m3]
  12f  00000000000060a0  modify pm[i1 += m1]
  130  0fc58d2a6c82c380  if vs: r5 = fmax r3, r6; r0 = dm[i1 += m1]; pm[i3 += m0] = r1
  131  6000000000000133  do 0x133 count 0
  132  100003e449868000  if vc: modify dm[i3 += m1]
label18:
  133  1200000000000000  nop
  134  40800000000001c3  call 0x1c3
  135  0114840000b00000  r5 = mulhu r2, r1; r6 = dm[i0 += m0]
  136  00000206ab11cec0  r3 = add r5, r5; dm[i0 += m3] = r2; pm[i1 += m2] = r7
  137  21c00000a196f52b  ldi none
  138  8140000000000000  nop
  139  0a0002e668000000  if le: r3 = max r3, r4
  13a  2008000000800000  ldi both r2 = 0x00800000
  13b  500000000000013f  if vc: jump 0x13f
  13c  00d1d4c0ef09a760  r4 = mulhs r7, r5; r0 = fix r7; dm[i0 += m3] = r1; r3 = pm[i2 += m3]
  13d  00000262a8004500  r1 = and r5, r4; pm[i2 += m0] = r2
  13e  0145cc4e66000000  r1 = mulfr r7, r3; r7 = fsub r3, r3
label19:
  13f  2018000033800001  ldi both r6 = 0x33800001
  140  6000000400000141  do 0x141 count 4
label20:
  141  0099180001240000  r6 = mul r4, r6; dm[i2 += m0] = r4
  142  00598ea8ae000000  r6 = fmul r6, r3; r4 = xor r5, r7
  143  0f958000008d8000  if vs: r1 = dm[i2 += m3]
  144  000000000095e060  r2 = dm[i2 += m3]; modify pm[i0 += m3]
  145  20980000bdbe6429  ldi y r6 = 0xbdbe6429
  146  0200024882000000  if eq: cmp r4, r1
  147  4c00000000000149  if gt: jump 0x149
  148  000000ea0ea82f80  r5 = float r0; r5 = dm[i0 += m0]; r7 = pm[i3 += m0]
label21:
  149  0000014408af2de0  r5 = dm[i3 += m2]; r6 = pm[i3 += m3]
  14a  2080000033800001  ldi y r0 = 0x33800001
  14b  0048440000000000  r2 = fmul r1, r1
  14c  01545f2868b12c80  r5 = mulfr r1, r7; r4 = pass r3; r6 = dm[i0 += m2]; r6 = pm[i1 += m0]
  14d  0c9c9400010c8000  if gt: r7 = mul r2, r5; dm[i2 += m1] = r1
  14e  42800000000001c3  if eq: call 0x1c3
  14f  0000000000000000  nop
  150  6000000100000153  do 0x153 count 1
  151  000002eaa7842760  r5 = max r5, r3; modify dm[i2 += m0]; r3 = pm[i2 += m3]
  152  04459ac22a000000  if ne: r1 = fmul r6, r6; r1 = min r1, r5
label22:
  153  010d512046000000  r3 = mulhu r5, r4; r0 = fmax r2, r3
  154  12000000000029e0  if never: r4 = pm[i3 += m3]
  155  0d8d180000b22a40  if gt: r6 = dm[i1 += m0]; r5 = pm[i0 += m2]
  156  6000000100000159  do 0x159 count 1
  157  0049888488000000  r2 = fmul r6, r2; r2 = fabs r4
  158  0088580000000000  r2 = mul r1, r6
label23:
  159  0000010848000000  r4 = fmin r2, r4
  15a  0059800000aa60e0  r6 = fmul r6, r0; r5 = dm[i1 += m0]; modify pm[i1 += m3]
  15b  21c000009e9486ce  ldi none
  15c  00554cee64b74b80  r5 = fmul r5, r3; r7 = float r3; r6 = dm[i3 += m2]; pm[i3 += m0] = r5
  15d  200000000000ffff  ldi both r0 = 0x0000ffff
  15e  0000002e0cb2c2c0  r7 = fadd r0, r6; r6 = dm[i1 += m1]; pm[i1 += m2] = r1
  15f  204400004b800000  ldi x r1 = 0x4b800000
  160  211400000000fffd  ldi pm m1 = 0xfffd
  161  011dc40000000000  r7 = mulhu r7, r1
  162  0d89400000934b80  if gt: r2 = dm[i1 += m2]; pm[i3 += m0] = r5
  163  2080000041fe7782  ldi y r0 = 0x41fe7782
  164  0055580000000000  r5 = fmul r5, r6
  165  0000002a2e000000  r5 = fadd r1, r7
  166  6000000100000169  do 0x169 count 1
  167  015053086b3aa9e0  r4 = mulfr r1, r4; r4 = abs r3; dm[i1 += m1] = r7; r4 = pm[i3 += m3]
  168  0a00010ce53aade0  if le: r6 = fmin r7, r2; dm[i1 += m1] = r7; r6 = pm[i3 += m3]
label24:
  169  0000038a669ca4e0  r5 = rot r3, r3; r3 = dm[i2 += m1]; r2 = pm[i1 += m3]
  16a  01c9940001200000  dm[i0 += m0] = r4
  16b  2018000000000001  ldi both r6 = 0x00000001
  16c  0200000001842ac0  if eq: modify dm[i2 += m0]; r5 = pm[i1 += m2]
  16d  0144d800008c0000  r1 = mulfr r3, r6; r1 = dm[i2 += m0]
  16e  01804f0642bc0000  r3 = abs r2; r7 = dm[i2 += m0]
  16f  0c8d440000966120  if gt: r3 = mul r5, r1; r2 = dm[i3 += m0]; modify pm[i2 += m1]
  170  20d8000000000001  ldi dm m2 = 0x0001
  171  20440000b3800000  ldi x r1 = 0xb3800000
  172  0c00002c691e2800  if gt: r6 = fadd r3, r4; dm[i3 += m0] = r3; r4 = pm[i0 += m0]
  173  01cc48a84524a760  r4 = fneg r2; dm[i2 += m1] = r4; r3 = pm[i2 += m3]
  174  6000000100000177  do 0x177 count 1
  175  030d84a804000000  if eq: r3 = mulhu r6, r1; r4 = fneg r0
  176  01881fe6ca0022e0  r1 = pm[i1 += m3]
label25:
  177  0708d8000182a400  if lt: r2 = mulhu r3, r6; modify dm[i1 += m1]; r2 = pm[i0 += m0]
  178  0000010eea0043e0  r7 = fmin r7, r5; pm[i3 += m3] = r1
  179  8000000000000000  nop
  17a  0185c704c6004180  r2 = abs r6; pm[i3 += m0] = r0
  17b  0040540000000000  r0 = fmul r1, r5
  17c  00000020a2000000  r0 = fadd r5, r1
  17d  600000050000017e  do 0x17e count 5
label26:
  17e  00599500869a8000  r6 = fmul r6, r5; r0 = fmin r4, r3; r3 = dm[i1 += m1]
  17f  04ddd4000085e100  if ne: r7 = mulhs r7, r5; r0 = dm[i2 += m3]; modify pm[i2 += m0]
  180  00498bcaae000000  r2 = fmul r6, r2; r5 = fdep r5, r7
  181  0199044e818743a0  r7 = fsub r4, r0; modify dm[i3 += m2]; pm[i3 += m1] = r1
  182  6000000200000183  do 0x183 count 2
label27:
  183  000000e8c70c0000  r4 = float r6; dm[i2 += m0] = r1
  184  105c9eae66878000  if vc: r7 = fmul r2, r7; r7 = xor r3, r3; r0 = dm[i3 += m3]
  185  20dc00000000fffe  ldi dm m3 = 0xfffe
  186  208000003f800001  ldi y r0 = 0x3f800001
  187  210400000000038f  ldi pm i1 = 0x038f
  188  015c000000a08000  r7 = mulfr r0, r0; r4 = dm[i0 += m1]
  189  080002e068000000  if ge: r0 = max r3, r4
  18a  00594c484e000000  r6 = fmul r5, r3; r4 = fsub r2, r7
  18b  11d8980000ac0000  if vc: r5 = dm[i2 += m0]
  18c  6000000500000191  do 0x191 count 5
  18d  0110d3484ca38000  r4 = mulhu r3, r4; r4 = lsh r2, r6; r4 = dm[i1 += m3]
  18e  6000000200000190  do 0x190 count 2
  18f  019496402aa70000  cmp r1, r5; r4 = dm[i3 += m2]
label29:
  190  05c9d42a433128c0  if ne: r5 = fadd r2, r1; dm[i0 += m2] = r6; r4 = pm[i1 += m2]
label28:
  191  0141480000000000  r0 = mulfr r5, r2
  192  0000000000004cc0  pm[i1 += m2] = r6
  193  4800000000000195  if ge: jump 0x195
  194  01819500ce002b40  r0 = fmin r6, r7; r5 = pm[i2 += m2]
label30:
  195  0000030663310000  r3 = abs r3; dm[i0 += m2] = r6
  196  10cc08000181e080  if vc: r3 = mulhs r0, r2; modify dm[i0 += m3]; modify pm[i1 += m0]
  197  01c88bee4e840000  r0 = dm[i2 += m0]
  198  01ccc6e0cb3fa9c0  r0 = max r6, r5; dm[i3 += m3] = r7; r4 = pm[i3 += m2]
  199  02d1c42620000000  if eq: r4 = mulhs r7, r1; r3 = fadd r1, r0
  19a  0198c30c6c0042c0  r6 = abs r3; pm[i1 += m2] = r1
  19b  2040000000000020  ldi x r0 = 0x00000020
  19c  000003ca240022e0  r5 = fdep r1, r2; r1 = pm[i1 += m3]
  19d  2048000033800000  ldi x r2 = 0x33800000
  19e  01ccd4000096e160  r2 = dm[i3 += m1]; modify pm[i2 += m3]
  19f  f5425f12ad92de22  nop (type 7)
  1a0  2140000000000000  ldi dm brev = 0x0
  1a1  20c0000000000700  ldi dm i0 = 0x0700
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
  1bb  00000000000044a0  pm[i1 += m1] = r2
  1bc  0a00000000958000  if le: r2 = dm[i2 += m3]
  1bd  11d9504484006060  if vc: r2 = fsub r4, r2; modify pm[i0 += m3]
  1be  00000086a8ba2fa0  r3 = fabs r5; r7 = dm[i1 += m0]; r7 = pm[i3 += m1]
  1bf  0000000001320000  dm[i1 += m0] = r6
  1c0  40800000000001c3  call 0x1c3
  1c1  000002060f108000  r3 = add r0, r7; dm[i0 += m1] = r2
  1c2  4100000000000000  return
sub1:
  1c3  00000000012b8000  dm[i1 += m3] = r5
  1c4  004c08862a000000  r3 = fmul r0, r2; r3 = fabs r1
  1c5  0110de4aee860000  r4 = mulhu r3, r7; cmp r7, r7; r0 = dm[i3 += m0]
  1c6  004543e0ae000000  r1 = fmul r5, r0
  1c7  4100000000000000  return
  300  ffc00001cf000000  data
  301  41efaa1caaaaaaaa  data
  302  ff7fffff3ed23231  data
  303  8000000000000080  data
  304  808000000000001f  data
  305  7056ab3c7f7fffff  data
  306  f7e0ae2c00000021  data
  307  3f800001c125136f  data
  308  409fe6fc41afb377  data
  309  0000007fb3800000  data
  30a  a074bef733800001  data
  30b  3f800002ffff0000  data
  30c  400000007f800001  data
  30d  ffc00001b052c75c  data
  30e  ff800000be9fa351  data
  30f  ff7fffff0000001f  data
  310  00001f03bf800000  data
  311  3ff42e827f7fffff  data
  312  ffffffff3eb85314  data
  313  be5746974f000000  data
  314  0000007f007fffff  data
  315  3f7fffff00000021  data
  316  da5fd053ffff0000  data
  317  0000007f33800000  data
  318  807fffffcf000000  data
  319  102a8f0540000000  data
  31a  ffffffff42e44635  data
  31b  584b432901000001  data
  31c  0000ffff36ad89b5  data
  31d  0c0d616b3fffffff  data
  31e  be014f8e3e1ed843  data
  31f  eb317cee00000021  data
  320  c0f3c34ac2bcb692  data
  321  200000004b7ffffe  data
  322  00800001cfcc0591  data
  323  3fc0000020000000  data
  324  807fffff00000020  data
  325  ffffffff428dd44b  data
  326  bc4e2c36b3800000  data
  327  c362d941402c338f  data
  328  3c8947a45a21f70b  data
  329  bd1a6cbe80800000  data
  32a  3380000000000001  data
  32b  0000000000001f03  data
  32c  a382f3bcc336d9d0  data
  32d  0000000100000000  data
  32e  1f8000004b800000  data
  32f  55555555d8f3cd76  data
  330  33800000ff800000  data
  331  c0e74d223f96906c  data
  332  7fffffffcdd94433  data
  333  007fffff00001f03  data
  334  7f7fffff4340347f  data
  335  7fffffff80000001  data
  336  1f800000c376f4d5  data
  337  3e5f9fb83f800001  data
  338  3fc0000000001f03  data
  339  7f8000010000007f  data
  33a  0100000100000001  data
  33b  000000e0000000e0  data
  33c  40def43dffffffff  data
  33d  2000000000000000  data
  33e  b9bdf054b3800000  data
  33f  4f0000000000ffff  data
  340  422d4b28be518d8e  data
  341  bfb039f9c24ffe24  data
  342  3f7fffffbcb95ca7  data
  343  bff97c0b9679e441  data
  344  6b30042900000805  data
  345  39e482bdaaaaaaaa  data
  346  000000e03f8b3c2f  data
  347  80000000befc01c8  data
  348  8000000000000805  data
  349  40000001ff7fffff  data
  34a  01f99dd80000007f  data
  34b  bdce654000800001  data
  34c  ff7fffffb3800000  data
  34d  7fffffff00001f03  data
  34e  024c071d3fc00000  data
  34f  80800000007fffff  data
  350  80000000c1316957  data
  351  430d0ce580000001  data
  352  bf800000c1dcb5e9  data
  353  924e5023347f0b76  data
  354  340000007f7fffff  data
  355  3dbd00334b7fffff  data
  356  3f8000024b800000  data
  357  3380000041f524bd  data
  358  7f800001184e4121  data
  359  36c56ea080800000  data
  35a  55555555b3800000  data
  35b  0000000120000000  data
  35c  0100000101000001  data
  35d  409660ad3c552a5a  data
  35e  4f00000001000001  data
  35f  b38000000000001f  data
  360  3c72fd1b3c5aa63b  data
  361  7f80000134000000  data
  362  4157721ef6c9ab4d  data
  363  b38000003d9ae9e3  data
  364  3400000000800001  data
  365  33800000bc6b2f20  data
  366  3ccb5ce800000080  data
  367  c12b10703302d7f3  data
  368  64506d593b3143bc  data
  369  000000803c0baad0  data
  36a  3c92e6de4b7fffff  data
  36b  d9ba84f80182ceb1  data
  36c  7fc00000c39cb063  data
  36d  6168b5157f800000  data
  36e  bd30f08a0401100f  data
  36f  808000003e101f64  data
  370  8000000000800000  data
  371  7f80000180000000  data
  372  000000003f800000  data
  373  ff80000040000000  data
  374  c230b9dc3c50338f  data
  375  3f8000013f800003  data
  376  40000000bcbb5e0b  data
  377  ff80000055555555  data
  378  3c672513e0813386  data
  379  407fe92800000001  data
  37a  c105b7451f800000  data
  37b  be90c5c133800000  data
  37c  ffff00003f800001  data
  37d  338000003c0a5efc  data
  37e  42f5eb1c000000df  data
  37f  3ffffffe7f800001  data
  380  3dd11cccffc00001  data
  381  c1af7b9b3f800001  data
  382  3f800000ffc00001  data
  383  ffff0000007fffff  data
  384  5ff8e82fbd28856e  data
  385  3fc000008da34184  data
  386  14099050b3800000  data
  387  c37f6423e8d174dd  data
  388  4e497f31bf800000  data
  389  aaaaaaaac0514c01  data
  38a  0000001fbd3a7784  data
  38b  2000000000000000  data
  38c  3c0320193f800000  data
  38d  bf038f3dbf800000  data
  38e  bf800000c1c8f31e  data
  38f  3e4d0981bcb0b4f3  data
  390  840cdb7d09a02a97  data
  391  3e2af87db3800000  data
  392  ffff00003f800000  data
  393  3f8000003f7fffff  data
  394  4155e7e233800000  data
  395  aaaaaaaad60f2600  data
  396  3fc0000000000001  data
  397  3f7fffffc14a7b59  data
  398  b38000003ecd24d5  data
  399  338000007f800000  data
  39a  ff8000003fa4ee98  data
  39b  7636261eff7fffff  data
  39c  ffff000000800001  data
  39d  3f01ffe70d513c1f  data
  39e  419876043f7fffff  data
  39f  3f7fffff3d4d6a88  data
  3a0  33800001cf000000  data
  3a1  3eedabdb291ea4d6  data
  3a2  ff7fffff3e95b304  data
  3a3  c1f9f665bfcc92fe  data
  3a4  3e2e89a36f0a402b  data
  3a5  00000020ff7fffff  data
  3a6  00000001007fffff  data
  3a7  340000000000007f  data
  3a8  3f8000013f800000  data
  3a9  0000ffffbc584a59  data
  3aa  e004d66156638853  data
  3ab  c2a95ebee1960519  data
  3ac  42a6b63233800000  data
  3ad  978045527569a0c8  data
  3ae  3f7fffff00001f03  data
  3af  ffc000013fd47ac7  data
  3b0  be7e897e80800000  data
  3b1  3f7fffffbc02722d  data
  3b2  0000002142bfc361  data
  3b3  ff7fffff3f7fffff  data
  3b4  7f8000003fcd0a79  data
  3b5  7f7fffff34000000  data
  3b6  20000000aaaaaaaa  data
  3b7  c19245f700000021  data
  3b8  ff8000004f000000  data
  3b9  000000007fffffff  data
  3ba  3ffffffe00000805  data
  3bb  4230f9890000007f  data
  3bc  4181e803c2d46d80  data
  3bd  c31c8e8c4307a918  data
  3be  3dd9d05e0000007f  data
  3bf  3ffcc47cbd4981f0  data
  3c0  0000000040000000  data
  3c1  4b800000bffafcdf  data
  3c2  aaaaaaaa4b7fffff  data
  3c3  634a099f807fffff  data
  3c4  0000000000000080  data
  3c5  4b7fffffffffffff  data
  3c6  c1116b19c2866229  data
  3c7  7fc000003c597498  data
  3c8  800000014b7ffffe  data
  3c9  1f8000001f800000  data
  3ca  3400000033800001  data
  3cb  000000df424fc859  data
  3cc  00000000bf75312d  data
  3cd  7dcd0337428dba59  data
  3ce  3eb163a43b6d344d  data
  3cf  3f800000bf800000  data
  3d0  3e03bf8c3f7fffff  data
  3d1  000000e0bf9b3b45  data
  3d2  3f80000133800000  data
  3d3  4196e857b3800000  data
  3d4  3380000105405da6  data
  3d5  c14ee41a34000000  data
  3d6  cf000000bd4ce981  data
  3d7  33800000bd2f5e7e  data
  3d8  00000001b3800000  data
  3d9  4f000000bc60517f  data
  3da  3f8000014b800000  data
  3db  4b80000034000000  data
  3dc  33800000bf38d7ed  data
  3dd  00000001bf687fac  data
  3de  0000002080000000  data
  3df  3f9ca6d6580cf145  data
  3e0  338000014ca278dd  data
  3e1  00000021ac974878  data
  3e2  807fffffaaaaaaaa  data
  3e3  3f8000001f800000  data
  3e4  4b8000011f800000  data
  3e5  80800000bc85033c  data
  3e6  434defee00000000  data
  3e7  ffc00001ffff0000  data
  3e8  3ff4f235435f9303  data
  3e9  3fc000003f7fffff  data
  3ea  3a79a6bb1f800000  data
  3eb  c07ac824b3800000  data
  3ec  bd6c90d5d19dd4d4  data
  3ed  40e1de7b7f800000  data
  3ee  417f888c00000000  data
  3ef  4b800000ff800000  data
  3f0  f93406ac437dfe4b  data
  3f1  31fafef9c377773e  data
  3f2  6fde845634000000  data
  3f3  3380000047d9b5b1  data
  3f4  800000007417258a  data
  3f5  2e304d2e4b800000  data
  3f6  3f7ffffe7f7fffff  data
  3f7  5555555543160439  data
  3f8  7fc0000080000000  data
  3f9  c2e72473000000e0  data
  3fa  89a9ba5faaaaaaaa  data
  3fb  bd8032534b800000  data
  3fc  befaf23e807fffff  data
  3fd  000000213f800001  data
  3fe  40b85da30000001f  data
  3ff  c0a88ea37f800001  data
