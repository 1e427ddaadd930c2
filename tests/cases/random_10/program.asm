// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c000000000025e  ldi dm i0 = 0x025e
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c4000000000289  ldi dm i1 = 0x0289
  045  20e400000000000f  ldi dm l1 = 0x000f
  046  20f4000000000280  ldi dm b1 = 0x0280
  047  20c8000000006f13  ldi dm i2 = 0x6f13
  048  20e8000000000004  ldi dm l2 = 0x0004
  049  20f80000000002c0  ldi dm b2 = 0x02c0
  04a  20cc0000000002e2  ldi dm i3 = 0x02e2
  04b  20ec000000000000  ldi dm l3 = 0x0000
  04c  20fc000000000000  ldi dm b3 = 0x0000
  04d  20d000000000fffe  ldi dm m0 = 0xfffe
  04e  20d400000000ffff  ldi dm m1 = 0xffff
  04f  20d800000000ffff  ldi dm m2 = 0xffff
  050  20dc00000000fffe  ldi dm m3 = 0xfffe
  051  2140000000000004  ldi dm brev = 0x4
  052  2100000000000354  ldi pm i0 = 0x0354
  053  2120000000000000  ldi pm l0 = 0x0000
  054  2130000000000000  ldi pm b0 = 0x0000
  055  21040000000003a2  ldi pm i1 = 0x03a2
  056  2124000000000028  ldi pm l1 = 0x0028
  057  2134000000000380  ldi pm b1 = 0x0380
  058  21080000000099b8  ldi pm i2 = 0x99b8
  059  2128000000000010  ldi pm l2 = 0x0010
  05a  21380000000003c0  ldi pm b2 = 0x03c0
  05b  210c0000000003e4  ldi pm i3 = 0x03e4
  05c  212c000000000000  ldi pm l3 = 0x0000
  05d  213c000000000000  ldi pm b3 = 0x0000
  05e  211000000000fffe  ldi pm m0 = 0xfffe
  05f  2114000000000001  ldi pm m1 = 0x0001
  060  211800000000ffff  ldi pm m2 = 0xffff
  061  211c00000000fffd  ldi pm m3 = 0xfffd
  062  2180000000000004  ldi pm brev = 0x4
  063  2040000040000001  ldi x r0 = 0x40000001
  064  208000005893f267  ldi y r0 = 0x5893f267
  065  20440000ffffffff  ldi x r1 = 0xffffffff
  066  208400004251d000  ldi y r1 = 0x4251d000
  067  204800003fc00000  ldi x r2 = 0x3fc00000
  068  2088000055555555  ldi y r2 = 0x55555555
  069  204c000000800001  ldi x r3 = 0x00800001
  06a  208c000000000021  ldi y r3 = 0x00000021
  06b  205000009093e8ed  ldi x r4 = 0x9093e8ed
  06c  209000004b7ffffd  ldi y r4 = 0x4b7ffffd
  06d  20540000807fffff  ldi x r5 = 0x807fffff
  06e  20940000b3800000  ldi y r5 = 0xb3800000
  06f  20580000ff800000  ldi x r6 = 0xff800000
  070  20980000416a33ec  ldi y r6 = 0x416a33ec
  071  205c00007f800000  ldi x r7 = 0x7f800000
  072  209c00003f50dbc3  ldi y r7 = 0x3f50dbc3
  073  0000000000000000  nop
  074  0000000000000000  nop
  075  0000024000000000  cmp r0, r0
  076  aa86e352116a7b20  nop (type 5)
  077  600000050000007a  do 0x07a count 5
  078  0000034842888000  r4 = lsh r2, r1; r1 = dm[i0 += m1]
  079  201c00004333e165  ldi both r7 = 0x4333e165
label1:
  07a  2058000040927ba7  ldi x r6 = 0x40927ba7
  07b  0110152484000000  r4 = mulhu r0, r5; r2 = fmax r4, r2
  07c  20880000c1d94f78  ldi y r2 = 0xc1d94f78
  07d  1200038c82850000  if never: r6 = rot r4, r1; r0 = dm[i2 += m2]
  07e  20840000a15dccb3  ldi y r1 = 0xa15dccb3
  07f  000002040aa66160  r2 = add r0, r5; r4 = dm[i3 += m0]; modify pm[i2 += m3]
  080  0c00000000000000  nop
  081  01c113e2ee000000  nop
  082  0f41dcca830fa3e0  if vs: r0 = mulfr r7, r7; r5 = fix r4; dm[i3 += m3] = r1; r1 = pm[i3 += m3]
  083  205c00003cf80800  ldi x r7 = 0x3cf80800
  084  2014000040a58744  ldi both r5 = 0x40a58744
  085  00000328600029a0  r4 = pass r3; r4 = pm[i3 += m1]
  086  0e8803e062000000  if vs: r2 = mul r0, r0
  087  600000030000008b  do 0x08b count 3
  088  205c00003fc00000  ldi x r7 = 0x3fc00000
  089  000000a449870000  r2 = fneg r2; modify dm[i3 += m2]
  08a  00c0d0224e000000  r0 = mulhs r3, r4; r1 = fadd r2, r7
label2:
  08b  0e5d1aac23270000  if vs: r7 = fmul r4, r6; r6 = xor r1, r1; dm[i3 += m2] = r4
  08c  200c00004b7fffff  ldi both r3 = 0x4b7fffff
  08d  0f515fa664000000  if vs: r4 = mulfr r5, r7; r3 = fext r3, r2
  08e  6000000100000090  do 0x090 count 1
  08f  0000000000002fe0  r7 = pm[i3 += m3]
label3:
  090  0600000000b1ac60  if lt: r6 = dm[i0 += m3]; r6 = pm[i0 += m3]
  091  0994de80a1108000  if ge: r0 = or r5, r0; dm[i0 += m1] = r2
  092  00499c00018461a0  r2 = fmul r6, r7; modify dm[i2 += m0]; modify pm[i3 += m1]
  093  204000003fc00000  ldi x r0 = 0x3fc00000
  094  0200008c63370000  if eq: r6 = fabs r3; dm[i3 += m2] = r6
  095  200c00003f7de87b  ldi both r3 = 0x3f7de87b
  096  0600002aa73b8000  if lt: r5 = fadd r5, r3; dm[i1 += m3] = r7
  097  6000000000000099  do 0x099 count 0
  098  1258140000a90000  if never: r6 = fmul r0, r5; r5 = dm[i0 += m2]
label4:
  099  200c000040000002  ldi both r3 = 0x40000002
  09a  015cd80000002a00  r7 = mulfr r3, r6; r5 = pm[i0 += m0]
  09b  2084000000000000  ldi y r1 = 0x00000000
  09c  019880a60aa8a700  r3 = fneg r0; r5 = dm[i0 += m1]; r3 = pm[i2 += m0]
  09d  60000004000000a2  do 0x0a2 count 4
  09e  0000038ac0000000  r5 = rot r6, r0
  09f  60000003000000a1  do 0x0a1 count 3
  0a0  00c10e6a62002720  r0 = mulhs r4, r3; r5 = and r3, r1; r3 = pm[i2 += m1]
label6:
  0a1  0689488aed836180  if lt: r2 = mul r5, r2; r5 = fabs r7; modify dm[i1 += m2]; modify pm[i3 += m0]
label5:
  0a2  204800004b800000  ldi x r2 = 0x4b800000
  0a3  0a000000010b0000  if le: dm[i1 += m2] = r1
  0a4  040003a80a0061a0  if ne: r4 = fext r0, r5; modify pm[i3 += m1]
  0a5  0051d80001868000  r4 = fmul r7, r6; modify dm[i3 += m1]
  0a6  0000000000ada4e0  r5 = dm[i2 += m3]; r2 = pm[i1 += m3]
  0a7  07ccc90eee006060  if lt: r7 = fmin r7, r7; modify pm[i0 += m3]
  0a8  da128ac7f4412b19  nop (type 6)
  0a9  0118550eaca80000  r6 = mulhu r1, r5; r7 = fmin r5, r6; r5 = dm[i0 += m0]
  0aa  108154ae46002160  if vc: r0 = mul r5, r5; r7 = fneg r2; r0 = pm[i2 += m3]
  0ab  2008000000000000  ldi both r2 = 0x00000000
  0ac  0d15c00001850000  if gt: r5 = mulhu r7, r0; modify dm[i2 += m2]
  0ad  44000000000000b1  if ne: jump 0x0b1
  0ae  0000038ac0000000  r5 = rot r6, r0
  0af  00cd414868000000  r3 = mulhs r5, r0
  0b0  0000000000bb2760  r7 = dm[i1 += m2]; r3 = pm[i2 += m3]
label7:
  0b1  4480000000000176  if ne: call 0x176
  0b2  0200000000000000  nop
  0b3  060002e408002040  if lt: r2 = max r0, r4; r0 = pm[i0 += m2]
  0b4  0090080000000000  r4 = mul r0, r2
  0b5  0a8dc20aeea88000  if le: r3 = mul r7, r0; r5 = add r7, r7; r5 = dm[i0 += m1]
  0b6  000000200e850000  r0 = fadd r0, r7; r0 = dm[i2 += m2]
  0b7  40000000000000bc  jump 0x0bc
  0b8  00cc190c00b30000  r3 = mulhs r0, r6; r6 = fmin r0, r0; r6 = dm[i1 += m2]
  0b9  0600026c20aaa4e0  if lt: r6 = and r1, r0; r5 = dm[i1 += m1]; r2 = pm[i1 += m3]
  0ba  11808c0000002140  if vc: r0 = pm[i2 += m2]
  0bb  00000068aa000000  fcmp r5, r5
label8:
  0bc  4e000000000000c0  if vs: jump 0x0c0
  0bd  130d8c000099c500  if never: r3 = mulhu r6, r3; r3 = dm[i0 += m3]; pm[i2 += m0] = r2
  0be  0111840000000000  r4 = mulhu r6, r1
  0bf  0000000001854800  modify dm[i2 += m2]; pm[i0 += m0] = r4
label9:
  0c0  0000012c60002340  r6 = fmax r3, r0; r1 = pm[i2 += m2]
  0c1  00c550802b81cc80  r1 = mulhs r5, r4; r0 = fabs r1; modify dm[i0 += m3]; pm[i1 += m0] = r6
  0c2  071c9b882121a540  if lt: r7 = mulhu r2, r6; r4 = rot r1, r0; dm[i0 += m3] = r4; r2 = pm[i2 += m2]
  0c3  018d580000abcfe0  r5 = dm[i1 += m3]; pm[i3 += m3] = r7
  0c4  01c4010282000000  r1 = fmin r4, r1
  0c5  0dc0d400008ba940  if gt: r1 = dm[i1 += m3]; r4 = pm[i2 += m2]
  0c6  00000086a9878000  r3 = fabs r5; modify dm[i3 += m3]
  0c7  01dcd80000002580  r2 = pm[i3 += m0]
  0c8  0000000000000000  nop
  0c9  00598ae02b3c2c80  r6 = fmul r6, r2; r0 = max r1, r5; dm[i2 += m0] = r7; r6 = pm[i1 += m0]
  0ca  0111880000000000  r4 = mulhu r6, r2
  0cb  ada070de67646b42  nop (type 5)
  0cc  0e5cc000010f0000  if vs: r7 = fmul r3, r0; dm[i3 += m2] = r1
  0cd  0000004684000000  r3 = fsub r4, r2
  0ce  0000008a20b28000  r5 = fabs r1; r6 = dm[i1 += m1]
  0cf  015c06acad870000  r7 = mulfr r0, r1; r6 = xor r5, r6; modify dm[i3 += m2]
  0d0  00c4c0a8c3818000  r1 = mulhs r3, r0; r4 = fneg r6; modify dm[i0 += m3]
  0d1  0000004066858000  r0 = fsub r3, r3; r0 = dm[i2 += m3]
  0d2  0000004026006040  r0 = fsub r1, r3; modify pm[i0 += m2]
  0d3  60000004000000d6  do 0x0d6 count 4
  0d4  000003e40f3f6100  dm[i3 += m2] = r7; modify pm[i2 += m0]
  0d5  000003806d0128a0  r0 = rot r3, r6; dm[i0 += m2] = r0; r4 = pm[i1 += m1]
label10:
  0d6  209400003f7fffff  ldi y r5 = 0x3f7fffff
  0d7  018d9784e6006140  r2 = rot r7, r3; modify pm[i2 += m2]
  0d8  8120000000000000  nop
  0d9  000003a2628d8000  r1 = fext r3, r1; r1 = dm[i2 += m3]
  0da  004c540000000000  r3 = fmul r1, r5
  0db  01ccc3e406000000  nop
  0dc  20dc000000000002  ldi dm m3 = 0x0002
  0dd  2108000000001ee8  ldi pm i2 = 0x1ee8
  0de  0000010449088000  r2 = fmin r2, r4; dm[i0 += m1] = r1
  0df  60000001000000e1  do 0x0e1 count 1
  0e0  00c9180000894280  r2 = mulhs r4, r6; r1 = dm[i0 += m2]; pm[i1 += m0] = r1
label11:
  0e1  01dc9f464c000000  r3 = lsh r2, r6
  0e2  4080000000000176  call 0x176
  0e3  0000004e452760a0  r7 = fsub r2, r2; dm[i3 += m2] = r4; modify pm[i1 += m1]
  0e4  00c9de0e80002780  r2 = mulhs r7, r7; r7 = add r4, r0; r3 = pm[i3 += m0]
  0e5  00585c0000000000  r6 = fmul r1, r7
  0e6  0000002c60000000  r6 = fadd r3, r0
  0e7  209c0000aaaaaaaa  ldi y r7 = 0xaaaaaaaa
  0e8  0000000000000000  nop
  0e9  05c0440001292100  if ne: dm[i0 += m2] = r5; r0 = pm[i2 += m0]
  0ea  0000000000002340  r1 = pm[i2 += m2]
  0eb  0000000000ad0000  r5 = dm[i2 += m2]
  0ec  0094dc0000000000  r5 = mul r3, r7
  0ed  8000000000000000  nop
  0ee  000000246e006080  r2 = fadd r3, r7; modify pm[i1 += m0]
  0ef  4a000000000000f4  if le: jump 0x0f4
  0f0  0800000000000000  nop
  0f1  0000000000000000  nop
  0f2  01c4452e050f2b20  r7 = fmax r0, r2; dm[i3 += m2] = r1; r5 = pm[i2 += m1]
  0f3  000000c4ca8946a0  r2 = fix r6; r1 = dm[i0 += m2]; pm[i1 += m1] = r3
label12:
  0f4  209400007f800000  ldi y r5 = 0x7f800000
  0f5  208800003ff53000  ldi y r2 = 0x3ff53000
  0f6  04884400008f0000  if ne: r2 = mul r1, r1; r1 = dm[i3 += m2]
  0f7  0f0c4e2e852e2a40  if vs: r3 = mulhu r1, r3; r7 = sub r4, r2; dm[i3 += m0] = r5; r5 = pm[i0 += m2]
  0f8  000000ae8f2b8000  r7 = fneg r4; dm[i1 += m3] = r5
  0f9  40000000000000fe  jump 0x0fe
  0fa  00c48f6c62000000  r1 = mulhs r2, r3; r6 = ash r3, r1
  0fb  0600000000000000  nop
  0fc  01198784c6000000  r6 = mulhu r6, r1; r2 = rot r6, r3
  0fd  0a00000000000000  nop
label13:
  0fe  009d94660e002380  r7 = mul r6, r5; fcmp r0, r7; r1 = pm[i3 += m0]
  0ff  80e0000000000000  nop
  100  0041540000000000  r0 = fmul r5, r5
  101  000000208c000000  r0 = fadd r4, r6
  102  00000322473b0000  r1 = pass r2; dm[i1 += m2] = r7
  103  20940000bdb26844  ldi y r5 = 0xbdb26844
  104  00d140000185e020  r4 = mulhs r5, r0; modify dm[i2 += m3]; modify pm[i0 += m1]
  105  6000000000000108  do 0x108 count 0
  106  015d0486a9198000  r7 = mulfr r4, r1; r3 = fabs r5; dm[i0 += m3] = r3
  107  00c98486a4002340  r2 = mulhs r6, r1; r3 = fabs r5; r1 = pm[i2 += m2]
label14:
  108  10dd8b6c009c8000  if vc: r7 = mulhs r6, r2; r6 = ash r0, r0; r3 = dm[i2 += m1]
  109  00000300aa000000  r0 = abs r5
  10a  201c000080000000  ldi both r7 = 0x80000000
  10b  000001262ca00000  r3 = fmax r1, r6; r4 = dm[i0 += m0]
  10c  040000a46e000000  if ne: r2 = fneg r3
  10d  4200000000000110  if eq: jump 0x110
  10e  0114c148a1820000  r5 = mulhu r3, r0; modify dm[i1 += m0]
  10f  011cd0a0089d0000  r7 = mulhu r3, r4; r0 = fneg r0; r3 = dm[i2 += m2]
label15:
  110  4800000000000113  if ge: jump 0x113
  111  000000ccad13ce40  r6 = fix r5; dm[i1 += m3] = r2; pm[i0 += m2] = r7
  112  10dd504ca0000000  if vc: r7 = mulhs r5, r4; r6 = fsub r5, r0
label16:
  113  00000000000060c0  modify pm[i1 += m2]
  114  100000282c002e60  if vc: r4 = fadd r1, r6; r7 = pm[i0 += m3]
  115  1000038e2a004b80  if vc: r7 = rot r1, r5; pm[i3 += m0] = r5
  116  0441caa882a2cdc0  if ne: r0 = fmul r7, r2; r4 = xor r4, r1; r4 = dm[i1 += m1]; pm[i3 += m2] = r6
  117  db933432132535d3  nop (type 6)
  118  10c01ca46a0021a0  if vc: r0 = mulhs r0, r7; r2 = fneg r3; r0 = pm[i3 += m1]
  119  400000000000011c  jump 0x11c
  11a  1000026a88000000  if vc: r5 = and r4, r4
  11b  01888f4487050000  r2 = lsh r4, r3; dm[i2 += m2] = r0
label17:
  11c  0190d0cca69b0000  r6 = fix r5; r3 = dm[i1 += m2]
  11d  2094000061ae736f  ldi y r5 = 0x61ae736f
  11e  0000008c693da0e0  r6 = fabs r3; dm[i2 += m3] = r7; r0 = pm[i1 += m3]
  11f  20d0000000000003  ldi dm m0 = 0x0003
  120  00851e2864b9e0a0  r1 = mul r4, r7; r4 = sub r3, r2; r7 = dm[i0 += m3]; modify pm[i1 += m1]
  121  20140000bce9eb5b  ldi both r5 = 0xbce9eb5b
  122  204c00000000001f  ldi x r3 = 0x0000001f
  123  20040000ffc00001  ldi both r1 = 0xffc00001
  124  6000000400000128  do 0x128 count 4
  125  0b14dc0000000000  if le: r5 = mulhu r3, r7
  126  00000000008a8000  r1 = dm[i1 += m1]
  127  0c49428000002400  if gt: r2 = fmul r5, r0; r0 = or r0, r0; r2 = pm[i0 += m0]
label18:
  128  0191c326e4000000  r3 = pass r7
  129  20d8000000000002  ldi dm m2 = 0x0002
  12a  131d030a0eafe060  if never: r7 = mulhu r4, r0; r5 = abs r0; r5 = dm[i3 += m3]; modify pm[i0 += m3]
  12b  040001062f084fc0  if ne: r3 = fmin r1, r7; dm[i0 += m0] = r1; pm[i3 += m2] = r7
  12c  01d590460699a0c0  r3 = fsub r0, r3; r3 = dm[i0 += m3]; r0 = pm[i1 += m2]
  12d  600000040000012f  do 0x12f count 4
  12e  089840e8e980e080  if ge: r6 = mul r1, r0; r4 = float r7; modify dm[i0 += m1]; modify pm[i1 += m0]
label19:
  12f  0000000000000000  nop
  130  0a00000000840000  if le: r0 = dm[i2 += m0]
  131  211800000000ffff  ldi pm m2 = 0xffff
  132  000000220e000000  r1 = fadd r0, r7
  133  00411f0880000000  r0 = fmul r4, r7; r4 = abs r4
  134  0000006ca6a12360  fcmp r5, r3; r4 = dm[i0 += m2]; r1 = pm[i2 += m3]
  135  08000380c311ae20  if ge: r0 = rot r6, r1; dm[i0 += m3] = r2; r7 = pm[i0 += m1]
  136  0a0000000080ca20  if le: r0 = dm[i0 += m1]; pm[i0 += m1] = r5
  137  0000000001828000  modify dm[i1 += m1]
  138  21c0000057700e51  ldi none
  139  21c000002e0868c4  ldi none
  13a  01c1c6c480000000  r2 = min r4, r0
  13b  0e50180000000000  if vs: r4 = fmul r0, r6
  13c  0000038203828000  r1 = rot r0, r1; modify dm[i1 += m1]
  13d  011d544c829ec8a0  r7 = mulhu r5, r5; r6 = fsub r4, r1; r3 = dm[i3 += m1]; pm[i1 += m1] = r4
  13e  6000000500000141  do 0x141 count 5
  13f  0c51d800013c45c0  if gt: r4 = fmul r7, r6; dm[i2 += m0] = r7; pm[i3 += m2] = r2
  140  201400004282107c  ldi both r5 = 0x4282107c
label20:
  141  014d82684e000000  r3 = mulfr r6, r0; r4 = and r2, r7
  142  0051c40000000000  r4 = fmul r7, r1
  143  000000284e000000  r4 = fadd r2, r7
  144  210c0000000003e9  ldi pm i3 = 0x03e9
  145  208800003d55922e  ldi y r2 = 0x3d55922e
  146  000000e4a981ac40  r2 = float r5; modify dm[i0 += m3]; r6 = pm[i0 += m2]
  147  0758800001812c80  if lt: r6 = mulfr r2, r0; modify dm[i0 += m2]; r6 = pm[i1 += m0]
  148  20d400000000ffff  ldi dm m1 = 0xffff
  149  000003eee8b3ae40  r6 = dm[i1 += m3]; r7 = pm[i0 += m2]
  14a  1285c04ce0000000  if never: r1 = mul r7, r0; r6 = fsub r7, r0
  14b  0a00000000892f20  if le: r1 = dm[i0 += m2]; r7 = pm[i2 += m1]
  14c  020000000137a980  if eq: dm[i3 += m3] = r6; r4 = pm[i3 += m0]
  14d  048cc4aecaaeac40  if ne: r3 = mul r3, r1; r7 = fneg r6; r5 = dm[i3 += m1]; r6 = pm[i0 += m2]
  14e  4800000000000153  if ge: jump 0x153
  14f  009c510ac1858000  r7 = mul r1, r4; r5 = fmin r6, r0; modify dm[i2 += m3]
  150  100002e08e000000  if vc: r0 = max r4, r7
  151  0a0003e46a9b4040  if le: r3 = dm[i1 += m2]; pm[i0 += m2] = r0
  152  0704c2e28e000000  if lt: r1 = mulhu r3, r0; r1 = max r4, r7
label21:
  153  2140000000000000  ldi dm brev = 0x0
  154  20c0000000000600  ldi dm i0 = 0x0600
  155  20d0000000000001  ldi dm m0 = 0x0001
  156  20e0000000000000  ldi dm l0 = 0x0000
  157  20f0000000000000  ldi dm b0 = 0x0000
  158  0000000001000000  dm[i0 += m0] = r0
  159  0000000001080000  dm[i0 += m0] = r1
  15a  0000000001100000  dm[i0 += m0] = r2
  15b  0000000001180000  dm[i0 += m0] = r3
  15c  0000000001200000  dm[i0 += m0] = r4
  15d  0000000001280000  dm[i0 += m0] = r5
  15e  0000000001300000  dm[i0 += m0] = r6
  15f  0000000001380000  dm[i0 += m0] = r7
  160  200c000000000001  ldi both r3 = 0x00000001
  161  2010000000000002  ldi both r4 = 0x00000002
  162  0000000000000000  nop
  163  0114cc0000000000  r5 = mulhu r3, r3
  164  0294cc0000000000  if eq: r5 = mul r3, r3
  165  0694d00000000000  if lt: r5 = mul r3, r4
  166  0118cc0000000000  r6 = mulhu r3, r3
  167  0e99100000000000  if vs: r6 = mul r4, r4
  168  0000000000000000  nop
  169  0000000000000000  nop
  16a  0000028aac000000  r5 = or r5, r6
  16b  0000000000000000  nop
  16c  0000000001280000  dm[i0 += m0] = r5
  16d  8040000000000000  halt
sub0:
  16e  0000002e232baea0  r7 = fadd r1, r1; dm[i1 += m3] = r5; r7 = pm[i1 += m1]
  16f  000002eacc000000  r5 = max r6, r6
  170  020000c2e8000000  if eq: r1 = fix r7
  171  009c968e47870000  r7 = mul r2, r5; r7 = or r2, r3; modify dm[i3 += m2]
  172  000003c2473e0000  r1 = fdep r2, r3; dm[i3 += m0] = r7
  173  4080000000000176  call 0x176
  174  0080036606000000  r0 = mul r0, r0; r3 = ash r0, r3
  175  4100000000000000  return
sub1:
  176  0000022e4a002de0  r7 = sub r2, r5; r6 = pm[i3 += m3]
  177  0145172e21140000  r1 = mulfr r4, r5; r7 = pass r1; dm[i2 += m0] = r2
  178  024d900000000000  if eq: r3 = fmul r6, r4
  179  4100000000000000  return
  300  ffff0000c1ecc800  data
  301  008000013da23800  data
  302  4a7545d1c313e558  data
  303  42b35489be091000  data
  304  3ef7d9d740109fc6  data
  305  7f7fffffb3800000  data
  306  4000000100800000  data
  307  40e9167c4b7fffff  data
  308  bf4eaf81ffc00001  data
  309  3380000000000020  data
  30a  966b1dcab3800000  data
  30b  c252a6f900000805  data
  30c  aaaaaaaa4b800000  data
  30d  c168e5d14b7ffffd  data
  30e  bcadddb03c0a49cb  data
  30f  34000000bcddcc00  data
  310  7f800000c1267000  data
  311  4f00000073000000  data
  312  000000003dc44746  data
  313  ffff00003df61b8a  data
  314  cf000000041cf3a6  data
  315  beaed4617f7fffff  data
  316  bebea65e80000001  data
  317  c3292c323e7c95e9  data
  318  c3645955be81dd55  data
  319  426bc800416579f3  data
  31a  93bdddfd3f7fffff  data
  31b  3f7fffff4b800000  data
  31c  3c18e80000000000  data
  31d  8000000133800000  data
  31e  ff7fffff7f800000  data
  31f  c245f00055555555  data
  320  7fc00000c1ea72a6  data
  321  414c1cf64b800001  data
  322  00001f03ffffffff  data
  323  3d25231580000001  data
  324  4c9f57af33800001  data
  325  338000016ad65cb1  data
  326  8080000066b606a4  data
  327  aa5d13dec0638ab2  data
  328  bf80000040d3f998  data
  329  33800000bf01159a  data
  32a  00001f0333800000  data
  32b  4b8000003f800000  data
  32c  755dc44bc09da28c  data
  32d  3f80000033800000  data
  32e  bf800000be7c0184  data
  32f  00000805cf000000  data
  330  0000000033800000  data
  331  800000013fd4897e  data
  332  b29ff2ca405af5c6  data
  333  b3800000435e8800  data
  334  3fc000003f7fffff  data
  335  81348bb200800000  data
  336  c85c13cac00d1800  data
  337  340000003d87a37f  data
  338  10c326e67f7fffff  data
  339  3db1688700000000  data
  33a  ffffffff42269400  data
  33b  0000008034000000  data
  33c  be38e80000000001  data
  33d  43054df200000020  data
  33e  7300000001000001  data
  33f  4f0000003f800001  data
  340  c596226800800000  data
  341  0000000000000805  data
  342  3dab8400000000e0  data
  343  3f00570533800000  data
  344  c0888b4d421ac367  data
  345  7300000080800000  data
  346  3f80000000800000  data
  347  338000003f1ba400  data
  348  e61350fe34000000  data
  349  4b800000b3800000  data
  34a  c27eb7953f800001  data
  34b  bc765e267f7fffff  data
  34c  0080000000000020  data
  34d  3cc809b57f800001  data
  34e  3fc0000034000000  data
  34f  7fffffff00000020  data
  350  00000805b3800000  data
  351  dedceee94b7fffff  data
  352  3380000100000001  data
  353  80000000c341dea9  data
  354  3d2d902abd372074  data
  355  0000007f423fd6de  data
  356  ffc00001bc50f312  data
  357  c19b700000000020  data
  358  7f80000055555555  data
  359  338000017fffffff  data
  35a  000000003fffffff  data
  35b  cf000000e70d07ef  data
  35c  34000000bf855350  data
  35d  008000004b7fffff  data
  35e  00000000388a8d80  data
  35f  338000004b7fffff  data
  360  000000213dd0fa92  data
  361  000000e03f7fffff  data
  362  ff7fffff0611a0a4  data
  363  aaaaaaaa3ffffffe  data
  364  c0f64b5580000001  data
  365  bc352ddb9930604a  data
  366  33800000cbbc071f  data
  367  40f3d4004b7ffffe  data
  368  0000002155555555  data
  369  3c30706c00800001  data
  36a  ff8000007f7fffff  data
  36b  55555555bf95058b  data
  36c  3ee9ebd33fc129ae  data
  36d  33f5b31c00800000  data
  36e  42105400bd0dd136  data
  36f  c0fe32e53fc00000  data
  370  4000000080000000  data
  371  f0000188000000e0  data
  372  730000001f800000  data
  373  c25ffb16c2dca400  data
  374  0000ffff00000020  data
  375  ff800000424094b7  data
  376  7f80000180000001  data
  377  42f49369bebf278d  data
  378  000000207f800000  data
  379  3380000080000000  data
  37a  338000000000007f  data
  37b  4297c61a4b800001  data
  37c  807fffffffc00001  data
  37d  00800001b3800000  data
  37e  55555555ff800000  data
  37f  3ddc6a13bc523000  data
  380  1c6cde8bbe39474c  data
  381  cf0000007fffffff  data
  382  40fbc8003f989ac7  data
  383  416ef00000000001  data
  384  ffff00003d5c5000  data
  385  47b14d18007fffff  data
  386  4b7ffffd82bb02c9  data
  387  1f800000aaaaaaaa  data
  388  40a77c640000ffff  data
  389  3d982d563ffffffe  data
  38a  3f8000003f375117  data
  38b  3fc379ab34000000  data
  38c  429f63345addc041  data
  38d  b3800000b3800000  data
  38e  7f80000100000001  data
  38f  bf02c8003cb4f000  data
  390  3ffa6aa83f068438  data
  391  cf0000002f5fde0e  data
  392  bdfd9c00b3800000  data
  393  b3800000c184374b  data
  394  c32c58007fc00000  data
  395  bd33c9394f000000  data
  396  3f80000100000000  data
  397  338000013f800000  data
  398  4f0000003f800001  data
  399  bfc227881e4ca75e  data
  39a  5a69350cff7fffff  data
  39b  007fffffc319b000  data
  39c  3d3f1d71bc352400  data
  39d  3f800001000000df  data
  39e  0080000101000001  data
  39f  bf27770180000000  data
  3a0  00001f033f800001  data
  3a1  4b800000be827400  data
  3a2  094d25ef3faca400  data
  3a3  8535dad54218dc33  data
  3a4  80000001e78629a7  data
  3a5  4000000200000000  data
  3a6  3f80000100000020  data
  3a7  0000000051a58373  data
  3a8  bf92fe08ffffffff  data
  3a9  3f7fffff33800001  data
  3aa  b3800000b3800000  data
  3ab  000000e0bf800000  data
  3ac  3fffffffc1359400  data
  3ad  3e80fd2234000000  data
  3ae  3d0c97564f000000  data
  3af  80000000c1d925b9  data
  3b0  3f91e6c13f657000  data
  3b1  4b800001620a9a31  data
  3b2  800000013ea7f000  data
  3b3  7fffffff4b7fffff  data
  3b4  3f80000100800001  data
  3b5  3eb916cf3c8cd5d8  data
  3b6  77baf2a83de1b00d  data
  3b7  0000002140b261cb  data
  3b8  000000e03f800000  data
  3b9  ff7fffff00000000  data
  3ba  000008057f7fffff  data
  3bb  3fc000000000ffff  data
  3bc  34000000bfccf000  data
  3bd  3f7fffff7fc00000  data
  3be  80000000aaaaaaaa  data
  3bf  000000e0ffc00001  data
  3c0  3f800000ff7fffff  data
  3c1  c17c0d0134000000  data
  3c2  7300000034000000  data
  3c3  bcb7380033800000  data
  3c4  0000ffff4b800000  data
  3c5  0000001f3f800001  data
  3c6  427dbc009b3bc232  data
  3c7  b380000034000000  data
  3c8  be36ac528aa83b7f  data
  3c9  0000ffff3f800000  data
  3ca  55555555364edc3d  data
  3cb  00000020bf800000  data
  3cc  3f7fffff4f000000  data
  3cd  00800000bdbbc4e6  data
  3ce  400000002a362e3e  data
  3cf  c35628ca3fc00000  data
  3d0  ffff00007f9c0fea  data
  3d1  3ddc45fdbec99000  data
  3d2  4000000000000001  data
  3d3  8000000042e26219  data
  3d4  0000000001000001  data
  3d5  c325dae44b800000  data
  3d6  80000001c335b6bd  data
  3d7  0080000000000805  data
  3d8  c055b91f40dfc900  data
  3d9  3e3d6dcf000000df  data
  3da  00000020bf1f0b6a  data
  3db  3fc0000080000000  data
  3dc  7fc0000000000001  data
  3dd  bc9abfa53bdca972  data
  3de  7fffffffc298d000  data
  3df  d40ad6c33f800000  data
  3e0  80000000b3800000  data
  3e1  7fc0000042a4c400  data
  3e2  8000000000000805  data
  3e3  57d72c45c298a1b2  data
  3e4  000000004157e66a  data
  3e5  4f0000007f800001  data
  3e6  179af5b7bf800000  data
  3e7  4f00000040e69400  data
  3e8  7fffffff01000001  data
  3e9  c319ad2834000000  data
  3ea  3f8000034f000000  data
  3eb  7fc000000000007f  data
  3ec  3f7ffffe3fc00000  data
  3ed  bf152800be53f3f1  data
  3ee  20000000000000df  data
  3ef  bc11d742b3800000  data
  3f0  c0d88e5e00000020  data
  3f1  7fffffff3f800001  data
  3f2  7f80000140000000  data
  3f3  3d49a982ffff0000  data
  3f4  40ab5000ffff0000  data
  3f5  41fd5a573c838676  data
  3f6  369a0ab73fc00000  data
  3f7  c37bcd22bd5b6a53  data
  3f8  433aba194f000000  data
  3f9  7f800001ff800000  data
  3fa  4b80000080000000  data
  3fb  3eaa0d654dbcde11  data
  3fc  000000df7f800001  data
  3fd  c27cba883f800001  data
  3fe  80000001ff800000  data
  3ff  3400000042f9cc00  data
