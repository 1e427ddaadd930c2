// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c0000000000054  ldi dm i0 = 0x0054
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c4000000000082  ldi dm i1 = 0x0082
  045  20e400000000000a  ldi dm l1 = 0x000a
  046  20f4000000000080  ldi dm b1 = 0x0080
  047  20c80000000065d2  ldi dm i2 = 0x65d2
  048  20e8000000000008  ldi dm l2 = 0x0008
  049  20f80000000000c0  ldi dm b2 = 0x00c0
  04a  20cc0000000000e3  ldi dm i3 = 0x00e3
  04b  20ec000000000000  ldi dm l3 = 0x0000
  04c  20fc000000000000  ldi dm b3 = 0x0000
  04d  20d0000000000000  ldi dm m0 = 0x0000
  04e  20d400000000fffe  ldi dm m1 = 0xfffe
  04f  20d800000000fffe  ldi dm m2 = 0xfffe
  050  20dc00000000ffff  ldi dm m3 = 0xffff
  051  2140000000000004  ldi dm brev = 0x4
  052  210000000000034e  ldi pm i0 = 0x034e
  053  2120000000000000  ldi pm l0 = 0x0000
  054  2130000000000000  ldi pm b0 = 0x0000
  055  2104000000000383  ldi pm i1 = 0x0383
  056  2124000000000009  ldi pm l1 = 0x0009
  057  2134000000000380  ldi pm b1 = 0x0380
  058  210800000000156b  ldi pm i2 = 0x156b
  059  2128000000000020  ldi pm l2 = 0x0020
  05a  21380000000003c0  ldi pm b2 = 0x03c0
  05b  210c0000000003ea  ldi pm i3 = 0x03ea
  05c  212c000000000000  ldi pm l3 = 0x0000
  05d  213c000000000000  ldi pm b3 = 0x0000
  05e  211000000000ffff  ldi pm m0 = 0xffff
  05f  2114000000000002  ldi pm m1 = 0x0002
  060  211800000000fffe  ldi pm m2 = 0xfffe
  061  211c00000000ffff  ldi pm m3 = 0xffff
  062  2180000000000004  ldi pm brev = 0x4
  063  20400000109b798b  ldi x r0 = 0x109b798b
  064  2080000000000805  ldi y r0 = 0x00000805
  065  204400003f800001  ldi x r1 = 0x3f800001
  066  2084000000000080  ldi y r1 = 0x00000080
  067  2048000001000001  ldi x r2 = 0x01000001
  068  208800007fffffff  ldi y r2 = 0x7fffffff
  069  204c0000000000e0  ldi x r3 = 0x000000e0
  06a  208c0000bdceedba  ldi y r3 = 0xbdceedba
  06b  2050000080000000  ldi x r4 = 0x80000000
  06c  20900000807fffff  ldi y r4 = 0x807fffff
  06d  205400003f800001  ldi x r5 = 0x3f800001
  06e  20940000b3800000  ldi y r5 = 0xb3800000
  06f  20580000897620ca  ldi x r6 = 0x897620ca
  070  20980000ff800000  ldi y r6 = 0xff800000
  071  205c000042fc112f  ldi x r7 = 0x42fc112f
  072  209c00003ffd7920  ldi y r7 = 0x3ffd7920
  073  0000000000000000  nop
  074  0000000000000000  nop
  075  0000024000000000  cmp r0, r0
  076  20980000007fffff  ldi y r6 = 0x007fffff
  077  00585aa022000000  r6 = fmul r1, r6; r0 = xor r1, r1
  078  0000000000000000  nop
  079  20580000ffc00001  ldi x r6 = 0xffc00001
  07a  015c0f6e4d364660  r7 = mulfr r0, r3; r7 = ash r2, r6; dm[i3 += m0] = r6; pm[i0 += m3] = r3
  07b  20cc0000000000e8  ldi dm i3 = 0x00e8
  07c  01d05c0000002f80  r7 = pm[i3 += m0]
  07d  0c00008ca4002ae0  if gt: r6 = fabs r5; r5 = pm[i1 += m3]
  07e  00990b6286000000  r6 = mul r4, r2; r1 = ash r4, r3
  07f  0000006282a68000  fcmp r4, r1; r4 = dm[i3 += m1]
  080  00000042820060e0  r1 = fsub r4, r1; modify pm[i1 += m3]
  081  4000000000000084  jump 0x084
  082  00dcc40000b06020  r7 = mulhs r3, r1; r6 = dm[i0 += m0]; modify pm[i0 += m1]
  083  01404c000104ab60  r0 = mulfr r1, r3; dm[i2 += m1] = r0; r5 = pm[i2 += m3]
label1:
  084  4c80000000000146  if gt: call 0x146
  085  6000000400000089  do 0x089 count 4
  086  0000014a01808000  modify dm[i0 += m1]
  087  01598a4a26000000  r6 = mulfr r6, r2; cmp r1, r3
  088  015912a62103e020  r6 = mulfr r4, r4; r3 = xor r1, r0; dm[i1 += m3] = r0; modify pm[i0 += m1]
label2:
  089  119cca4060940000  if vc: cmp r3, r0; r2 = dm[i2 += m0]
  08a  10000000000022a0  if vc: r1 = pm[i1 += m1]
  08b  00c508c8a5828000  r1 = mulhs r4, r2; r4 = fix r5; modify dm[i1 += m1]
  08c  0000000001268000  dm[i3 += m1] = r4
  08d  0000000000aa0000  r5 = dm[i1 += m0]
  08e  0095c80000000000  r5 = mul r7, r2
  08f  10c9168042bb2f40  if vc: r2 = mulhs r4, r5; r0 = or r2, r1; r7 = dm[i1 += m2]; r7 = pm[i2 += m2]
  090  201c00003e60498d  ldi both r7 = 0x3e60498d
  091  00000242210bac20  cmp r1, r0; dm[i1 += m3] = r1; r6 = pm[i0 += m1]
  092  00545c0001314560  r5 = fmul r1, r7; dm[i0 += m2] = r6; pm[i2 += m3] = r2
  093  019c9c2e84000000  r7 = fadd r4, r2
  094  4a00000000000097  if le: jump 0x097
  095  0140c502c20027c0  r0 = mulfr r3, r1; r1 = fmin r6, r1; r3 = pm[i3 += m2]
  096  0600000000002c20  if lt: r6 = pm[i0 += m1]
label3:
  097  209400003fc00000  ldi y r5 = 0x3fc00000
  098  004901088334c800  r2 = fmul r4, r0; r4 = fmin r4, r1; dm[i2 += m1] = r6; pm[i0 += m0] = r4
  099  600000020000009b  do 0x09b count 2
  09a  0000000000b8a880  r7 = dm[i0 += m1]; r4 = pm[i1 += m0]
label4:
  09b  200c0000c2837b49  ldi both r3 = 0xc2837b49
  09c  20900000e941dc89  ldi y r4 = 0xe941dc89
  09d  0088000000bd8000  r2 = mul r0, r0; r7 = dm[i2 += m3]
  09e  1000000000000000  nop
  09f  60000002000000a0  do 0x0a0 count 2
label5:
  0a0  205c0000bf800000  ldi x r7 = 0xbf800000
  0a1  208c00003f800002  ldi y r3 = 0x3f800002
  0a2  21c000008f423bbb  ldi none
  0a3  60000000000000a4  do 0x0a4 count 0
label6:
  0a4  040003c40e002780  if ne: r2 = fdep r0, r7; r3 = pm[i3 += m0]
  0a5  fe515b63a177097d  nop (type 7)
  0a6  0055c2eea50b2340  r5 = fmul r7, r0; r7 = max r5, r2; dm[i1 += m2] = r1; r1 = pm[i2 += m2]
  0a7  60000001000000aa  do 0x0aa count 1
  0a8  0000008ac1870000  r5 = fabs r6; modify dm[i3 += m2]
  0a9  0000000000000000  nop
label7:
  0aa  049412c4ce80a5a0  if ne: r5 = mul r0, r4; r2 = min r6, r7; r0 = dm[i0 += m1]; r2 = pm[i3 += m1]
  0ab  025dce82c28b8000  if eq: r7 = fmul r7, r3; r1 = or r6, r1; r1 = dm[i1 += m3]
  0ac  00000128a12ca3a0  r4 = fmax r5, r0; dm[i2 += m1] = r5; r1 = pm[i3 += m1]
  0ad  204c0000000000e0  ldi x r3 = 0x000000e0
  0ae  015d93804cbc4d40  r7 = mulfr r6, r4; r0 = rot r2, r6; r7 = dm[i2 += m0]; pm[i2 += m2] = r6
  0af  011884c2e6000000  r6 = mulhu r2, r1; r1 = fix r7
  0b0  0c00000000002040  if gt: r0 = pm[i0 += m2]
  0b1  0051cc0000006100  r4 = fmul r7, r3; modify pm[i2 += m0]
  0b2  2114000000000003  ldi pm m1 = 0x0003
  0b3  0000000000920000  r2 = dm[i1 += m0]
  0b4  0089dc0000000000  r2 = mul r7, r7
  0b5  20cc0000000000e1  ldi dm i3 = 0x00e1
  0b6  0e4818e22519c120  if vs: r2 = fmul r0, r6; r1 = float r1; dm[i0 += m3] = r3; pm[i2 += m1] = r0
  0b7  20cc0000000000de  ldi dm i3 = 0x00de
  0b8  8100000000000000  nop
  0b9  60000000000000bc  do 0x0bc count 0
  0ba  0058c40000002180  r6 = fmul r3, r1; r0 = pm[i3 += m0]
  0bb  01041c0000000000  r1 = mulhu r0, r7
label8:
  0bc  0054dc00011d2c00  r5 = fmul r3, r7; dm[i2 += m2] = r3; r6 = pm[i0 += m0]
  0bd  0000000000002340  r1 = pm[i2 += m2]
  0be  000002a2e0000000  r1 = xor r7, r0
  0bf  2004000059cf2769  ldi both r1 = 0x59cf2769
  0c0  0758174e40870000  if lt: r6 = mulfr r0, r5; r7 = lsh r2, r0; r0 = dm[i3 += m2]
  0c1  00558c0000000000  r5 = fmul r6, r3
  0c2  0000002ace000000  r5 = fadd r6, r7
  0c3  0600000001030000  if lt: dm[i1 += m2] = r0
  0c4  015c17422a938000  r7 = mulfr r0, r5; r1 = lsh r1, r5; r2 = dm[i1 += m3]
  0c5  01d95e8242004920  r1 = or r2, r1; pm[i2 += m1] = r4
  0c6  0e89cc00010f4ee0  if vs: r2 = mul r7, r3; dm[i3 += m2] = r1; pm[i1 += m3] = r7
  0c7  0180492aef146100  r5 = fmax r7, r7; dm[i2 += m0] = r2; modify pm[i2 += m0]
  0c8  005c8c0001812140  r7 = fmul r2, r3; modify dm[i0 += m2]; r0 = pm[i2 += m2]
  0c9  111d106a8caaada0  if vc: r7 = mulhu r4, r4; fcmp r4, r6; r5 = dm[i1 += m1]; r6 = pm[i3 += m1]
  0ca  0000036a40004c80  r5 = ash r2, r0; pm[i1 += m0] = r6
  0cb  0400000000004460  if ne: pm[i0 += m3] = r2
  0cc  00000104249aaa40  r2 = fmin r1, r2; r3 = dm[i1 += m1]; r5 = pm[i0 += m2]
  0cd  60000003000000d0  do 0x0d0 count 3
  0ce  00000280e6a5a800  r0 = or r7, r3; r4 = dm[i2 += m3]; r4 = pm[i0 += m0]
  0cf  0000012a81150000  r5 = fmax r4, r0; dm[i2 += m2] = r2
label9:
  0d0  071cd24a65248000  if lt: r7 = mulhu r3, r4; cmp r3, r2; dm[i2 += m1] = r4
  0d1  44000000000000d6  if ne: jump 0x0d6
  0d2  0800000000000000  nop
  0d3  00cc4c0001878000  r3 = mulhs r1, r3; modify dm[i3 += m3]
  0d4  0d404fc8ca004c20  if gt: r0 = mulfr r1, r3; r4 = fdep r6, r5; pm[i0 += m1] = r6
  0d5  06000000012ca9c0  if lt: dm[i2 += m1] = r5; r4 = pm[i3 += m2]
label10:
  0d6  20440000aaaaaaaa  ldi x r1 = 0xaaaaaaaa
  0d7  018583a2030a8000  r1 = fext r0, r1; dm[i1 += m1] = r1
  0d8  005482ee8c000000  r5 = fmul r2, r0; r7 = max r4, r6
  0d9  0000036c64910000  r6 = ash r3, r2; r2 = dm[i0 += m2]
  0da  8000000000000000  nop
  0db  200800000000007f  ldi both r2 = 0x0000007f
  0dc  0098cc0000002c20  r6 = mul r3, r3; r6 = pm[i0 += m1]
  0dd  20840000000000e0  ldi y r1 = 0x000000e0
  0de  60000004000000e0  do 0x0e0 count 4
  0df  0051cd06480026c0  r4 = fmul r7, r3; r3 = fmin r2, r4; r3 = pm[i1 += m2]
label11:
  0e0  201400003f7fffff  ldi both r5 = 0x3f7fffff
  0e1  60000000000000e2  do 0x0e2 count 0
label12:
  0e2  0000000000004960  pm[i2 += m3] = r4
  0e3  0e4c4e060d1740a0  if vs: r3 = fmul r1, r3; r3 = add r0, r6; dm[i3 += m2] = r2; pm[i1 += m1] = r0
  0e4  201c00000000007f  ldi both r7 = 0x0000007f
  0e5  005554ac84000000  r5 = fmul r5, r5; r6 = fneg r4
  0e6  20000000ffff0000  ldi both r0 = 0xffff0000
  0e7  0040dce6ca004a80  r0 = fmul r3, r7; r3 = float r6; pm[i1 += m0] = r5
  0e8  000000000183a240  modify dm[i1 += m3]; r1 = pm[i0 += m2]
  0e9  20580000ffff0000  ldi x r6 = 0xffff0000
  0ea  000003cc8c000000  r6 = fdep r4, r6
  0eb  60000000000000ef  do 0x0ef count 0
  0ec  2084000033800000  ldi y r1 = 0x33800000
  0ed  0000036248b70000  r1 = ash r2, r4; r6 = dm[i3 += m2]
  0ee  010508ca69820000  r1 = mulhu r4, r2; r5 = fix r3; modify dm[i1 += m0]
label13:
  0ef  2080000000800001  ldi y r0 = 0x00800001
  0f0  000000000187c0a0  modify dm[i3 += m3]; pm[i1 += m1] = r0
  0f1  10888b622f3c0000  if vc: r2 = mul r2, r2; r1 = ash r1, r7; dm[i2 += m0] = r7
  0f2  20880000abeab89f  ldi y r2 = 0xabeab89f
  0f3  0a000000013761a0  if le: dm[i3 += m2] = r6; modify pm[i3 += m1]
  0f4  8120000000000000  nop
  0f5  2050000001000001  ldi x r4 = 0x01000001
  0f6  00000086e8002940  r3 = fabs r7; r4 = pm[i2 += m2]
  0f7  020000e8c6be2ae0  if eq: r4 = float r6; r7 = dm[i3 += m0]; r5 = pm[i1 += m3]
  0f8  0c5140246b83a780  if gt: r4 = fmul r5, r0; r2 = fadd r3, r5; modify dm[i1 += m3]; r3 = pm[i3 += m0]
  0f9  0000002a420061e0  r5 = fadd r2, r1; modify pm[i3 += m3]
  0fa  000002c4cd852840  r2 = min r6, r6; modify dm[i2 += m2]; r4 = pm[i0 += m2]
  0fb  000000eae5300000  r5 = float r7; dm[i0 += m0] = r6
  0fc  0000000000002740  r3 = pm[i2 += m2]
  0fd  018558aca0bf2940  r6 = fneg r5; r7 = dm[i3 += m2]; r4 = pm[i2 += m2]
  0fe  011953e02486a660  r6 = mulhu r5, r4; r0 = dm[i3 += m1]; r3 = pm[i0 += m3]
  0ff  0000000000bfaea0  r7 = dm[i3 += m3]; r7 = pm[i1 += m1]
  100  000002ae6e000000  r7 = xor r3, r7
  101  00d59e6acb838000  r5 = mulhs r6, r7; r5 = and r6, r5; modify dm[i1 += m3]
  102  0d449800009b0000  if gt: r1 = mulfr r2, r6; r3 = dm[i1 += m2]
  103  0150940000002ea0  r4 = mulfr r2, r5; r7 = pm[i1 += m1]
  104  201c00006fedc05f  ldi both r7 = 0x6fedc05f
  105  00000046e1310000  r3 = fsub r7, r0; dm[i0 += m2] = r6
  106  060000000115a160  if lt: dm[i2 += m3] = r2; r0 = pm[i2 += m3]
  107  004c9a6a84002de0  r3 = fmul r2, r6; r5 = and r4, r2; r6 = pm[i3 += m3]
  108  0095da4c2c002de0  r5 = mul r7, r6; cmp r1, r6; r6 = pm[i3 += m3]
  109  000003220783c820  r1 = pass r0; modify dm[i1 += m3]; pm[i0 += m1] = r4
  10a  20dc00000000ffff  ldi dm m3 = 0xffff
  10b  000003a60c840000  r3 = fext r0, r6; r0 = dm[i2 += m0]
  10c  000000ee44000000  r7 = float r2
  10d  0740500001868000  if lt: r0 = mulfr r1, r4; modify dm[i3 += m1]
  10e  2058000041a3c1e3  ldi x r6 = 0x41a3c1e3
  10f  000002060d130000  r3 = add r0, r6; dm[i1 += m2] = r2
  110  01d8880000000000  nop
  111  00000082609f0000  r1 = fabs r3; r3 = dm[i3 += m2]
  112  00000000009f0000  r3 = dm[i3 += m2]
  113  0044880001810000  r1 = fmul r2, r2; modify dm[i0 += m2]
  114  0000000000002640  r3 = pm[i0 += m2]
  115  000002a626000000  r3 = xor r1, r3
  116  200c0000000000df  ldi both r3 = 0x000000df
  117  0000000000ae2a60  r5 = dm[i3 += m0]; r5 = pm[i0 += m3]
  118  08000128c2000000  if ge: r4 = fmax r6, r1
  119  100000c8449b8000  if vc: r4 = fix r2; r3 = dm[i1 += m3]
  11a  00000082640040c0  r1 = fabs r3; pm[i1 += m2] = r0
  11b  00d01ba088000000  r4 = mulhs r0, r6; r0 = fext r4, r4
  11c  6000000500000121  do 0x121 count 5
  11d  0000030ce2000000  r6 = abs r7
  11e  6000000100000120  do 0x120 count 1
  11f  0400000000b18000  if ne: r6 = dm[i0 += m3]
label15:
  120  0000000000004920  pm[i2 += m1] = r4
label14:
  121  2090000080000000  ldi y r4 = 0x80000000
  122  01cdd40000006040  modify pm[i0 += m2]
  123  060000660c006120  if lt: fcmp r0, r6; modify pm[i2 += m1]
  124  00c4c60a25200000  r1 = mulhs r3, r1; r5 = add r1, r2; dm[i0 += m0] = r4
  125  06c54ba0c2002b80  if lt: r1 = mulhs r5, r2; r0 = fext r6, r1; r5 = pm[i3 += m0]
  126  0000000001390000  dm[i0 += m2] = r7
  127  015480000135c200  r5 = mulfr r2, r0; dm[i2 += m3] = r6; pm[i0 += m0] = r1
  128  4c0000000000012a  if gt: jump 0x12a
  129  080000ca6c000000  if ge: r5 = fix r3
label16:
  12a  0a000202a7840000  if le: r1 = add r5, r3; modify dm[i2 += m0]
  12b  2140000000000000  ldi dm brev = 0x0
  12c  20c0000000000700  ldi dm i0 = 0x0700
  12d  20d0000000000001  ldi dm m0 = 0x0001
  12e  20e0000000000000  ldi dm l0 = 0x0000
  12f  20f0000000000000  ldi dm b0 = 0x0000
  130  0000000001000000  dm[i0 += m0] = r0
  131  0000000001080000  dm[i0 += m0] = r1
  132  0000000001100000  dm[i0 += m0] = r2
  133  0000000001180000  dm[i0 += m0] = r3
  134  0000000001200000  dm[i0 += m0] = r4
  135  0000000001280000  dm[i0 += m0] = r5
  136  0000000001300000  dm[i0 += m0] = r6
  137  0000000001380000  dm[i0 += m0] = r7
  138  200c000000000001  ldi both r3 = 0x00000001
  139  2010000000000002  ldi both r4 = 0x00000002
  13a  0000000000000000  nop
  13b  0114cc0000000000  r5 = mulhu r3, r3
  13c  0294cc0000000000  if eq: r5 = mul r3, r3
  13d  0694d00000000000  if lt: r5 = mul r3, r4
  13e  0118cc0000000000  r6 = mulhu r3, r3
  13f  0e99100000000000  if vs: r6 = mul r4, r4
  140  0000000000000000  nop
  141  0000000000000000  nop
  142  0000028aac000000  r5 = or r5, r6
  143  0000000000000000  nop
  144  0000000001280000  dm[i0 += m0] = r5
  145  8040000000000000  halt
sub0:
  146  0510840001818000  if ne: r4 = mulhu r2, r1; modify dm[i0 += m3]
  147  000003620982a780  r1 = ash r0, r4; modify dm[i1 += m1]; r3 = pm[i3 += m0]
  148  408000000000014b  call 0x14b
  149  00000000008a28c0  r1 = dm[i1 += m0]; r4 = pm[i1 += m2]
  14a  4100000000000000  return
sub1:
  14b  120002a24aac0000  if never: r1 = xor r2, r5; r5 = dm[i2 += m0]
  14c  1000000000000000  nop
  14d  0c0002866b24af80  if gt: r3 = or r3, r5; dm[i2 += m1] = r4; r7 = pm[i3 += m0]
  14e  00c58e40228f20c0  r1 = mulhs r6, r3; cmp r1, r1; r1 = dm[i3 += m2]; r0 = pm[i1 += m2]
  14f  0000030ac6004c60  r5 = abs r6; pm[i0 += m3] = r6
  150  005c828ae6000000  r7 = fmul r2, r0; r5 = or r7, r3
  151  4100000000000000  return
  300  bf80000078d6ad79  data
  301  3f8000013fffffff  data
  302  40e2adb680000001  data
  303  3d66dcec7fffffff  data
  304  c1dc8fbf807fffff  data
  305  000000203f800000  data
  306  7f7fffffea9daf0e  data
  307  000000003ff7f655  data
  308  0000000099023532  data
  309  f777245f00800000  data
  30a  f5219ffb7fc00000  data
  30b  b38000003f800000  data
  30c  4f0000007545507e  data
  30d  3c8a21de0000001f  data
  30e  41fa34feff800000  data
  30f  4f00000000800001  data
  310  b3800000bf2df224  data
  311  00000001bc2cb53a  data
  312  afa700ad80800000  data
  313  400000007fffffff  data
  314  3380000040378392  data
  315  98d06cf380000001  data
  316  338000004b800000  data
  317  0000000080000000  data
  318  28f564a8bc6e7706  data
  319  000000e07fc00000  data
  31a  aaaaaaaadcc36c09  data
  31b  7fc0000000000000  data
  31c  0d83768133800000  data
  31d  25a5d6dd3f800000  data
  31e  0000001fc04fc312  data
  31f  ffc0000140b4e406  data
  320  3400000033800000  data
  321  73000000ff800000  data
  322  42c4d30f01000001  data
  323  807fffff3f7fffff  data
  324  000000010b227bb3  data
  325  4b8000004f000000  data
  326  b3ad715d7f800000  data
  327  6ef1d991befc78fa  data
  328  0000001fa899d779  data
  329  1f8000007fffffff  data
  32a  3d3ad99e34000000  data
  32b  c215ae3f00000000  data
  32c  bd895c6790f2a1bf  data
  32d  cf0000003ece5797  data
  32e  c0f3714e4b800000  data
  32f  f705b9f5bae876de  data
  330  3ca185917f800000  data
  331  bf574bf341cefa60  data
  332  b38000003f800001  data
  333  5555555540000000  data
  334  3dd9d221ff7fffff  data
  335  3fc0000000000080  data
  336  bdb072db00000000  data
  337  3380000042b76888  data
  338  3ceca3533f4ffb28  data
  339  33800001be9b3364  data
  33a  0000002100000020  data
  33b  400000005530375e  data
  33c  8df1b9b173000000  data
  33d  3d8dcbd64b7fffff  data
  33e  530b291a4347892b  data
  33f  000008054322a878  data
  340  0000008041f884c1  data
  341  b380000000000080  data
  342  0100000173000000  data
  343  34000000aaaaaaaa  data
  344  348ff4a27f800000  data
  345  000000211d0668ac  data
  346  4000000055555555  data
  347  3f80000100000001  data
  348  eafffeb340000000  data
  349  bcd29bd24b800001  data
  34a  000008053f5df4c6  data
  34b  55555555ff800000  data
  34c  000000df80000000  data
  34d  0100000133800001  data
  34e  41801ff734000000  data
  34f  ffffffff05cb6e17  data
  350  c12d2ab53f800000  data
  351  0e49d8f800000001  data
  352  b3800000e2e24bf5  data
  353  3f4d0c1ebce2b498  data
  354  0000ffff4f000000  data
  355  0797e98700800001  data
  356  0000000100000080  data
  357  b380000042be1cb0  data
  358  7fc000007f800001  data
  359  b380000001000001  data
  35a  00800000c279861f  data
  35b  bfef71a73f7fffff  data
  35c  3f83ce3c80000001  data
  35d  000000df432b24fc  data
  35e  008000013d5540e6  data
  35f  4b8000007f18b71f  data
  360  73000000cf000000  data
  361  338000004284bfa8  data
  362  800000010000ffff  data
  363  00000001f51fa9ff  data
  364  3f710639000000e0  data
  365  01000001413cd7df  data
  366  807fffff3fceaaff  data
  367  000000217f800001  data
  368  bda342a256d85bde  data
  369  41773ec0ffff0000  data
  36a  40f8bcdb00000805  data
  36b  b38000007f800001  data
  36c  bfd2ba253f3f4924  data
  36d  50846c35e287e30f  data
  36e  b3800000beca9868  data
  36f  4f000000f457f25a  data
  370  f070ff033fc00000  data
  371  f3411c1bff7fffff  data
  372  bf800000c066d571  data
  373  0cc3112840000000  data
  374  00000020b3800000  data
  375  3fb8f44e3cf8690a  data
  376  7f8000010000ffff  data
  377  340000004b7ffffe  data
  378  8000000100000080  data
  379  0000007fb3800000  data
  37a  73000000ff800000  data
  37b  3e5f89db3fc00000  data
  37c  4b7fffffbc5a0eef  data
  37d  3c7411db1d7e9fbe  data
  37e  aaaaaaaa33800000  data
  37f  4f96874a418493de  data
  380  c1e7068d7f7fffff  data
  381  7f7fffff0db0b0a7  data
  382  bcf8c1922845f032  data
  383  000000df8a17c4c7  data
  384  bece1d26e6db5304  data
  385  4000000220000000  data
  386  ff7fffff000000df  data
  387  0000080533800000  data
  388  c2c2995c4f000000  data
  389  fc7fc4a0435a4ae9  data
  38a  33800000627397a4  data
  38b  8000000080000000  data
  38c  bdb66b0f5ccb132b  data
  38d  bf800000152753d1  data
  38e  000000e080000000  data
  38f  3ed7ed80b3800000  data
  390  0000001f01000001  data
  391  00001f030000001f  data
  392  000000dfbcde6741  data
  393  bd7f35bdf7b47bfd  data
  394  c328c26cf2381962  data
  395  0000007f34000000  data
  396  0000008041c940ad  data
  397  bf1b71f2c2ecbfba  data
  398  00000020bc5c1e7c  data
  399  3c38171e4064b15f  data
  39a  3f7fffff33793349  data
  39b  7f800000bf863af7  data
  39c  c3653070ff7fffff  data
  39d  34000000bd78117b  data
  39e  0000000033800000  data
  39f  8000000033800001  data
  3a0  b781594e7fffffff  data
  3a1  af2b828d00000805  data
  3a2  0000ffff3ee183b7  data
  3a3  000000e0000000df  data
  3a4  34000000000000e0  data
  3a5  0000001fc2d66fe7  data
  3a6  ffc0000180000001  data
  3a7  ff7fffffb3800000  data
  3a8  bf8000004328b3d1  data
  3a9  ffffffff00800000  data
  3aa  3f8000023440c31b  data
  3ab  7f7fffffbc59b6ff  data
  3ac  4036f7ba00001f03  data
  3ad  c21313f33edc6fef  data
  3ae  bf8af4c400000000  data
  3af  151f781a34000000  data
  3b0  4000000031a6d88a  data
  3b1  bf38f04442380223  data
  3b2  b3800000c7dce4ac  data
  3b3  bf75221900000000  data
  3b4  4000000000000805  data
  3b5  3f7fffffff800000  data
  3b6  000000807f800001  data
  3b7  800000017f101879  data
  3b8  693acdee3f7ffffe  data
  3b9  4000000042740fb6  data
  3ba  5ac8aef6807fffff  data
  3bb  3cb0746e6909f097  data
  3bc  c0dee3a433800000  data
  3bd  c134d5ff7f800000  data
  3be  14772e38bc4c8811  data
  3bf  0000000034000000  data
  3c0  33800000c0de88ab  data
  3c1  000000204b7ffffd  data
  3c2  ffffffff3f7fffff  data
  3c3  c346c0783f800002  data
  3c4  000000017fc00000  data
  3c5  4f000000ffff0000  data
  3c6  c3487ebebb97b990  data
  3c7  7f800000a9334a6b  data
  3c8  4215cff93fc00000  data
  3c9  3f800000aaaaaaaa  data
  3ca  3fc00000007fffff  data
  3cb  3f800000671fa442  data
  3cc  3c004d074a097af8  data
  3cd  c04b9302d8764d04  data
  3ce  55555555ff7fffff  data
  3cf  340000003d0a4bfb  data
  3d0  000000e0beb77285  data
  3d1  007fffffc27b17aa  data
  3d2  0000000164f85413  data
  3d3  338000003f7fffff  data
  3d4  ff7fffff00800001  data
  3d5  b1f106b480000000  data
  3d6  338000003cbf9b80  data
  3d7  c25bf2624145b87a  data
  3d8  4b800001b3800000  data
  3d9  ffff0000d877cc98  data
  3da  3ca70c6600000805  data
  3db  800000004b800000  data
  3dc  000008053f800002  data
  3dd  33800000bd19e749  data
  3de  800000017fc00000  data
  3df  00800000aaaaaaaa  data
  3e0  bc63dc11b3800000  data
  3e1  00800000b3800000  data
  3e2  ffffffff00000001  data
  3e3  961480b400000001  data
  3e4  bf80000043315c51  data
  3e5  8000000041cc8eaa  data
  3e6  0000001f00001f03  data
  3e7  00001f0341e7be55  data
  3e8  c3052c783f7fffff  data
  3e9  ffffffffceadda32  data
  3ea  b3800000ffc00001  data
  3eb  c03979ff55555555  data
  3ec  007fffff415e831b  data
  3ed  000000213f800001  data
  3ee  800000001f800000  data
  3ef  7f7fffffffff0000  data
  3f0  3a31df2433800000  data
  3f1  3ca4248bffc00001  data
  3f2  000000dfc37f9e9f  data
  3f3  807fffff85425cae  data
  3f4  33800000000000e0  data
  3f5  0000080500000001  data
  3f6  8000000041223583  data
  3f7  000000000000001f  data
  3f8  434dc47a80000000  data
  3f9  3380000020000000  data
  3fa  1f800000ffffffff  data
  3fb  3c979529b3800000  data
  3fc  41495f2bb3800000  data
  3fd  8000000093eaca5c  data
  3fe  0100000134000000  data
  3ff  c26cb2a83f3b007b  data
