// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c000000000054d  ldi dm i0 = 0x054d
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c4000000000580  ldi dm i1 = 0x0580
  045  20e4000000000024  ldi dm l1 = 0x0024
  046  20f4000000000580  ldi dm b1 = 0x0580
  047  20c8000000004dc3  ldi dm i2 = 0x4dc3
  048  20e8000000000008  ldi dm l2 = 0x0008
  049  20f80000000005c0  ldi dm b2 = 0x05c0
  04a  20cc0000000005e8  ldi dm i3 = 0x05e8
  04b  20ec000000000000  ldi dm l3 = 0x0000
  04c  20fc000000000000  ldi dm b3 = 0x0000
  04d  20d000000000fffd  ldi dm m0 = 0xfffd
  04e  20d4000000000000  ldi dm m1 = 0x0000
  04f  20d8000000000002  ldi dm m2 = 0x0002
  050  20dc00000000fffd  ldi dm m3 = 0xfffd
  051  2140000000000004  ldi dm brev = 0x4
  052  210000000000024d  ldi pm i0 = 0x024d
  053  2120000000000000  ldi pm l0 = 0x0000
  054  2130000000000000  ldi pm b0 = 0x0000
  055  210400000000028a  ldi pm i1 = 0x028a
  056  2124000000000026  ldi pm l1 = 0x0026
  057  2134000000000280  ldi pm b1 = 0x0280
  058  21080000000010bf  ldi pm i2 = 0x10bf
  059  2128000000000004  ldi pm l2 = 0x0004
  05a  21380000000002c0  ldi pm b2 = 0x02c0
  05b  210c0000000002e6  ldi pm i3 = 0x02e6
  05c  212c000000000000  ldi pm l3 = 0x0000
  05d  213c000000000000  ldi pm b3 = 0x0000
  05e  2110000000000002  ldi pm m0 = 0x0002
  05f  2114000000000001  ldi pm m1 = 0x0001
  060  2118000000000000  ldi pm m2 = 0x0000
  061  211c000000000000  ldi pm m3 = 0x0000
  062  2180000000000004  ldi pm brev = 0x4
  063  204000004b7ffffe  ldi x r0 = 0x4b7ffffe
  064  208000003f7fffff  ldi y r0 = 0x3f7fffff
  065  20440000c08c4709  ldi x r1 = 0xc08c4709
  066  2084000060e7dc04  ldi y r1 = 0x60e7dc04
  067  20480000ff800000  ldi x r2 = 0xff800000
  068  2088000080000000  ldi y r2 = 0x80000000
  069  204c000000000020  ldi x r3 = 0x00000020
  06a  208c0000c1583e0e  ldi y r3 = 0xc1583e0e
  06b  2050000055555555  ldi x r4 = 0x55555555
  06c  209000004b7fffff  ldi y r4 = 0x4b7fffff
  06d  2054000080000001  ldi x r5 = 0x80000001
  06e  209400003f800001  ldi y r5 = 0x3f800001
  06f  20580000ff800000  ldi x r6 = 0xff800000
  070  20980000ff7fffff  ldi y r6 = 0xff7fffff
  071  205c0000176dd3fd  ldi x r7 = 0x176dd3fd
  072  209c000000000021  ldi y r7 = 0x00000021
  073  0000000000000000  nop
  074  0000000000000000  nop
  075  0000024000000000  cmp r0, r0
  076  208c0000c0da937c  ldi y r3 = 0xc0da937c
  077  005508e0a9300000  r5 = fmul r4, r2; r0 = float r5; dm[i0 += m0] = r6
  078  1118d80000a6af00  if vc: r6 = mulhu r3, r6; r4 = dm[i3 += m1]; r7 = pm[i2 += m0]
  079  0800036200002780  if ge: r1 = ash r0, r0; r3 = pm[i3 += m0]
  07a  018554aac8868000  r5 = fneg r6; r0 = dm[i3 += m1]
  07b  4e0000000000007d  if vs: jump 0x07d
  07c  00dc004001856100  r7 = mulhs r0, r0; r0 = fsub r0, r0; modify dm[i2 += m2]; modify pm[i2 += m0]
label1:
  07d  01c1d00000000000  nop
  07e  0ac1088a48000000  if le: r0 = mulhs r4, r2; r5 = fabs r2
  07f  035906808e9b2c40  if eq: r6 = mulfr r4, r1; r0 = or r4, r7; r3 = dm[i1 += m2]; r6 = pm[i0 += m2]
  080  0a0001242ab429a0  if le: r2 = fmax r1, r5; r6 = dm[i2 += m0]; r4 = pm[i3 += m1]
  081  014c954203810000  r3 = mulfr r2, r5; modify dm[i0 += m2]
  082  00000208a6002ba0  r4 = add r5, r3; r5 = pm[i3 += m1]
  083  07c84cc047148000  if lt: r0 = fix r2; dm[i2 += m1] = r2
  084  5200000000000089  if never: jump 0x089
  085  018408000103ae00  dm[i1 += m3] = r0; r7 = pm[i0 += m0]
  086  0a00004040000000  if le: r0 = fsub r2, r0
  087  004dcb22090c8000  r3 = fmul r7, r2; r1 = pass r0; dm[i2 += m1] = r1
  088  07cc0864cab9ae40  if lt: fcmp r6, r5; r7 = dm[i0 += m3]; r7 = pm[i0 += m2]
label2:
  089  00000360420025a0  r0 = ash r2, r1; r2 = pm[i3 += m1]
  08a  600000030000008b  do 0x08b count 3
label3:
  08b  011844000081c000  r6 = mulhu r1, r1; r0 = dm[i0 += m3]; pm[i0 += m0] = r0
  08c  01d8d2c6068ac5c0  r3 = min r0, r3; r1 = dm[i1 += m1]; pm[i3 += m2] = r2
  08d  81e0000000000000  nop
  08e  0000010a6332ce20  r5 = fmin r3, r1; dm[i1 += m1] = r6; pm[i0 += m1] = r7
  08f  0000000000004a80  pm[i1 += m0] = r5
  090  0000000001046000  dm[i2 += m0] = r0; modify pm[i0 += m0]
  091  008550ccc0000000  r1 = mul r5, r4; r6 = fix r6
  092  2108000000008f38  ldi pm i2 = 0x8f38
  093  13110ae8c9830000  if never: r4 = mulhu r4, r2; r4 = max r6, r4; modify dm[i1 += m2]
  094  000000000089a2a0  r1 = dm[i0 += m3]; r1 = pm[i1 += m1]
  095  00dc840000bf8000  r7 = mulhs r2, r1; r7 = dm[i3 += m3]
  096  0195900000002980  r4 = pm[i3 += m0]
  097  0990c800009a8000  if ge: r3 = dm[i1 += m1]
  098  084d5364a2b6c0c0  if ge: r3 = fmul r5, r4; r2 = ash r5, r1; r6 = dm[i3 += m1]; pm[i1 += m2] = r0
  099  000003c2c00029e0  r1 = fdep r6, r0; r4 = pm[i3 += m3]
  09a  211800000000ffff  ldi pm m2 = 0xffff
  09b  600000050000009d  do 0x09d count 5
  09c  00000000000060a0  modify pm[i1 += m1]
label4:
  09d  000003a8c8002d00  r4 = fext r6, r4; r6 = pm[i2 += m0]
  09e  600000000000009f  do 0x09f count 0
label5:
  09f  0000000001212760  dm[i0 += m2] = r4; r3 = pm[i2 += m3]
  0a0  0000000000832020  r0 = dm[i1 += m2]; r0 = pm[i0 += m1]
  0a1  0000002480000000  r2 = fadd r4, r0
  0a2  0000012441860000  r2 = fmax r2, r0; modify dm[i3 += m0]
  0a3  0000028445142da0  r2 = or r2, r2; dm[i2 += m0] = r2; r6 = pm[i3 += m1]
  0a4  00000042c7838000  r1 = fsub r6, r3; modify dm[i1 += m3]
  0a5  0000000000bd8000  r7 = dm[i2 += m3]
  0a6  205800004b7fffff  ldi x r6 = 0x4b7fffff
  0a7  0b958d244c004ee0  if le: r2 = fmax r2, r6; pm[i1 += m3] = r7
  0a8  201c000000000001  ldi both r7 = 0x00000001
  0a9  2100000000000247  ldi pm i0 = 0x0247
  0aa  011d9caa85192ca0  r7 = mulhu r6, r7; r5 = fneg r4; dm[i0 += m2] = r3; r6 = pm[i1 += m1]
  0ab  20c0000000000553  ldi dm i0 = 0x0553
  0ac  0000000000aa8000  r5 = dm[i1 += m1]
  0ad  205400003f7ffffe  ldi x r5 = 0x3f7ffffe
  0ae  0000000000002a40  r5 = pm[i0 += m2]
  0af  000002aa64000000  r5 = xor r3, r2
  0b0  20140000bc02a8e5  ldi both r5 = 0xbc02a8e5
  0b1  120002220d860000  if never: r1 = sub r0, r6; modify dm[i3 += m0]
  0b2  4c8000000000014f  if gt: call 0x14f
  0b3  0141000000000000  r0 = mulfr r4, r0
  0b4  4a000000000000b8  if le: jump 0x0b8
  0b5  0c00000001100000  if gt: dm[i0 += m0] = r2
  0b6  00000240a8006120  cmp r5, r4; modify pm[i2 += m1]
  0b7  0c00000000004e40  if gt: pm[i0 += m2] = r7
label6:
  0b8  00cc182e6d808000  r3 = mulhs r0, r6; r7 = fadd r3, r6; modify dm[i0 += m1]
  0b9  0000004e2a004560  r7 = fsub r1, r5; pm[i2 += m3] = r2
  0ba  12ddcc0001100000  if never: r7 = mulhs r7, r3; dm[i0 += m0] = r2
  0bb  428000000000014f  if eq: call 0x14f
  0bc  00000386c90ba220  r3 = rot r6, r4; dm[i1 += m3] = r1; r1 = pm[i0 += m1]
  0bd  060001240f878000  if lt: r2 = fmax r0, r7; modify dm[i3 += m3]
  0be  00000000009261a0  r2 = dm[i1 += m0]; modify pm[i3 += m1]
  0bf  20d800000000fffd  ldi dm m2 = 0xfffd
  0c0  0081c00000000000  r0 = mul r7, r0
  0c1  8000000000000000  nop
  0c2  208000001f800000  ldi y r0 = 0x1f800000
  0c3  0f95000000000000  nop
  0c4  0000000001378000  dm[i3 += m3] = r6
  0c5  40000000000000c7  jump 0x0c7
  0c6  0091000000000000  r4 = mul r4, r0
label7:
  0c7  000002ca692f29a0  r5 = min r3, r4; dm[i3 += m2] = r5; r4 = pm[i3 += m1]
  0c8  00000326ad028000  r3 = pass r5; dm[i1 += m1] = r0
  0c9  60000002000000cc  do 0x0cc count 2
  0ca  20980000aaaaaaaa  ldi y r6 = 0xaaaaaaaa
  0cb  01955b60ce0022c0  r0 = ash r6, r7; r1 = pm[i1 += m2]
label8:
  0cc  1200026ea723c7a0  if never: r7 = and r5, r3; dm[i1 += m3] = r4; pm[i3 += m1] = r3
  0cd  408000000000014f  call 0x14f
  0ce  20dc00000000fffd  ldi dm m3 = 0xfffd
  0cf  000000000080a640  r0 = dm[i0 += m1]; r3 = pm[i0 += m2]
  0d0  01c59488049d0000  r4 = fabs r0; r3 = dm[i2 += m2]
  0d1  005d000000000000  r7 = fmul r4, r0
  0d2  0000002ea0000000  r7 = fadd r5, r0
  0d3  428000000000014f  if eq: call 0x14f
  0d4  0d1c1c0000000000  if gt: r7 = mulhu r0, r7
  0d5  06000260c0000000  if lt: r0 = and r6, r0
  0d6  01059d0460000000  r1 = mulhu r6, r7; r2 = fmin r3, r0
  0d7  60000001000000dc  do 0x0dc count 1
  0d8  0000002eae000000  r7 = fadd r5, r7
  0d9  0e0000a66c000000  if vs: r3 = fneg r3
  0da  004c5b2e42000000  r3 = fmul r1, r6; r7 = pass r2
  0db  01cd574ceb82a920  r6 = lsh r7, r5; modify dm[i1 += m1]; r4 = pm[i2 += m1]
label9:
  0dc  100003228ab58000  if vc: r1 = pass r4; r6 = dm[i2 += m3]
  0dd  2050000034000000  ldi x r4 = 0x34000000
  0de  20400000c20c10f9  ldi x r0 = 0xc20c10f9
  0df  2040000000800001  ldi x r0 = 0x00800001
  0e0  1200000001376060  if never: dm[i3 += m2] = r6; modify pm[i0 += m3]
  0e1  00000062e0006100  fcmp r7, r0; modify pm[i2 += m0]
  0e2  000000eca2b92020  r6 = float r5; r7 = dm[i0 += m2]; r0 = pm[i0 += m1]
  0e3  0000000000006020  modify pm[i0 += m1]
  0e4  2048000000000001  ldi x r2 = 0x00000001
  0e5  0a0002cac4000000  if le: r5 = min r6, r2
  0e6  2080000015cf88fc  ldi y r0 = 0x15cf88fc
  0e7  01199c0000ae8000  r6 = mulhu r6, r7; r5 = dm[i3 += m1]
  0e8  00d587ec48910000  r5 = mulhs r6, r1; r2 = dm[i0 += m2]
  0e9  00918c00009244a0  r4 = mul r6, r3; r2 = dm[i1 += m0]; pm[i1 += m1] = r2
  0ea  204c0000b3800000  ldi x r3 = 0xb3800000
  0eb  46000000000000ef  if lt: jump 0x0ef
  0ec  0000000000958000  r2 = dm[i2 += m3]
  0ed  03098a6a06b68000  if eq: r2 = mulhu r6, r2; r5 = and r0, r3; r6 = dm[i3 += m1]
  0ee  0600000000002aa0  if lt: r5 = pm[i1 += m1]
label10:
  0ef  60000001000000f0  do 0x0f0 count 1
label11:
  0f0  06000000008c8000  if lt: r1 = dm[i2 += m1]
  0f1  0000000000948000  r2 = dm[i2 += m1]
  0f2  0089d00000000000  r2 = mul r7, r4
  0f3  20500000c0924400  ldi x r4 = 0xc0924400
  0f4  0000000000002300  r1 = pm[i2 += m0]
  0f5  20980000000000e0  ldi y r6 = 0x000000e0
  0f6  0b1d5c000081e1e0  if le: r7 = mulhu r5, r7; r0 = dm[i0 += m3]; modify pm[i3 += m3]
  0f7  208400001f800000  ldi y r1 = 0x1f800000
  0f8  44000000000000fd  if ne: jump 0x0fd
  0f9  110d9000000042e0  if vc: r3 = mulhu r6, r4; pm[i1 += m3] = r1
  0fa  005d0ca060af2060  r7 = fmul r4, r3; r0 = fneg r3; r5 = dm[i3 += m2]; r0 = pm[i0 += m3]
  0fb  008404c0aaa38000  r1 = mul r0, r1; r0 = fix r5; r4 = dm[i1 += m3]
  0fc  07014800009ba060  if lt: r0 = mulhu r5, r2; r3 = dm[i1 += m3]; r0 = pm[i0 += m3]
label12:
  0fd  00000000013f8000  dm[i3 += m3] = r7
  0fe  211c000000000003  ldi pm m3 = 0x0003
  0ff  01d01bc648002100  r3 = fdep r2, r4; r0 = pm[i2 += m0]
  100  00c9040000000000  r2 = mulhs r4, r1
  101  0e405ba82888a1c0  if vs: r0 = fmul r1, r6; r4 = fext r1, r4; r1 = dm[i0 += m1]; r0 = pm[i3 += m2]
  102  5200000000000105  if never: jump 0x105
  103  00000244c2002860  cmp r6, r1; r4 = pm[i0 += m3]
  104  0055542ac0914960  r5 = fmul r5, r5; r5 = fadd r6, r0; r2 = dm[i0 += m2]; pm[i2 += m3] = r4
label13:
  105  6000000400000108  do 0x108 count 4
  106  20040000807fffff  ldi both r1 = 0x807fffff
  107  209400000000007f  ldi y r5 = 0x0000007f
label14:
  108  010897aaa287a0e0  r2 = mulhu r2, r5; r5 = fext r5, r1; r0 = dm[i3 += m3]; r0 = pm[i1 += m3]
  109  00c514c4ae006080  r1 = mulhs r4, r5; r2 = fix r5; modify pm[i1 += m0]
  10a  01c5c4e6030c8000  r3 = float r0; dm[i2 += m1] = r1
  10b  12811c0000920000  if never: r0 = mul r4, r7; r2 = dm[i1 += m0]
  10c  600000040000010d  do 0x10d count 4
label15:
  10d  0a000304a91cca40  if le: r2 = abs r5; dm[i2 += m1] = r3; pm[i0 += m2] = r5
  10e  200000003fc59000  ldi both r0 = 0x3fc59000
  10f  6000000100000114  do 0x114 count 1
  110  12490c60e6000000  if never: r2 = fmul r4, r3; fcmp r7, r3
  111  6000000100000113  do 0x113 count 1
  112  0c0002e6400023e0  if gt: r3 = max r2, r0; r1 = pm[i3 += m3]
label17:
  113  040000400924e180  if ne: r0 = fsub r0, r4; dm[i2 += m1] = r4; modify pm[i3 += m0]
label16:
  114  0189580000000000  nop
  115  1259c42849068000  if never: r6 = fmul r7, r1; r4 = fadd r2, r4; dm[i3 += m1] = r0
  116  4480000000000149  if ne: call 0x149
  117  200800003f800001  ldi both r2 = 0x3f800001
  118  00cd95282c000000  r3 = mulhs r6, r5; r4 = fmax r1, r6
  119  01559c00009b0000  r5 = mulfr r6, r7; r3 = dm[i1 += m2]
  11a  0000000000002fa0  r7 = pm[i3 += m1]
  11b  000002ae20000000  r7 = xor r1, r0
  11c  201c000080000000  ldi both r7 = 0x80000000
  11d  000000000118c380  dm[i0 += m1] = r3; pm[i3 += m0] = r1
  11e  0000000000ad2a80  r5 = dm[i2 += m2]; r5 = pm[i1 += m0]
  11f  0800000001290000  if ge: dm[i0 += m2] = r5
  120  00481d4a64a40000  r2 = fmul r0, r7; r4 = dm[i2 += m0]
  121  209800000000007f  ldi y r6 = 0x0000007f
  122  210c0000000002e6  ldi pm i3 = 0x02e6
  123  005548a820000000  r5 = fmul r5, r2; r4 = fneg r1
  124  00c00000009cca80  r0 = mulhs r0, r0; r3 = dm[i2 += m1]; pm[i1 += m0] = r5
  125  011514a0ab2c0000  r5 = mulhu r4, r5; r0 = fneg r5; dm[i2 += m0] = r5
  126  00d90f6a80b08000  r6 = mulhs r4, r3; r5 = ash r4, r0; r6 = dm[i0 += m1]
  127  080003eeed868000  if ge: modify dm[i3 += m1]
  128  408000000000014f  call 0x14f
  129  0e0002cca7270000  if vs: r6 = min r5, r3; dm[i3 += m2] = r4
  12a  480000000000012e  if ge: jump 0x12e
  12b  0a59d32266ae8000  if le: r6 = fmul r7, r4; r1 = pass r3; r5 = dm[i3 += m1]
  12c  085c5d00ac000000  if ge: r7 = fmul r1, r7; r0 = fmin r5, r6
  12d  0a4c98ac6a000000  if le: r3 = fmul r2, r6; r6 = fneg r3
label18:
  12e  2140000000000000  ldi dm brev = 0x0
  12f  20c0000000000100  ldi dm i0 = 0x0100
  130  20d0000000000001  ldi dm m0 = 0x0001
  131  20e0000000000000  ldi dm l0 = 0x0000
  132  20f0000000000000  ldi dm b0 = 0x0000
  133  0000000001000000  dm[i0 += m0] = r0
  134  0000000001080000  dm[i0 += m0] = r1
  135  0000000001100000  dm[i0 += m0] = r2
  136  0000000001180000  dm[i0 += m0] = r3
  137  0000000001200000  dm[i0 += m0] = r4
  138  0000000001280000  dm[i0 += m0] = r5
  139  0000000001300000  dm[i0 += m0] = r6
  13a  0000000001380000  dm[i0 += m0] = r7
  13b  200c000000000001  ldi both r3 = 0x00000001
  13c  2010000000000002  ldi both r4 = 0x00000002
  13d  0000000000000000  nop
  13e  0114cc0000000000  r5 = mulhu r3, r3
  13f  0294cc0000000000  if eq: r5 = mul r3, r3
  140  0694d00000000000  if lt: r5 = mul r3, r4
  141  0118cc0000000000  r6 = mulhu r3, r3
  142  0e99100000000000  if vs: r6 = mul r4, r4
  143  0000000000000000  nop
  144  0000000000000000  nop
  145  0000028aac000000  r5 = or r5, r6
  146  0000000000000000  nop
  147  0000000001280000  dm[i0 += m0] = r5
  148  8040000000000000  halt
sub0:
  149  0a0001264a000000  if le: r3 = fmax r2, r5
  14a  0145cd080a000000  r1 = mulfr r7, r3; r4 = fmin r0, r5
  14b  00000000000021a0  r0 = pm[i3 += m1]
  14c  408000000000014f  call 0x14f
  14d  0000008ac6a80000  r5 = fabs r6; r5 = dm[i0 += m0]
  14e  4100000000000000  return
sub1:
  14f  0cd5d000012e29e0  if gt: r5 = mulhs r7, r4; dm[i3 += m0] = r5; r4 = pm[i3 += m3]
  150  01c8dc2ae2000000  r5 = fadd r7, r1
  151  07055c0000006000  if lt: r1 = mulhu r5, r7; modify pm[i0 += m0]
  152  0148c2466889a820  r2 = mulfr r3, r0; cmp r3, r4; r1 = dm[i0 += m3]; r4 = pm[i0 += m1]
  153  000003e682000000  nop
  154  0000012448a72820  r2 = fmax r2, r4; r4 = dm[i3 += m2]; r4 = pm[i0 += m1]
  155  4100000000000000  return
  200  0000007fc35b95db  data
  201  4000000180000001  data
  202  8000000000800000  data
  203  80000000aaaaaaaa  data
  204  4f0000003f58e0ac  data
  205  65e3c9b100800000  data
  206  bf8f7051d71e1bca  data
  207  ffff0000c2b0376d  data
  208  ffc00001ffbc7917  data
  209  000000013f7fffff  data
  20a  b380000040996a76  data
  20b  3d8721af41355000  data
  20c  800000017f7fffff  data
  20d  0100000142d30b36  data
  20e  b3800000ffff0000  data
  20f  3fc000009a3afda9  data
  210  1734b5a934000000  data
  211  33800001ffc00001  data
  212  5555555521d541b7  data
  213  bc5311fae12c9b84  data
  214  340000002f5e5913  data
  215  7300000033800000  data
  216  bd33e7dbb3800000  data
  217  3380000080000000  data
  218  4261e40000000001  data
  219  3f8000014b800001  data
  21a  c11ea345b3800000  data
  21b  bf27940001000001  data
  21c  5eeae14200000805  data
  21d  338000003f800001  data
  21e  34000000c8094702  data
  21f  8000000000000021  data
  220  be9b7dd2ac04689d  data
  221  0000007f33800000  data
  222  010000013f800001  data
  223  00000001cf000000  data
  224  c0ab70004f000000  data
  225  49f79fac00800001  data
  226  bdc7f19934000000  data
  227  000000e03f800000  data
  228  7fffffff41fef09f  data
  229  4360a92b7f800000  data
  22a  0000000080800000  data
  22b  3fc00000c3a61748  data
  22c  c1be4af200000021  data
  22d  00000021bf800000  data
  22e  000000013f7ffffe  data
  22f  400000003fffffff  data
  230  9af2ac08aaaaaaaa  data
  231  00000000ffff0000  data
  232  000000807fc00000  data
  233  0000007f7fc00000  data
  234  33800000be1886eb  data
  235  b3800000f8c15d31  data
  236  b380000000800001  data
  237  ffff0000007fffff  data
  238  33800001c0f2b000  data
  239  c2d28eb100000000  data
  23a  3ef97d7c00000001  data
  23b  3c8583fb3e0d2eb5  data
  23c  af96e58200000020  data
  23d  bf800000bdf61c67  data
  23e  00001f037f800000  data
  23f  3400000000000001  data
  240  6e83426fbf3523b4  data
  241  7f80000198af551e  data
  242  8000000034000000  data
  243  bcf3424f3f8c79b6  data
  244  33f241bb34000000  data
  245  000000df3f644271  data
  246  3d9c6db43f800000  data
  247  4b7fffffc287ec00  data
  248  338000004f000000  data
  249  c03f50003f800003  data
  24a  ffc0000133800000  data
  24b  e3c905e60000001f  data
  24c  007fffffc098dfd5  data
  24d  7f8000010000007f  data
  24e  00000020007fffff  data
  24f  3f800000bfe5fae8  data
  250  4326b000bf6cc8ae  data
  251  c19e46d8cf000000  data
  252  c26c38f6aaaaaaaa  data
  253  3ffffffe568a565e  data
  254  4b8000007f800000  data
  255  3f7ffffe3f7fffff  data
  256  3ffffffebcc97172  data
  257  0000002020000000  data
  258  ff800000c0af44e0  data
  259  00800000b3800000  data
  25a  4308f86140000000  data
  25b  00800001d888ede5  data
  25c  3400000033800000  data
  25d  082fc8a83f800002  data
  25e  33800000c1661000  data
  25f  730000003ee025e1  data
  260  7f800001feb0ba29  data
  261  ff7fffffc05e8111  data
  262  bf7101e97f7fffff  data
  263  000000013e5aa400  data
  264  808000004b7fffff  data
  265  3f80000005835fc0  data
  266  c37612f234000000  data
  267  4b7fffff000000e0  data
  268  b380000000000080  data
  269  000008057fc00000  data
  26a  c75e899bffff0000  data
  26b  bd0d73edb3800000  data
  26c  3400000033800000  data
  26d  cf000000bd309577  data
  26e  7fc000004f295973  data
  26f  bf86442bc18a91e8  data
  270  bf17434c00000001  data
  271  007fffff3f7fffff  data
  272  bc8ac73733800000  data
  273  c284180041384a52  data
  274  000000e080000001  data
  275  000000e000800001  data
  276  0000ffffe5500ed1  data
  277  0cbe205240000001  data
  278  d89f40323c38c708  data
  279  00800000c15ce800  data
  27a  3dbe5107c1854f10  data
  27b  f675318e42cd6c1d  data
  27c  7fc00000d499b5f3  data
  27d  151b91137f800000  data
  27e  80000000b3800000  data
  27f  936a98dc3f34ceb9  data
  280  3f4c28267f800001  data
  281  4b7fffff3f800000  data
  282  3f80000040000000  data
  283  c006e479b75b873c  data
  284  1fea724b80800000  data
  285  00001f0320000000  data
  286  000000e0c34cbd0e  data
  287  aaaaaaaa7f7fffff  data
  288  bd6cfec9007fffff  data
  289  0000002000000001  data
  28a  aaaaaaaa7f800001  data
  28b  ffffffff3f800000  data
  28c  bdc3c8004b800000  data
  28d  4f00000000000020  data
  28e  2630439e7f800000  data
  28f  ffff0000007fffff  data
  290  7fc0000000001f03  data
  291  41df2ac49c5e9fce  data
  292  c2a7d6cb55555555  data
  293  ef4a299e434f7ba8  data
  294  3f72f00000000000  data
  295  3f800001895918e5  data
  296  6ef6d46400000080  data
  297  c341c4003d3a4575  data
  298  00800000403d6800  data
  299  ffffffff3c0c0c1b  data
  29a  ffff000012361703  data
  29b  20000000aaaaaaaa  data
  29c  46fa2505ffc00001  data
  29d  b38000008e365975  data
  29e  42134fb74300dfe4  data
  29f  bf8000007f7fffff  data
  2a0  4124700033800000  data
  2a1  ff7fffff43136d7a  data
  2a2  b38000003f7fffff  data
  2a3  c1506bc73cc4b000  data
  2a4  7739447500001f03  data
  2a5  7f800000007fffff  data
  2a6  4184fd8b80000000  data
  2a7  000000df3cf1094e  data
  2a8  000000dfbfb41800  data
  2a9  22d476ef00000080  data
  2aa  4b80000032c249a5  data
  2ab  b38000008c9e53ee  data
  2ac  7f7fffff0000ffff  data
  2ad  3f800000bf468800  data
  2ae  bc92b59dbc95e006  data
  2af  cf000000c33083d1  data
  2b0  000000001f800000  data
  2b1  429ee693743382bf  data
  2b2  3c210d464b800000  data
  2b3  007fffff00000021  data
  2b4  3fe9ac007fffffff  data
  2b5  00000805be202900  data
  2b6  0000001f420df6c1  data
  2b7  4000000034000000  data
  2b8  82c2433b80800000  data
  2b9  cf000000b3800000  data
  2ba  e91f838fbf800000  data
  2bb  a4ff5a6500000001  data
  2bc  c37c3c47ffffffff  data
  2bd  4b8000003fc00000  data
  2be  7fc00000d81d1a3e  data
  2bf  3e697825bd88cf79  data
  2c0  000000010000007f  data
  2c1  00000001c33280d4  data
  2c2  3ec8aad800000000  data
  2c3  bf8000004f000000  data
  2c4  14531ca550c21eea  data
  2c5  43485400bb7b0ae3  data
  2c6  0000001fc12cf484  data
  2c7  000000206541df4d  data
  2c8  aaaaaaaa3d8e9000  data
  2c9  2846b57b00000001  data
  2ca  bdd0d0003f03e308  data
  2cb  00000000417aa800  data
  2cc  3d5865f9000000df  data
  2cd  bdb51b6ac25acdd5  data
  2ce  1f800000aaaaaaaa  data
  2cf  b3800000ffc00001  data
  2d0  0000007f33800001  data
  2d1  8eb357a4c23f1c7e  data
  2d2  ff7fffff00800001  data
  2d3  00000000c1d86730  data
  2d4  be2c326023dbf4e0  data
  2d5  491378a83f7ffffe  data
  2d6  ffff000000000080  data
  2d7  c01f2400435ff800  data
  2d8  ff7fffff1f800000  data
  2d9  3fc0000000000021  data
  2da  bdd8d49400000020  data
  2db  b3800000c75f2497  data
  2dc  411ec3e6c1bbd800  data
  2dd  01000001a626e405  data
  2de  80800000837516b5  data
  2df  ffffffffbcf101b7  data
  2e0  8000000000800001  data
  2e1  2420c44640000000  data
  2e2  bf800000889b6546  data
  2e3  4b8000007f800001  data
  2e4  0000007fc30c9543  data
  2e5  bedd8503cf000000  data
  2e6  ffff000055555555  data
  2e7  80800000bfd5d0fd  data
  2e8  adf7d5db334730ab  data
  2e9  0000001f3f30b400  data
  2ea  c3661f9abee39000  data
  2eb  3f80000080800000  data
  2ec  c08a146cc3410181  data
  2ed  4b7fffff404d8d4c  data
  2ee  3cd4f97680800000  data
  2ef  8000000100800001  data
  2f0  15b567b13eb0348b  data
  2f1  c2c24507807fffff  data
  2f2  3fffffff00000001  data
  2f3  807fffffbf800000  data
  2f4  42208d23de2bbfc4  data
  2f5  007fffffc1349e9c  data
  2f6  b380000041a7609d  data
  2f7  aaaaaaaa45f83cb9  data
  2f8  ffff0000417b0400  data
  2f9  bf0634ad000000df  data
  2fa  7fffffff33800000  data
  2fb  800000003fffffff  data
  2fc  3bd467c0ff7fffff  data
  2fd  0000000100000001  data
  2fe  00000000807fffff  data
  2ff  000000e033800000  data
