// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c000000000005c  ldi dm i0 = 0x005c
  042  20e0000000000000  ldi dm l0 = 0x0000
  043  20f0000000000000  ldi dm b0 = 0x0000
  044  20c400000000008c  ldi dm i1 = 0x008c
  045  20e4000000000020  ldi dm l1 = 0x0020
  046  20f4000000000080  ldi dm b1 = 0x0080
  047  20c800000000c5cd  ldi dm i2 = 0xc5cd
  048  20e8000000000010  ldi dm l2 = 0x0010
  049  20f80000000000c0  ldi dm b2 = 0x00c0
  04a  20cc0000000000e8  ldi dm i3 = 0x00e8
  04b  20ec000000000000  ldi dm l3 = 0x0000
  04c  20fc000000000000  ldi dm b3 = 0x0000
  04d  20d000000000ffff  ldi dm m0 = 0xffff
  04e  20d4000000000002  ldi dm m1 = 0x0002
  04f  20d800000000ffff  ldi dm m2 = 0xffff
  050  20dc000000000003  ldi dm m3 = 0x0003
  051  2140000000000004  ldi dm brev = 0x4
  052  210000000000035f  ldi pm i0 = 0x035f
  053  2120000000000000  ldi pm l0 = 0x0000
  054  2130000000000000  ldi pm b0 = 0x0000
  055  2104000000000381  ldi pm i1 = 0x0381
  056  2124000000000010  ldi pm l1 = 0x0010
  057  2134000000000380  ldi pm b1 = 0x0380
  058  210800000000ce7a  ldi pm i2 = 0xce7a
  059  2128000000000004  ldi pm l2 = 0x0004
  05a  21380000000003c0  ldi pm b2 = 0x03c0
  05b  210c0000000003ee  ldi pm i3 = 0x03ee
  05c  212c000000000000  ldi pm l3 = 0x0000
  05d  213c000000000000  ldi pm b3 = 0x0000
  05e  2110000000000000  ldi pm m0 = 0x0000
  05f  211400000000fffd  ldi pm m1 = 0xfffd
  060  2118000000000002  ldi pm m2 = 0x0002
  061  211c00000000fffe  ldi pm m3 = 0xfffe
  062  2180000000000004  ldi pm brev = 0x4
  063  2040000080000000  ldi x r0 = 0x80000000
  064  208000007fc00000  ldi y r0 = 0x7fc00000
  065  20440000ee806dc8  ldi x r1 = 0xee806dc8
  066  208400004b7fffff  ldi y r1 = 0x4b7fffff
  067  204800000000ffff  ldi x r2 = 0x0000ffff
  068  208800003f800002  ldi y r2 = 0x3f800002
  069  204c0000db88b240  ldi x r3 = 0xdb88b240
  06a  208c0000bd6a2967  ldi y r3 = 0xbd6a2967
  06b  2050000041d1536a  ldi x r4 = 0x41d1536a
  06c  20900000c30031fd  ldi y r4 = 0xc30031fd
  06d  20540000c2e000d8  ldi x r5 = 0xc2e000d8
  06e  2094000041bdaed4  ldi y r5 = 0x41bdaed4
  06f  2058000000000000  ldi x r6 = 0x00000000
  070  20980000c026ca42  ldi y r6 = 0xc026ca42
  071  205c000000001f03  ldi x r7 = 0x00001f03
  072  209c0000bd9fef85  ldi y r7 = 0xbd9fef85
  073  0000000000000000  nop
  074  0000000000000000  nop
  075  0000024000000000  cmp r0, r0
  076  210c0000000003e8  ldi pm i3 = 0x03e8
  077  0000000000bfae60  r7 = dm[i3 += m3]; r7 = pm[i0 += m3]
  078  205000003cfc51e9  ldi x r4 = 0x3cfc51e9
  079  4c0000000000007b  if gt: jump 0x07b
  07a  000000448585e120  r2 = fsub r4, r2; modify dm[i2 += m3]; modify pm[i2 += m1]
label1:
  07b  08000000000040a0  if ge: pm[i1 += m1] = r0
  07c  00550800011b6120  r5 = fmul r4, r2; dm[i1 += m2] = r3; modify pm[i2 += m1]
  07d  0119dae2a4ac61a0  r6 = mulhu r7, r6; r1 = max r5, r2; r5 = dm[i2 += m0]; modify pm[i3 += m1]
  07e  0000000000000000  nop
  07f  0000000000a50000  r4 = dm[i2 += m2]
  080  0090840000000000  r4 = mul r2, r1
  081  01955ee804006140  r4 = max r0, r2; modify pm[i2 += m2]
  082  21c000001c9a627f  ldi none
  083  2104000000000380  ldi pm i1 = 0x0380
  084  000000eeed810000  r7 = float r7; modify dm[i0 += m2]
  085  f83a4a9565c95cdf  nop (type 7)
  086  00000106c4002f20  r3 = fmin r6, r2; r7 = pm[i2 += m1]
  087  0048d708c4b32a00  r2 = fmul r3, r5; r4 = abs r6; r6 = dm[i1 += m2]; r5 = pm[i0 += m0]
  088  520000000000008c  if never: jump 0x08c
  089  00544c0000000000  r5 = fmul r1, r3
  08a  0389938c0e0060c0  if eq: r6 = rot r0, r7; modify pm[i1 += m2]
  08b  0041840000000000  r0 = fmul r6, r1
label2:
  08c  000003460f0520a0  r3 = lsh r0, r7; dm[i2 += m2] = r0; r0 = pm[i1 += m1]
  08d  6000000300000092  do 0x092 count 3
  08e  000000c4cd830000  r2 = fix r6; modify dm[i1 += m2]
  08f  6000000100000091  do 0x091 count 1
  090  0fc1dfc4e4002080  if vs: r2 = fdep r7, r2; r0 = pm[i1 += m0]
label4:
  091  000002c6840045e0  r3 = min r4, r2; pm[i3 += m3] = r2
label3:
  092  069854a2608b8000  if lt: r6 = mul r1, r5; r1 = fneg r3; r1 = dm[i1 += m3]
  093  204c00000000007f  ldi x r3 = 0x0000007f
  094  00000000009724e0  r2 = dm[i3 += m2]; r2 = pm[i1 += m3]
  095  0000004626002180  r3 = fsub r1, r3; r0 = pm[i3 += m0]
  096  0088c484c0b92000  r2 = mul r3, r1; r2 = fabs r6; r7 = dm[i0 += m2]; r0 = pm[i0 += m0]
  097  520000000000009a  if never: jump 0x09a
  098  04000140c7048000  if ne: dm[i2 += m1] = r0
  099  0000000001850000  modify dm[i2 += m2]
label5:
  09a  0181820ac0870000  r5 = add r6, r0; r0 = dm[i3 += m2]
  09b  0000002a04904ea0  r5 = fadd r0, r2; r2 = dm[i0 += m0]; pm[i1 += m1] = r7
  09c  0ac1100000bf0000  if le: r0 = mulhs r4, r4; r7 = dm[i3 += m2]
  09d  01944ca2c28fa700  r1 = fneg r6; r1 = dm[i3 += m3]; r3 = pm[i2 += m0]
  09e  0054dc8a209fc180  r5 = fmul r3, r7; r5 = fabs r1; r3 = dm[i3 += m3]; pm[i3 += m0] = r0
  09f  01c4580001832f80  modify dm[i1 += m2]; r7 = pm[i3 += m0]
  0a0  0000010c24002e20  r6 = fmin r1, r2; r7 = pm[i0 += m1]
  0a1  00c95b22c71e8000  r2 = mulhs r5, r6; r1 = pass r6; dm[i3 += m1] = r3
  0a2  019198ac6c8220a0  r6 = fneg r3; r0 = dm[i1 += m0]; r0 = pm[i1 += m1]
  0a3  031d014682990000  if eq: r7 = mulhu r4, r0; r3 = dm[i0 += m2]
  0a4  0000000000990000  r3 = dm[i0 += m2]
  0a5  011d942088952440  r7 = mulhu r6, r5; r0 = fadd r4, r4; r2 = dm[i2 += m2]; r2 = pm[i0 += m2]
  0a6  01099820c6000000  r2 = mulhu r6, r6; r0 = fadd r6, r3
  0a7  00511000018527a0  r4 = fmul r4, r4; modify dm[i2 += m2]; r3 = pm[i3 += m1]
  0a8  0b4d950ca6000000  if le: r3 = mulfr r6, r5; r6 = fmin r5, r3
  0a9  0000000000002f20  r7 = pm[i2 += m1]
  0aa  000002ae6c000000  r7 = xor r3, r6
  0ab  201c0000424104ac  ldi both r7 = 0x424104ac
  0ac  20d400000000fffd  ldi dm m1 = 0xfffd
  0ad  209000003f7ffffe  ldi y r4 = 0x3f7ffffe
  0ae  4a000000000000b2  if le: jump 0x0b2
  0af  010c500000868000  r3 = mulhu r1, r4; r0 = dm[i3 += m1]
  0b0  01111c6ac4000000  r4 = mulhu r4, r7; fcmp r6, r2
  0b1  0185c0000184c9a0  modify dm[i2 += m1]; pm[i3 += m1] = r4
label6:
  0b2  01c41f80e80028c0  r0 = rot r7, r4; r4 = pm[i1 += m2]
  0b3  20100000561bdd34  ldi both r4 = 0x561bdd34
  0b4  20140000ee29d956  ldi both r5 = 0xee29d956
  0b5  12000000010f4460  if never: dm[i3 += m2] = r1; pm[i0 += m3] = r2
  0b6  0000000001318000  dm[i0 += m3] = r6
  0b7  0b85840000a26160  if le: r4 = dm[i1 += m0]; modify pm[i2 += m3]
  0b8  005c4800009ce1e0  r7 = fmul r1, r2; r3 = dm[i2 += m1]; modify pm[i3 += m3]
  0b9  00000068ea004fe0  fcmp r7, r5; pm[i3 += m3] = r7
  0ba  0054c0a0c928a000  r5 = fmul r3, r0; r0 = fneg r6; dm[i0 += m1] = r5; r0 = pm[i0 += m0]
  0bb  0380dfc286b32100  if eq: r1 = fdep r4, r3; r6 = dm[i1 += m2]; r0 = pm[i2 += m0]
  0bc  02545800013aaf60  if eq: r5 = fmul r1, r6; dm[i1 += m1] = r7; r7 = pm[i2 += m3]
  0bd  0000010a8aad0000  r5 = fmin r4, r5; r5 = dm[i2 += m2]
  0be  000003c68e002360  r3 = fdep r4, r7; r1 = pm[i2 += m3]
  0bf  0041422447068000  r0 = fmul r5, r0; r2 = sub r2, r3; dm[i3 += m1] = r0
  0c0  0000000001260000  dm[i3 += m0] = r4
  0c1  0a00020c22840000  if le: r6 = add r1, r1; r0 = dm[i2 += m0]
  0c2  50000000000000c6  if vc: jump 0x0c6
  0c3  01509a6cacae8000  r4 = mulfr r2, r6; r6 = and r5, r6; r5 = dm[i3 += m1]
  0c4  01d8d30063130000  r0 = abs r3; dm[i1 += m2] = r2
  0c5  01dc426227018000  r1 = and r1, r3; dm[i0 += m3] = r0
label7:
  0c6  01044bc02d2b6080  r1 = mulhu r1, r2; r0 = fdep r1, r6; dm[i1 += m2] = r5; modify pm[i1 += m0]
  0c7  0244480000000000  if eq: r1 = fmul r1, r2
  0c8  60000004000000cd  do 0x0cd count 4
  0c9  01009400000026c0  r0 = mulhu r2, r5; r3 = pm[i1 += m2]
  0ca  60000003000000cc  do 0x0cc count 3
  0cb  200c000080000000  ldi both r3 = 0x80000000
label9:
  0cc  01d4dce22c0060e0  r1 = float r1; modify pm[i1 += m3]
label8:
  0cd  20180000807fffff  ldi both r6 = 0x807fffff
  0ce  0090140000000000  r4 = mul r0, r5
  0cf  20040000c20477c5  ldi both r1 = 0xc20477c5
  0d0  21c000001248567e  ldi none
  0d1  52000000000000d5  if never: jump 0x0d5
  0d2  000000e60cac8000  r3 = float r0; r5 = dm[i2 += m1]
  0d3  0101180000980000  r0 = mulhu r4, r6; r3 = dm[i0 += m0]
  0d4  00955ba80a002720  r5 = mul r5, r6; r4 = fext r0, r5; r3 = pm[i2 += m1]
label10:
  0d5  015050c40c000000  r4 = mulfr r1, r4; r2 = fix r0
  0d6  00cc1700c2000000  r3 = mulhs r0, r5; r0 = abs r6
  0d7  0000000000002700  r3 = pm[i2 += m0]
  0d8  000002a6ea000000  r3 = xor r7, r5
  0d9  200c000052c805b5  ldi both r3 = 0x52c805b5
  0da  00411c0000b52da0  r0 = fmul r4, r7; r6 = dm[i2 += m2]; r6 = pm[i3 += m1]
  0db  000000accb81a8a0  r6 = fneg r6; modify dm[i0 += m3]; r4 = pm[i1 += m1]
  0dc  005d940000000000  r7 = fmul r6, r5
  0dd  1181c8ee229d2560  if vc: r7 = float r1; r3 = dm[i2 += m2]; r2 = pm[i2 += m3]
  0de  52000000000000e1  if never: jump 0x0e1
  0df  0000002aa2000000  r5 = fadd r5, r1
  0e0  004c802860000000  r3 = fmul r2, r0; r4 = fadd r3, r0
label11:
  0e1  0140172045852dc0  r0 = mulfr r0, r5; r0 = pass r2; modify dm[i2 += m2]; r6 = pm[i3 += m2]
  0e2  000002aeeb854040  r7 = xor r7, r5; modify dm[i2 += m2]; pm[i0 += m2] = r0
  0e3  60000001000000e8  do 0x0e8 count 1
  0e4  09d9480000a50000  if ge: r4 = dm[i2 += m2]
  0e5  0b1054c6a48e8000  if le: r4 = mulhu r1, r5; r3 = fix r5; r1 = dm[i3 += m1]
  0e6  0498d40001014300  if ne: r6 = mul r3, r5; dm[i0 += m2] = r0; pm[i2 += m0] = r1
  0e7  080000000080a880  if ge: r0 = dm[i0 += m1]; r4 = pm[i1 += m0]
label12:
  0e8  01c508ca40000000  r5 = fix r2
  0e9  20d800000000fffd  ldi dm m2 = 0xfffd
  0ea  005990e02e000000  r6 = fmul r6, r4; r0 = float r1
  0eb  09d4960846902c00  if ge: r4 = add r2, r3; r2 = dm[i0 += m0]; r6 = pm[i0 += m0]
  0ec  138cd80000880000  if never: r1 = dm[i0 += m0]
  0ed  211000000000fffe  ldi pm m0 = 0xfffe
  0ee  00408ccae6000000  r0 = fmul r2, r3; r5 = fix r7
  0ef  0c5d840001820000  if gt: r7 = fmul r6, r1; modify dm[i1 += m0]
  0f0  e1c073dad43fa386  nop (type 7)
  0f1  2050000000800001  ldi x r4 = 0x00800001
  0f2  60000005000000f7  do 0x0f7 count 5
  0f3  100001066aae0000  if vc: r3 = fmin r3, r5; r5 = dm[i3 += m0]
  0f4  60000003000000f6  do 0x0f6 count 3
  0f5  2008000000000000  ldi both r2 = 0x00000000
label14:
  0f6  0000034ec3320000  r7 = lsh r6, r1; dm[i1 += m0] = r6
label13:
  0f7  000000cea5282980  r7 = fix r5; dm[i0 += m0] = r5; r4 = pm[i3 += m0]
  0f8  01cc98ac612f0000  r6 = fneg r3; dm[i3 += m2] = r5
  0f9  0000000000002720  r3 = pm[i2 += m1]
  0fa  000002a662000000  r3 = xor r3, r1
  0fb  200c000018303239  ldi both r3 = 0x18303239
  0fc  0bc05b486cb90000  if le: r4 = lsh r3, r6; r7 = dm[i0 += m2]
  0fd  0e00002a88000000  if vs: r5 = fadd r4, r4
  0fe  0090cd266a002560  r4 = mul r3, r3; r3 = fmax r3, r5; r2 = pm[i2 += m3]
  0ff  015d080000b68000  r7 = mulfr r4, r2; r6 = dm[i3 += m1]
  100  044558a404000000  if ne: r1 = fmul r5, r6; r2 = fneg r0
  101  4200000000000104  if eq: jump 0x104
  102  015dc4464e8c8000  r7 = mulfr r7, r1; r3 = fsub r2, r7; r1 = dm[i2 += m1]
  103  00505c000094e180  r4 = fmul r1, r7; r2 = dm[i2 += m1]; modify pm[i3 += m0]
label15:
  104  8000000000000000  nop
  105  0040080000002960  r0 = fmul r0, r2; r4 = pm[i2 += m3]
  106  4080000000000127  call 0x127
  107  0190040001290000  dm[i0 += m2] = r5
  108  0ed9c40001854ec0  if vs: r6 = mulhs r7, r1; modify dm[i2 += m2]; pm[i1 += m2] = r7
  109  0400000001302e60  if ne: dm[i0 += m0] = r6; r7 = pm[i0 += m3]
  10a  01d9d800013e0000  dm[i3 += m0] = r7
  10b  13849060800041a0  if never: fcmp r4, r0; pm[i3 += m1] = r0
  10c  2140000000000000  ldi dm brev = 0x0
  10d  20c0000000000700  ldi dm i0 = 0x0700
  10e  20d0000000000001  ldi dm m0 = 0x0001
  10f  20e0000000000000  ldi dm l0 = 0x0000
  110  20f0000000000000  ldi dm b0 = 0x0000
  111  0000000001000000  dm[i0 += m0] = r0
  112  0000000001080000  dm[i0 += m0] = r1
  113  0000000001100000  dm[i0 += m0] = r2
  114  0000000001180000  dm[i0 += m0] = r3
  115  0000000001200000  dm[i0 += m0] = r4
  116  0000000001280000  dm[i0 += m0] = r5
  117  0000000001300000  dm[i0 += m0] = r6
  118  0000000001380000  dm[i0 += m0] = r7
  119  200c000000000001  ldi both r3 = 0x00000001
  11a  2010000000000002  ldi both r4 = 0x00000002
  11b  0000000000000000  nop
  11c  0114cc0000000000  r5 = mulhu r3, r3
  11d  0294cc0000000000  if eq: r5 = mul r3, r3
  11e  0694d00000000000  if lt: r5 = mul r3, r4
  11f  0118cc0000000000  r6 = mulhu r3, r3
  120  0e99100000000000  if vs: r6 = mul r4, r4
  121  0000000000000000  nop
  122  0000000000000000  nop
  123  0000028aac000000  r5 = or r5, r6
  124  0000000000000000  nop
  125  0000000001280000  dm[i0 += m0] = r5
  126  8040000000000000  halt
sub0:
  127  00cc1a02aa000000  r3 = mulhs r0, r6; r1 = add r5, r5
  128  0184100000002220  r1 = pm[i0 += m1]
  129  408000000000012c  call 0x12c
  12a  000000ce2e002ac0  r7 = fix r1; r5 = pm[i1 += m2]
  12b  4100000000000000  return
sub1:
  12c  0e000000008b2280  if vs: r1 = dm[i1 += m2]; r1 = pm[i1 += m0]
  12d  018c528c6a92aca0  r6 = or r3, r5; r2 = dm[i1 += m1]; r6 = pm[i1 += m1]
  12e  0000038628000000  r3 = rot r1, r4
  12f  4100000000000000  return
  300  fa2204ce3d8e8dab  data
  301  0000080500000080  data
  302  ff8000007fffffff  data
  303  3fffffff3f800000  data
  304  f0d738ff3dc9f953  data
  305  be67190e2feb31fe  data
  306  273b1200bd0218d9  data
  307  0080000080000000  data
  308  bcc9fe953df3d190  data
  309  7f8000017fc00000  data
  30a  00000001bc4eee5a  data
  30b  34000000c2e7dcb9  data
  30c  ffc0000100000805  data
  30d  7fffffffe789c171  data
  30e  673d261000000000  data
  30f  00001f039fdd1e7f  data
  310  3380000000001f03  data
  311  3f8000014176dffd  data
  312  000000213f6c7f68  data
  313  bf1104b5807fffff  data
  314  08f7d9f2a97b94a3  data
  315  b3800000166cafee  data
  316  340000001f800000  data
  317  ff7fffff4b7fffff  data
  318  bd42d1dd3ffffffe  data
  319  730000008134fbd6  data
  31a  be75f85301000001  data
  31b  cf000000c25b14f6  data
  31c  0000002141ad876f  data
  31d  bcb4d8f234000000  data
  31e  86f0390d8d61d69b  data
  31f  7f800001bd745497  data
  320  0080000010eb8e9c  data
  321  000000df9ed55eb0  data
  322  a678807234000000  data
  323  0000007fcdbdf614  data
  324  ff7fffff3ea8dd7f  data
  325  c2103f0b4b800000  data
  326  33800000ff800000  data
  327  6adad3453faa8990  data
  328  bfc1abc440000000  data
  329  000000203e794dd8  data
  32a  80000000bc52ba27  data
  32b  008000012808eabc  data
  32c  c0acdc51be37f2e7  data
  32d  3f800001e3f130be  data
  32e  00800000b3800000  data
  32f  00000020c1741d4f  data
  330  40d28f4600000020  data
  331  3fffffff00000020  data
  332  008000000000007f  data
  333  3380000080800000  data
  334  b38000003f800003  data
  335  3c6ec4a24b800001  data
  336  7f7fffffb3800000  data
  337  4b7fffff00000020  data
  338  1851228980800000  data
  339  40000002c31bdffc  data
  33a  bfc5cc777f7fffff  data
  33b  40000000ffffffff  data
  33c  340000007f7fffff  data
  33d  be7494847fc00000  data
  33e  3f7fffff2d004b7f  data
  33f  0000000000000001  data
  340  bf800000bf00a9e2  data
  341  44debbaebe779f25  data
  342  0000000041a19dca  data
  343  430e9f725260aa2c  data
  344  4f000000c06074a5  data
  345  a48ac71c3f800000  data
  346  00001f0341480db1  data
  347  ffffffff42b8a83f  data
  348  00000020422b25a3  data
  349  aaaaaaaa00800000  data
  34a  807fffffffc00001  data
  34b  000008053fc00000  data
  34c  1f80000000800000  data
  34d  7e8ffd2d00000000  data
  34e  0000001f3f800003  data
  34f  be82a4d780000001  data
  350  33800000007fffff  data
  351  64f4fd553e448502  data
  352  007fffff3f800002  data
  353  bd35647b80800000  data
  354  4171b5377fc00000  data
  355  00001f03eb6a6ac7  data
  356  000000003ffffffe  data
  357  80000001b869ad1f  data
  358  3f8000037fffffff  data
  359  00000001bcb2c48a  data
  35a  80000001531923d5  data
  35b  00000001000000e0  data
  35c  000000205120cac1  data
  35d  00001f03ed74e36c  data
  35e  b380000000000020  data
  35f  be1dd5c91f800000  data
  360  808000003f800001  data
  361  3f800000cc5818d3  data
  362  c234aea97f7fffff  data
  363  34000000be9ea12e  data
  364  00800001bcc58dce  data
  365  ff7fffff00800000  data
  366  007fffffc364d049  data
  367  0000002100000000  data
  368  000000800000ffff  data
  369  bf80000073000000  data
  36a  1f800000c31baf17  data
  36b  65feb63500000080  data
  36c  c357786b36801842  data
  36d  4b7ffffe011726fc  data
  36e  34000000cf000000  data
  36f  3f79d85142987131  data
  370  7fc00000ff800000  data
  371  3d98b6c71f800000  data
  372  3f8000010000001f  data
  373  a3cec70101000001  data
  374  00800001ea10a331  data
  375  cfa9ba4eff7fffff  data
  376  82b1407c06924bc7  data
  377  414ba28e41ee125e  data
  378  bf1a0cda80000000  data
  379  bf80000000800000  data
  37a  7fffffffbd7c4a4b  data
  37b  ff8000004b7fffff  data
  37c  71d9b786b5c67dd8  data
  37d  007fffff3fc00000  data
  37e  32ad02e63f800000  data
  37f  008000014298db12  data
  380  ffc0000140000000  data
  381  1a264e1affffffff  data
  382  c04bc06bc1158be7  data
  383  c0d1e80280000001  data
  384  906636f08b26739e  data
  385  00001f033f7ffffe  data
  386  1f8000000000007f  data
  387  7f800000b4476fe0  data
  388  b380000073000000  data
  389  4016c8ae0004b574  data
  38a  aaaaaaaa3f83f387  data
  38b  3d33b18d3e3eaa68  data
  38c  bddd18fc3f800000  data
  38d  00800000b3800000  data
  38e  00000000c0d74aee  data
  38f  000000803f800002  data
  390  427c87a8ffffffff  data
  391  bd6aabc200000020  data
  392  000000014b7fffff  data
  393  bda487dc0000ffff  data
  394  00800001cf000000  data
  395  000000014b7fffff  data
  396  34000000007fffff  data
  397  807ffffff05a1727  data
  398  8000000001000001  data
  399  c10952ba33800000  data
  39a  000000e04b800000  data
  39b  ba246ad2bedc360f  data
  39c  3f7fffff00000080  data
  39d  7f80000080000000  data
  39e  3f80000100000000  data
  39f  0000000180800000  data
  3a0  0000ffff00000080  data
  3a1  c025c24e80000001  data
  3a2  bd75715c33800000  data
  3a3  000000e0d65a8a51  data
  3a4  000000213ccb0305  data
  3a5  3fa03cd10000001f  data
  3a6  000000013f7fffff  data
  3a7  3c17765520000000  data
  3a8  ffc000010000007f  data
  3a9  555555553fc00000  data
  3aa  4b7fffffbc1e0d6e  data
  3ab  c1e86c4f73000000  data
  3ac  bf36edccc0b5048e  data
  3ad  3e0d65bc1f800000  data
  3ae  3c06915aff800000  data
  3af  ffff00007fffffff  data
  3b0  3f800001ffffffff  data
  3b1  000000014088e939  data
  3b2  730000008c0bcaf2  data
  3b3  0000000000001f03  data
  3b4  4b7fffffc1c2c512  data
  3b5  3fc0000000000001  data
  3b6  00000080b3800000  data
  3b7  405053f280000000  data
  3b8  3f800003402be04a  data
  3b9  3380000034000000  data
  3ba  200000004562ea7b  data
  3bb  0000001f00000805  data
  3bc  414671bc01000001  data
  3bd  c0de37ed4c7a3c88  data
  3be  00000001ff7fffff  data
  3bf  2000000000000020  data
  3c0  ffc0000161c13156  data
  3c1  400000022c5577f1  data
  3c2  3c5ab17fc162c57c  data
  3c3  bea7cea800000000  data
  3c4  b380000073000000  data
  3c5  7f7fffff00000020  data
  3c6  3f7ffffec2f90f90  data
  3c7  4000000100800001  data
  3c8  0000001fffff0000  data
  3c9  3380000073000000  data
  3ca  4b80000040d34a3c  data
  3cb  3d3c72c8a85a8cb8  data
  3cc  aaaaaaaa4b7ffffe  data
  3cd  000000e000001f03  data
  3ce  338000003f800002  data
  3cf  0000ffff4b7ffffe  data
  3d0  96e6120380000000  data
  3d1  00000805beffd56c  data
  3d2  7f8000003e1a55a4  data
  3d3  4265517dd94ae855  data
  3d4  bd7f1bbbcf000000  data
  3d5  e909932dffc00001  data
  3d6  4b80000033800000  data
  3d7  c1842ac31da6a9b4  data
  3d8  3f7fffff4b7fffff  data
  3d9  b3c6a12f1f800000  data
  3da  00000020e39a0176  data
  3db  bf80000077480bb5  data
  3dc  422b3369000000e0  data
  3dd  ffff000040000000  data
  3de  0000002173000000  data
  3df  3380000080000000  data
  3e0  3fc000000000ffff  data
  3e1  b38000003e6c3658  data
  3e2  0000007f33800000  data
  3e3  bc7808993fbbd7ed  data
  3e4  4abd63e140db2927  data
  3e5  3d001efe66b6060c  data
  3e6  bfaeb1514b800000  data
  3e7  007fffffc175d50d  data
  3e8  1f800000eabe841b  data
  3e9  000000e0433c3a73  data
  3ea  41ea56fa7fc00000  data
  3eb  35cd317300800001  data
  3ec  34000000c2d8cc7e  data
  3ed  cf0000000000007f  data
  3ee  bc8ca62bc11e044a  data
  3ef  a15ad7a700800000  data
  3f0  8c3e4d5f31204df6  data
  3f1  3380000000001f03  data
  3f2  000000203e8de83f  data
  3f3  3bb9667e7f800001  data
  3f4  d4ac2940ff7fffff  data
  3f5  3c54014fbf80d2f3  data
  3f6  be0ac160bf800000  data
  3f7  a12b31ac4b800000  data
  3f8  3e628abf42262400  data
  3f9  1a602971c14472ea  data
  3fa  0000007fff7fffff  data
  3fb  3ced321e7f7fffff  data
  3fc  c2d19c2d00000001  data
  3fd  b38000004b800000  data
  3fe  00000021c0970962  data
  3ff  00000021678c60b5  data
