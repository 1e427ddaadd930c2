// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c000000000005e  ldi dm i0 = 0x005e
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c4000000000089  ldi dm i1 = 0x0089
  045  20e400000000000f  ldi dm l1 = 0x000f
  046  20f4000000000080  ldi dm b1 = 0x0080
  047  20c8000000006f13  ldi dm i2 = 0x6f13
  048  20e8000000000004  ldi dm l2 = 0x0004
  049  20f80000000000c0  ldi dm b2 = 0x00c0
  04a  20cc0000000000e2  ldi dm i3 = 0x00e2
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
  066  208400004b7ffffd  ldi y r1 = 0x4b7ffffd
  067  204800003fc00000  ldi x r2 = 0x3fc00000
  068  2088000000000001  ldi y r2 = 0x00000001
  069  204c000000800001  ldi x r3 = 0x00800001
  06a  208c000000000001  ldi y r3 = 0x00000001
  06b  205000009093e8ed  ldi x r4 = 0x9093e8ed
  06c  209000003c709cae  ldi y r4 = 0x3c709cae
  06d  20540000807fffff  ldi x r5 = 0x807fffff
  06e  20940000ffc00001  ldi y r5 = 0xffc00001
  06f  20580000ff800000  ldi x r6 = 0xff800000
  070  20980000ff7fffff  ldi y r6 = 0xff7fffff
  071  205c00007f800000  ldi x r7 = 0x7f800000
  072  209c0000a937af57  ldi y r7 = 0xa937af57
  073  0000000000000000  nop
  074  0000000000000000  nop
  075  0000024000000000  cmp r0, r0
  076  00000000008e0000  r1 = dm[i3 += m0]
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
  083  205c000033800000  ldi x r7 = 0x33800000
  084  0ed1500001850000  if vs: r4 = mulhs r5, r4; modify dm[i2 += m2]
  085  201c0000b3800000  ldi both r7 = 0xb3800000
  086  0000004440000000  r2 = fsub r2, r0
  087  600000000000008a  do 0x08a count 0
  088  12000000000021a0  if never: r0 = pm[i3 += m1]
  089  000000a449870000  r2 = fneg r2; modify dm[i3 += m2]
label2:
  08a  00c0d0224e000000  r0 = mulhs r3, r4; r1 = fadd r2, r7
  08b  20000000c2b72736  ldi both r0 = 0xc2b72736
  08c  0055c90eee000000  r5 = fmul r7, r2; r7 = fmin r7, r7
  08d  0000020a8a000000  r5 = add r4, r5
  08e  00c0440000b10000  r0 = mulhs r1, r1; r6 = dm[i0 += m2]
  08f  0000000000002620  r3 = pm[i0 += m1]
  090  000002a66c000000  r3 = xor r3, r6
  091  200c000095778bcc  ldi both r3 = 0x95778bcc
  092  004d87ce8c002a80  r3 = fmul r6, r1; r7 = fdep r4, r6; r5 = pm[i1 += m0]
  093  12d0dce804000000  if never: r4 = mulhs r3, r7; r4 = float r0
  094  0148130aee000000  r2 = mulfr r0, r4; r5 = abs r7
  095  81a0000000000000  nop
  096  6000000500000099  do 0x099 count 5
  097  02908e6caeaca7a0  if eq: r4 = mul r2, r3; r6 = and r5, r7; r5 = dm[i2 += m1]; r3 = pm[i3 += m1]
  098  209800003c7e1642  ldi y r6 = 0x3c7e1642
label3:
  099  1258140000a90000  if never: r6 = fmul r0, r5; r5 = dm[i0 += m2]
  09a  4080000000000175  call 0x175
  09b  2050000040338b9c  ldi x r4 = 0x40338b9c
  09c  209800004e8d6ee4  ldi y r6 = 0x4e8d6ee4
  09d  42000000000000a0  if eq: jump 0x0a0
  09e  014452aa69352460  r1 = mulfr r1, r4; r5 = xor r3, r4; dm[i2 += m2] = r6; r2 = pm[i0 += m3]
  09f  0000000000a8a700  r5 = dm[i0 += m1]; r3 = pm[i2 += m0]
label4:
  0a0  60000004000000a5  do 0x0a5 count 4
  0a1  0000038ac0000000  r5 = rot r6, r0
  0a2  60000003000000a4  do 0x0a4 count 3
  0a3  00c10e6a62002720  r0 = mulhs r4, r3; r5 = and r3, r1; r3 = pm[i2 += m1]
label6:
  0a4  0689488aed836180  if lt: r2 = mul r5, r2; r5 = fabs r7; modify dm[i1 += m2]; modify pm[i3 += m0]
label5:
  0a5  204800004b800000  ldi x r2 = 0x4b800000
  0a6  0a000000010b0000  if le: dm[i1 += m2] = r1
  0a7  040003a80a0061a0  if ne: r4 = fext r0, r5; modify pm[i3 += m1]
  0a8  0051d80001868000  r4 = fmul r7, r6; modify dm[i3 += m1]
  0a9  0000000000ada4e0  r5 = dm[i2 += m3]; r2 = pm[i1 += m3]
  0aa  07ccc90eee006060  if lt: r7 = fmin r7, r7; modify pm[i0 += m3]
  0ab  da128ac7f4412b19  nop (type 6)
  0ac  0118550eaca80000  r6 = mulhu r1, r5; r7 = fmin r5, r6; r5 = dm[i0 += m0]
  0ad  108154ae46002160  if vc: r0 = mul r5, r5; r7 = fneg r2; r0 = pm[i2 += m3]
  0ae  2008000000000000  ldi both r2 = 0x00000000
  0af  0d15c00001850000  if gt: r5 = mulhu r7, r0; modify dm[i2 += m2]
  0b0  44000000000000b4  if ne: jump 0x0b4
  0b1  0000038ac0000000  r5 = rot r6, r0
  0b2  00cd414868000000  r3 = mulhs r5, r0
  0b3  0000000000bb2760  r7 = dm[i1 += m2]; r3 = pm[i2 += m3]
label7:
  0b4  4480000000000175  if ne: call 0x175
  0b5  0200000000000000  nop
  0b6  060002e408002040  if lt: r2 = max r0, r4; r0 = pm[i0 += m2]
  0b7  0090080000000000  r4 = mul r0, r2
  0b8  0a8dc20aeea88000  if le: r3 = mul r7, r0; r5 = add r7, r7; r5 = dm[i0 += m1]
  0b9  000000200e850000  r0 = fadd r0, r7; r0 = dm[i2 += m2]
  0ba  40000000000000bf  jump 0x0bf
  0bb  00cc190c00b30000  r3 = mulhs r0, r6; r6 = fmin r0, r0; r6 = dm[i1 += m2]
  0bc  0600026c20aaa4e0  if lt: r6 = and r1, r0; r5 = dm[i1 += m1]; r2 = pm[i1 += m3]
  0bd  11808c0000002140  if vc: r0 = pm[i2 += m2]
  0be  00000068aa000000  fcmp r5, r5
label8:
  0bf  4e000000000000c3  if vs: jump 0x0c3
  0c0  130d8c000099c500  if never: r3 = mulhu r6, r3; r3 = dm[i0 += m3]; pm[i2 += m0] = r2
  0c1  0111840000000000  r4 = mulhu r6, r1
  0c2  0000000001854800  modify dm[i2 += m2]; pm[i0 += m0] = r4
label9:
  0c3  0000012c60002340  r6 = fmax r3, r0; r1 = pm[i2 += m2]
  0c4  00c550802b81cc80  r1 = mulhs r5, r4; r0 = fabs r1; modify dm[i0 += m3]; pm[i1 += m0] = r6
  0c5  071c9b882121a540  if lt: r7 = mulhu r2, r6; r4 = rot r1, r0; dm[i0 += m3] = r4; r2 = pm[i2 += m2]
  0c6  018d580000abcfe0  r5 = dm[i1 += m3]; pm[i3 += m3] = r7
  0c7  01c4010282000000  r1 = fmin r4, r1
  0c8  0dc0d400008ba940  if gt: r1 = dm[i1 += m3]; r4 = pm[i2 += m2]
  0c9  00000086a9878000  r3 = fabs r5; modify dm[i3 += m3]
  0ca  01dcd80000002580  r2 = pm[i3 += m0]
  0cb  0000000000000000  nop
  0cc  00598ae02b3c2c80  r6 = fmul r6, r2; r0 = max r1, r5; dm[i2 += m0] = r7; r6 = pm[i1 += m0]
  0cd  0111880000000000  r4 = mulhu r6, r2
  0ce  ada070de67646b42  nop (type 5)
  0cf  0e5cc000010f0000  if vs: r7 = fmul r3, r0; dm[i3 += m2] = r1
  0d0  0000004684000000  r3 = fsub r4, r2
  0d1  0000008a20b28000  r5 = fabs r1; r6 = dm[i1 += m1]
  0d2  015c06acad870000  r7 = mulfr r0, r1; r6 = xor r5, r6; modify dm[i3 += m2]
  0d3  00c4c0a8c3818000  r1 = mulhs r3, r0; r4 = fneg r6; modify dm[i0 += m3]
  0d4  0000004066858000  r0 = fsub r3, r3; r0 = dm[i2 += m3]
  0d5  0000004026006040  r0 = fsub r1, r3; modify pm[i0 += m2]
  0d6  60000004000000d9  do 0x0d9 count 4
  0d7  000003e40f3f6100  dm[i3 += m2] = r7; modify pm[i2 += m0]
  0d8  000003806d0128a0  r0 = rot r3, r6; dm[i0 += m2] = r0; r4 = pm[i1 += m1]
label10:
  0d9  20940000407e9884  ldi y r5 = 0x407e9884
  0da  018d9784e6006140  r2 = rot r7, r3; modify pm[i2 += m2]
  0db  8120000000000000  nop
  0dc  000003a2628d8000  r1 = fext r3, r1; r1 = dm[i2 += m3]
  0dd  004c540000000000  r3 = fmul r1, r5
  0de  01ccc3e406000000  nop
  0df  20dc000000000002  ldi dm m3 = 0x0002
  0e0  2108000000001ee8  ldi pm i2 = 0x1ee8
  0e1  0000010449088000  r2 = fmin r2, r4; dm[i0 += m1] = r1
  0e2  60000001000000e4  do 0x0e4 count 1
  0e3  00c9180000894280  r2 = mulhs r4, r6; r1 = dm[i0 += m2]; pm[i1 += m0] = r1
label11:
  0e4  01dc9f464c000000  r3 = lsh r2, r6
  0e5  4080000000000175  call 0x175
  0e6  0000004e452760a0  r7 = fsub r2, r2; dm[i3 += m2] = r4; modify pm[i1 += m1]
  0e7  00c9de0e80002780  r2 = mulhs r7, r7; r7 = add r4, r0; r3 = pm[i3 += m0]
  0e8  00585c0000000000  r6 = fmul r1, r7
  0e9  0000002c60000000  r6 = fadd r3, r0
  0ea  209c0000aaaaaaaa  ldi y r7 = 0xaaaaaaaa
  0eb  0000000000000000  nop
  0ec  05c0440001292100  if ne: dm[i0 += m2] = r5; r0 = pm[i2 += m0]
  0ed  0000000000002340  r1 = pm[i2 += m2]
  0ee  0000000000ad0000  r5 = dm[i2 += m2]
  0ef  0094dc0000000000  r5 = mul r3, r7
  0f0  8000000000000000  nop
  0f1  000000246e006080  r2 = fadd r3, r7; modify pm[i1 += m0]
  0f2  4a000000000000f7  if le: jump 0x0f7
  0f3  0800000000000000  nop
  0f4  0000000000000000  nop
  0f5  01c4452e050f2b20  r7 = fmax r0, r2; dm[i3 += m2] = r1; r5 = pm[i2 += m1]
  0f6  000000c4ca8946a0  r2 = fix r6; r1 = dm[i0 += m2]; pm[i1 += m1] = r3
label12:
  0f7  209400007f800000  ldi y r5 = 0x7f800000
  0f8  2088000034000000  ldi y r2 = 0x34000000
  0f9  00000000008d2f20  r1 = dm[i2 += m2]; r7 = pm[i2 += m1]
  0fa  2010000080000000  ldi both r4 = 0x80000000
  0fb  20d800000000ffff  ldi dm m2 = 0xffff
  0fc  000000e466002520  r2 = float r3; r2 = pm[i2 += m1]
  0fd  0a000000008f0000  if le: r1 = dm[i3 += m2]
  0fe  0c00012625370000  if gt: r3 = fmax r1, r2; dm[i3 += m2] = r6
  0ff  0200000000000000  nop
  100  000003acc3312cc0  r6 = fext r6, r1; dm[i0 += m2] = r6; r6 = pm[i1 += m2]
  101  00000022ce000000  r1 = fadd r6, r7
  102  00000000009da7e0  r3 = dm[i2 += m3]; r3 = pm[i3 += m3]
  103  4a00000000000108  if le: jump 0x108
  104  0000000000000000  nop
  105  01519846c4002ec0  r4 = mulfr r6, r6; r3 = fsub r6, r2; r7 = pm[i1 += m2]
  106  014157460929e020  r0 = mulfr r5, r5; r3 = lsh r0, r4; dm[i0 += m3] = r5; modify pm[i0 += m1]
  107  000000e608000000  r3 = float r0
label13:
  108  20900000ff7fffff  ldi y r4 = 0xff7fffff
  109  000001266c002460  r3 = fmax r3, r6; r2 = pm[i0 += m3]
  10a  208000009fe78a6d  ldi y r0 = 0x9fe78a6d
  10b  c3c7bad6243de261  nop (type 6)
  10c  00000000008e0000  r1 = dm[i3 += m0]
  10d  0084cc0000000000  r1 = mul r3, r3
  10e  6000000200000113  do 0x113 count 2
  10f  0059840000b88000  r6 = fmul r6, r1; r7 = dm[i0 += m1]
  110  6000000100000112  do 0x112 count 1
  111  01509a2c60aea620  r4 = mulfr r2, r6; r6 = sub r3, r0; r5 = dm[i3 += m1]; r3 = pm[i0 += m1]
label15:
  112  080002c088000000  if ge: r0 = min r4, r4
label14:
  113  08000000012728e0  if ge: dm[i3 += m2] = r4; r4 = pm[i1 += m3]
  114  4200000000000117  if eq: jump 0x117
  115  0114c148a1820000  r5 = mulhu r3, r0; modify dm[i1 += m0]
  116  011cd0a0089d0000  r7 = mulhu r3, r4; r0 = fneg r0; r3 = dm[i2 += m2]
label16:
  117  480000000000011a  if ge: jump 0x11a
  118  000000ccad13ce40  r6 = fix r5; dm[i1 += m3] = r2; pm[i0 += m2] = r7
  119  10dd504ca0000000  if vc: r7 = mulhs r5, r4; r6 = fsub r5, r0
label17:
  11a  00000000000060c0  modify pm[i1 += m2]
  11b  100000282c002e60  if vc: r4 = fadd r1, r6; r7 = pm[i0 += m3]
  11c  1000038e2a004b80  if vc: r7 = rot r1, r5; pm[i3 += m0] = r5
  11d  0441caa882a2cdc0  if ne: r0 = fmul r7, r2; r4 = xor r4, r1; r4 = dm[i1 += m1]; pm[i3 += m2] = r6
  11e  db933432132535d3  nop (type 6)
  11f  10c01ca46a0021a0  if vc: r0 = mulhs r0, r7; r2 = fneg r3; r0 = pm[i3 += m1]
  120  4000000000000123  jump 0x123
  121  1000026a88000000  if vc: r5 = and r4, r4
  122  01888f4487050000  r2 = lsh r4, r3; dm[i2 += m2] = r0
label18:
  123  0190d0cca69b0000  r6 = fix r5; r3 = dm[i1 += m2]
  124  2094000061ae736f  ldi y r5 = 0x61ae736f
  125  0000008c693da0e0  r6 = fabs r3; dm[i2 += m3] = r7; r0 = pm[i1 += m3]
  126  20d0000000000003  ldi dm m0 = 0x0003
  127  00851e2864b9e0a0  r1 = mul r4, r7; r4 = sub r3, r2; r7 = dm[i0 += m3]; modify pm[i1 += m1]
  128  20140000bce9eb5b  ldi both r5 = 0xbce9eb5b
  129  204c00000000001f  ldi x r3 = 0x0000001f
  12a  20040000ffc00001  ldi both r1 = 0xffc00001
  12b  600000040000012f  do 0x12f count 4
  12c  0b14dc0000000000  if le: r5 = mulhu r3, r7
  12d  00000000008a8000  r1 = dm[i1 += m1]
  12e  0c49428000002400  if gt: r2 = fmul r5, r0; r0 = or r0, r0; r2 = pm[i0 += m0]
label19:
  12f  0191c326e4000000  r3 = pass r7
  130  20d8000000000002  ldi dm m2 = 0x0002
  131  131d030a0eafe060  if never: r7 = mulhu r4, r0; r5 = abs r0; r5 = dm[i3 += m3]; modify pm[i0 += m3]
  132  040001062f084fc0  if ne: r3 = fmin r1, r7; dm[i0 += m0] = r1; pm[i3 += m2] = r7
  133  01d590460699a0c0  r3 = fsub r0, r3; r3 = dm[i0 += m3]; r0 = pm[i1 += m2]
  134  6000000400000136  do 0x136 count 4
  135  089840e8e980e080  if ge: r6 = mul r1, r0; r4 = float r7; modify dm[i0 += m1]; modify pm[i1 += m0]
label20:
  136  0000000000000000  nop
  137  0a00000000840000  if le: r0 = dm[i2 += m0]
  138  211800000000ffff  ldi pm m2 = 0xffff
  139  000000220e000000  r1 = fadd r0, r7
  13a  00411f0880000000  r0 = fmul r4, r7; r4 = abs r4
  13b  0000006ca6a12360  fcmp r5, r3; r4 = dm[i0 += m2]; r1 = pm[i2 += m3]
  13c  08000380c311ae20  if ge: r0 = rot r6, r1; dm[i0 += m3] = r2; r7 = pm[i0 += m1]
  13d  0a0000000080ca20  if le: r0 = dm[i0 += m1]; pm[i0 += m1] = r5
  13e  0000000001828000  modify dm[i1 += m1]
  13f  21c0000057700e51  ldi none
  140  21c000002e0868c4  ldi none
  141  01c1c6c480000000  r2 = min r4, r0
  142  0e50180000000000  if vs: r4 = fmul r0, r6
  143  0000038203828000  r1 = rot r0, r1; modify dm[i1 += m1]
  144  011d544c829ec8a0  r7 = mulhu r5, r5; r6 = fsub r4, r1; r3 = dm[i3 += m1]; pm[i1 += m1] = r4
  145  6000000500000148  do 0x148 count 5
  146  0c51d800013c45c0  if gt: r4 = fmul r7, r6; dm[i2 += m0] = r7; pm[i3 += m2] = r2
  147  201400004282107c  ldi both r5 = 0x4282107c
label21:
  148  014d82684e000000  r3 = mulfr r6, r0; r4 = and r2, r7
  149  0051c40000000000  r4 = fmul r7, r1
  14a  000000284e000000  r4 = fadd r2, r7
  14b  210c0000000003e9  ldi pm i3 = 0x03e9
  14c  208800003d55922e  ldi y r2 = 0x3d55922e
  14d  000000e4a981ac40  r2 = float r5; modify dm[i0 += m3]; r6 = pm[i0 += m2]
  14e  0758800001812c80  if lt: r6 = mulfr r2, r0; modify dm[i0 += m2]; r6 = pm[i1 += m0]
  14f  20d400000000ffff  ldi dm m1 = 0xffff
  150  000003eee8b3ae40  r6 = dm[i1 += m3]; r7 = pm[i0 += m2]
  151  1285c04ce0000000  if never: r1 = mul r7, r0; r6 = fsub r7, r0
  152  2140000000000000  ldi dm brev = 0x0
  153  20c0000000000700  ldi dm i0 = 0x0700
  154  20d0000000000001  ldi dm m0 = 0x0001
  155  20e0000000000000  ldi dm l0 = 0x0000
  156  20f0000000000000  ldi dm b0 = 0x0000
  157  0000000001000000  dm[i0 += m0] = r0
  158  0000000001080000  dm[i0 += m0] = r1
  159  0000000001100000  dm[i0 += m0] = r2
  15a  0000000001180000  dm[i0 += m0] = r3
  15b  0000000001200000  dm[i0 += m0] = r4
  15c  0000000001280000  dm[i0 += m0] = r5
  15d  0000000001300000  dm[i0 += m0] = r6
  15e  0000000001380000  dm[i0 += m0] = r7
  15f  200c000000000001  ldi both r3 = 0x00000001
  160  2010000000000002  ldi both r4 = 0x00000002
  161  0000000000000000  nop
  162  0114cc0000000000  r5 = mulhu r3, r3
  163  0294cc0000000000  if eq: r5 = mul r3, r3
  164  0694d00000000000  if lt: r5 = mul r3, r4
  165  0118cc0000000000  r6 = mulhu r3, r3
  166  0e99100000000000  if vs: r6 = mul r4, r4
  167  0000000000000000  nop
  168  0000000000000000  nop
  169  0000028aac000000  r5 = or r5, r6
  16a  0000000000000000  nop
  16b  0000000001280000  dm[i0 += m0] = r5
  16c  8040000000000000  halt
sub0:
  16d  00000144a1338000  dm[i1 += m3] = r6
  16e  0000000000000000  nop
  16f  000001204d1920c0  r0 = fmax r2, r6; dm[i0 += m2] = r3; r0 = pm[i1 += m2]
  170  134c548cc8bf8000  if never: r3 = mulfr r1, r5; r6 = fabs r6; r7 = dm[i3 += m3]
  171  01d5802e8524a980  r7 = fadd r4, r2; dm[i2 += m1] = r4; r4 = pm[i3 += m0]
  172  4080000000000175  call 0x175
  173  0d0c4800009629a0  if gt: r3 = mulhu r1, r2; r2 = dm[i3 += m0]; r4 = pm[i3 += m1]
  174  4100000000000000  return
sub1:
  175  05081c000098a200  if ne: r2 = mulhu r0, r7; r3 = dm[i0 += m1]; r1 = pm[i0 += m0]
  176  0000000000a00000  r4 = dm[i0 += m0]
  177  02000082ea000000  if eq: r1 = fabs r7
  178  000002eacc000000  r5 = max r6, r6
  179  4100000000000000  return
  300  ffff000034000000  data
  301  fe8ccf4b40000000  data
  302  5555555500000000  data
  303  58c86473007fffff  data
  304  007fffff00000805  data
  305  3fc000000000ffff  data
  306  807fffffffffffff  data
  307  bd8a540a463b0c4d  data
  308  7f80000080800000  data
  309  3380000000000001  data
  30a  34000000ee183dc4  data
  30b  cf81a445ffffffff  data
  30c  c1a7c823ff7fffff  data
  30d  0000ffff7fc00000  data
  30e  7f800000c4bea3b4  data
  30f  3f4cf8da3f800002  data
  310  007fffff3f800000  data
  311  6342a2790000007f  data
  312  55555555b3800000  data
  313  bec083faffffffff  data
  314  410b976542dae349  data
  315  00000021bd71f593  data
  316  be8b92b43fc00000  data
  317  bf80000034000000  data
  318  8000000055555555  data
  319  5df043509c843e0e  data
  31a  bf8000000000007f  data
  31b  3f7fffff3f800000  data
  31c  341a639cbf93ddca  data
  31d  338000007a302edf  data
  31e  ffff00000000001f  data
  31f  b5e0d40e33800000  data
  320  ff8000007f800001  data
  321  521e41b4c0168309  data
  322  42b35489c30c151c  data
  323  3ef7d9d740109fc6  data
  324  7f7fffffb3800000  data
  325  3ea71f6a00800000  data
  326  40e9167c4b7fffff  data
  327  bf4eaf81ffc00001  data
  328  3380000000000020  data
  329  966b1dca3c4d2e04  data
  32a  c252a6f900000805  data
  32b  aaaaaaaa4b800000  data
  32c  c168e5d1be3fc732  data
  32d  bcadddb03c0a49cb  data
  32e  1bbfb30a33800000  data
  32f  34000000c2ce9d56  data
  330  730000007f800000  data
  331  3dc447464f000000  data
  332  3df61b8a00000000  data
  333  041cf3a6ffff0000  data
  334  7f7fffffcf000000  data
  335  80000001beaed461  data
  336  3e7c95e9bebea65e  data
  337  be81dd55c3292c32  data
  338  416579f3c3645955  data
  339  2dfb0dfa34000000  data
  33a  0000ffff34000000  data
  33b  4b7fffffc025edb6  data
  33c  e5aeed5ec128631d  data
  33d  8000000133800000  data
  33e  ff7fffff7f800000  data
  33f  b380000055555555  data
  340  ffff0000aaaaaaaa  data
  341  7fc00000bc39cb57  data
  342  4021fe8e3f7ffffe  data
  343  aaaaaaaa00000000  data
  344  338000003f800001  data
  345  c13111c780800000  data
  346  3400000040000000  data
  347  c0537ee0ffff0000  data
  348  20439e6e34000000  data
  349  7fffffff34000000  data
  34a  c24b7e78530398bb  data
  34b  3f9f8fc000800000  data
  34c  c2ba485d4b7fffff  data
  34d  bf800000007fffff  data
  34e  3fc0000080000000  data
  34f  3cff76264b800000  data
  350  1e6d080c00001f03  data
  351  d1d3c2ec00000001  data
  352  00000080c0a4f711  data
  353  3f80000080000000  data
  354  1f800000e4c022ee  data
  355  33800001108d8e2e  data
  356  3f7fffff434ff645  data
  357  008000003fc00000  data
  358  3380000081348bb2  data
  359  bc5884df000000df  data
  35a  b380000057821198  data
  35b  3380000000800000  data
  35c  7fffffffc24f49a5  data
  35d  3dad845affffffff  data
  35e  0000000100000080  data
  35f  0100000140000000  data
  360  3f800000bf66b117  data
  361  3f7fffff3fe07f4e  data
  362  3f76c3d6be0735b7  data
  363  c0966d9dc0a7eae1  data
  364  808000003c4a0daa  data
  365  c0888b4d421ac367  data
  366  7300000080800000  data
  367  3f01e54a00800000  data
  368  c28d9d174b7ffffe  data
  369  b39eddc933800001  data
  36a  3e3536913f800001  data
  36b  c17242e273000000  data
  36c  3f8732d0b3800000  data
  36d  0000007f3f53ceee  data
  36e  c03ea801ff800000  data
  36f  ff80000042ff22b4  data
  370  437ee21540e87a75  data
  371  bff3a49800000020  data
  372  bed62091d28bad91  data
  373  b380000042359628  data
  374  20000000aaaaaaaa  data
  375  ffc00001cf000000  data
  376  3400000040000000  data
  377  bcb906e233800001  data
  378  4291b8870f8e5733  data
  379  7f80000055555555  data
  37a  338000017fffffff  data
  37b  0000000043128489  data
  37c  cf000000e70d07ef  data
  37d  bf06bcd4bf855350  data
  37e  008000004b7fffff  data
  37f  00000000388a8d80  data
  380  33800000be1c16db  data
  381  000000213dd0fa92  data
  382  000000e03f7fffff  data
  383  ff7fffff0611a0a4  data
  384  aaaaaaaa42d9999a  data
  385  c0f64b5580000001  data
  386  bc352ddb9930604a  data
  387  42040749cbbc071f  data
  388  b3800000c36f0e43  data
  389  b38000000000ffff  data
  38a  3380000000000020  data
  38b  b380000033800000  data
  38c  358ad2293dbfaa7d  data
  38d  000008054f000000  data
  38e  7fffffff3db45876  data
  38f  80000000b3800000  data
  390  3fc000003f800000  data
  391  80000000c0fe32e5  data
  392  000000e040000000  data
  393  1f800000f0000188  data
  394  3380000073000000  data
  395  000000001017fbbd  data
  396  be5b3a7c3dedecc8  data
  397  807fffff33800001  data
  398  162d608300000000  data
  399  000000013e3fbebc  data
  39a  807fffff2c42e889  data
  39b  4de5699740000001  data
  39c  434bde1700001f03  data
  39d  ff7fffff0000007f  data
  39e  0000ffffc29752f7  data
  39f  20000000413c82d6  data
  3a0  000000e01f800000  data
  3a1  4000000034000000  data
  3a2  3ddc6a1300000805  data
  3a3  1c6cde8bbe39474c  data
  3a4  cf0000007fffffff  data
  3a5  338000003f989ac7  data
  3a6  3fc00000bf9b1441  data
  3a7  338000004b800000  data
  3a8  00800001ff800000  data
  3a9  4b7fffff7fc00000  data
  3aa  3f80000080000001  data
  3ab  712225173f800002  data
  3ac  3d36ace5c30f42c0  data
  3ad  bf8000000000001f  data
  3ae  3f7fffff34000000  data
  3af  d123811d3c672e74  data
  3b0  bf5d976b3ea498fc  data
  3b1  c0096d6c007fffff  data
  3b2  3f80000334000000  data
  3b3  c21a6ef03f2b930b  data
  3b4  4b80000034000000  data
  3b5  7f800000421fff67  data
  3b6  bd354159c184374b  data
  3b7  338000007fc00000  data
  3b8  800000003f371882  data
  3b9  a072bdc100000080  data
  3ba  424ef2ce807fffff  data
  3bb  bcc74ac300000001  data
  3bc  c29723fe00000001  data
  3bd  429f9eb000001f03  data
  3be  3f800000ffc00001  data
  3bf  c2d8f83f33800000  data
  3c0  3d7fc7b740baff8e  data
  3c1  0000007fffffffff  data
  3c2  4b7fffff00000805  data
  3c3  7f7fffff00000001  data
  3c4  b380000000000001  data
  3c5  340000004b800000  data
  3c6  2000000033800000  data
  3c7  bd28300933800000  data
  3c8  008000007f800000  data
  3c9  41431dbbffff0000  data
  3ca  808000007f800000  data
  3cb  7f7fffffdc571091  data
  3cc  000000014b800000  data
  3cd  7f8000000000ffff  data
  3ce  33800001cf000000  data
  3cf  40d8b8bc7fc00000  data
  3d0  3f6cc5a33dc7e3d1  data
  3d1  3e80fd22bf0bb640  data
  3d2  3d0c97564f000000  data
  3d3  80000000c1d925b9  data
  3d4  705b6a8e34000000  data
  3d5  3f80000000000001  data
  3d6  00800001e7085e25  data
  3d7  3f7fffffa5f9527f  data
  3d8  4b7fffff80000001  data
  3d9  008000017fffffff  data
  3da  3c8cd5d8c186f1b2  data
  3db  3de1b00d3eb916cf  data
  3dc  40b261cb77baf2a8  data
  3dd  c0804b4f00000021  data
  3de  00000000000000e0  data
  3df  7f7fffffff7fffff  data
  3e0  0000ffff00000805  data
  3e1  4b7ffffe3fc00000  data
  3e2  400000003f800002  data
  3e3  3f7fffffd2298b00  data
  3e4  4f0000007f800000  data
  3e5  0000007f40729ca8  data
  3e6  55555555bda9a07e  data
  3e7  3400000000800001  data
  3e8  efa0872234000000  data
  3e9  3f80000300000080  data
  3ea  4085b9450000ffff  data
  3eb  9b3bc2320000001f  data
  3ec  bfca49a63f800001  data
  3ed  c01dcdb0000000df  data
  3ee  122c7400aaaaaaaa  data
  3ef  aaaaaaaa3f35642b  data
  3f0  3f800000f2a71174  data
  3f1  3f8000000000001f  data
  3f2  000000207fffffff  data
  3f3  0000001f416ffbd6  data
  3f4  4000000200000001  data
  3f5  3f8000027f800000  data
  3f6  ffffffff76d67c98  data
  3f7  000000013ddc45fd  data
  3f8  42e2621940000000  data
  3f9  0100000180000000  data
  3fa  4b80000000000000  data
  3fb  c335b6bdc325dae4  data
  3fc  0000080580000001  data
  3fd  40dfc90000800000  data
  3fe  000000dfc055b91f  data
  3ff  bf1f0b6a3e3d6dcf  data
