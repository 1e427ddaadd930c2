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
  068  208800003ea46800  ldi y r2 = 0x3ea46800
  069  204c0000db88b240  ldi x r3 = 0xdb88b240
  06a  208c0000c3158ad9  ldi y r3 = 0xc3158ad9
  06b  2050000041d1536a  ldi x r4 = 0x41d1536a
  06c  2090000000000000  ldi y r4 = 0x00000000
  06d  20540000c2e000d8  ldi x r5 = 0xc2e000d8
  06e  2094000040000000  ldi y r5 = 0x40000000
  06f  2058000000000000  ldi x r6 = 0x00000000
  070  20980000fcbb2597  ldi y r6 = 0xfcbb2597
  071  205c000000001f03  ldi x r7 = 0x00001f03
  072  209c00003e28d800  ldi y r7 = 0x3e28d800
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
  0ad  2090000041c78c00  ldi y r4 = 0x41c78c00
  0ae  50000000000000b1  if vc: jump 0x0b1
  0af  00c50c2a00000000  r1 = mulhs r4, r3; r5 = fadd r0, r0
  0b0  1200012c4312cc60  if never: r6 = fmax r2, r1; dm[i1 += m1] = r2; pm[i0 += m3] = r6
label6:
  0b1  8000000000000000  nop
  0b2  60000000000000b3  do 0x0b3 count 0
label7:
  0b3  00000000009fa1a0  r3 = dm[i3 += m3]; r0 = pm[i3 += m1]
  0b4  000000aee0a360e0  r7 = fneg r7; r4 = dm[i1 += m2]; modify pm[i1 += m3]
  0b5  0000000000a0a880  r4 = dm[i0 += m1]; r4 = pm[i1 += m0]
  0b6  50000000000000ba  if vc: jump 0x0ba
  0b7  12000000010f4460  if never: dm[i3 += m2] = r1; pm[i0 += m3] = r2
  0b8  004408cc82000000  r1 = fmul r0, r2; r6 = fix r4
  0b9  00000226aa910000  r3 = sub r5, r5; r2 = dm[i0 += m2]
label8:
  0ba  00498f266e8b0000  r2 = fmul r6, r3; r3 = pass r3; r1 = dm[i1 += m2]
  0bb  000002826e002b00  r1 = or r3, r7; r5 = pm[i2 += m0]
  0bc  205c00003f4a1775  ldi x r7 = 0x3f4a1775
  0bd  408000000000012c  call 0x12c
  0be  0000030420004220  r2 = abs r1; pm[i0 += m1] = r1
  0bf  0000008e48000000  r7 = fabs r2
  0c0  060003c2e4002000  if lt: r1 = fdep r7, r2; r0 = pm[i0 += m0]
  0c1  015888ac488caf80  r6 = mulfr r2, r2; r6 = fneg r2; r1 = dm[i2 += m1]; r7 = pm[i3 += m0]
  0c2  0fc457020a004760  if vs: r1 = abs r0; pm[i2 += m3] = r3
  0c3  0600038a28002620  if lt: r5 = rot r1, r4; r3 = pm[i0 += m1]
  0c4  0000000000000000  nop
  0c5  00d5c00001802c40  r5 = mulhs r7, r0; modify dm[i0 += m0]; r6 = pm[i0 += m2]
  0c6  0200012aa489a960  if eq: r5 = fmax r5, r2; r1 = dm[i0 += m3]; r4 = pm[i2 += m3]
  0c7  13058800000023e0  if never: r1 = mulhu r6, r2; r1 = pm[i3 += m3]
  0c8  12c40ec8eaa4a0c0  if never: r1 = mulhs r0, r3; r4 = min r7, r5; r4 = dm[i2 += m1]; r0 = pm[i1 += m2]
  0c9  00849520a40024a0  r1 = mul r2, r5; r0 = fmax r5, r2; r2 = pm[i1 += m1]
  0ca  50000000000000cf  if vc: jump 0x0cf
  0cb  0000000000006060  modify pm[i0 += m3]
  0cc  01009400000026c0  r0 = mulhu r2, r5; r3 = pm[i1 += m2]
  0cd  00000000012b8000  dm[i1 += m3] = r5
  0ce  13804400000060e0  if never: modify pm[i1 += m3]
label9:
  0cf  60000000000000d4  do 0x0d4 count 0
  0d0  00d490c8ef83a160  r5 = mulhs r2, r4; r4 = fix r7; modify dm[i1 += m3]; r0 = pm[i2 += m3]
  0d1  60000001000000d3  do 0x0d3 count 1
  0d2  2080000012ae8437  ldi y r0 = 0x12ae8437
label11:
  0d3  0a000124660020a0  if le: r2 = fmax r3, r3; r0 = pm[i1 += m1]
label10:
  0d4  0b01180000980000  if le: r0 = mulhu r4, r6; r3 = dm[i0 += m0]
  0d5  0000020648006160  r3 = add r2, r4; modify pm[i2 += m3]
  0d6  02d553c004000000  if eq: r5 = mulhs r5, r4; r0 = fdep r0, r2
  0d7  60000003000000db  do 0x0db count 3
  0d8  00c15e2c2f858000  r0 = mulhs r5, r7; r6 = sub r1, r7; modify dm[i2 += m3]
  0d9  200c000033800001  ldi both r3 = 0x33800001
  0da  00000028e0b80000  r4 = fadd r7, r0; r7 = dm[i0 += m0]
label12:
  0db  00c59882811c8000  r1 = mulhs r6, r6; r1 = fabs r4; dm[i2 += m1] = r3
  0dc  0195800000a30000  r4 = dm[i1 += m2]
  0dd  4080000000000127  call 0x127
  0de  2114000000000003  ldi pm m1 = 0x0003
  0df  01c45000000023c0  r1 = pm[i3 += m2]
  0e0  0000002aa2000000  r5 = fadd r5, r1
  0e1  0000000001238000  dm[i1 += m3] = r4
  0e2  4080000000000127  call 0x127
  0e3  0041400000002b40  r0 = fmul r5, r0; r5 = pm[i2 += m2]
  0e4  0000034c8c000000  r6 = lsh r4, r6
  0e5  00581608aab58000  r6 = fmul r0, r5; r4 = add r5, r5; r6 = dm[i2 += m3]
  0e6  009c500000000000  r7 = mul r1, r4
  0e7  00000000008e8000  r1 = dm[i3 += m1]
  0e8  205c000033800001  ldi x r7 = 0x33800001
  0e9  098148a2cc000000  if ge: r1 = fneg r6
  0ea  8000000000000000  nop
  0eb  01c508ca40000000  r5 = fix r2
  0ec  20d800000000fffd  ldi dm m2 = 0xfffd
  0ed  005990e02e000000  r6 = fmul r6, r4; r0 = float r1
  0ee  09d4960846902c00  if ge: r4 = add r2, r3; r2 = dm[i0 += m0]; r6 = pm[i0 += m0]
  0ef  138cd80000880000  if never: r1 = dm[i0 += m0]
  0f0  211000000000fffe  ldi pm m0 = 0xfffe
  0f1  00408ccae6000000  r0 = fmul r2, r3; r5 = fix r7
  0f2  0c5d840001820000  if gt: r7 = fmul r6, r1; modify dm[i1 += m0]
  0f3  e1c073dad43fa386  nop (type 7)
  0f4  2050000000800001  ldi x r4 = 0x00800001
  0f5  60000005000000fa  do 0x0fa count 5
  0f6  100001066aae0000  if vc: r3 = fmin r3, r5; r5 = dm[i3 += m0]
  0f7  60000003000000f9  do 0x0f9 count 3
  0f8  2008000000000000  ldi both r2 = 0x00000000
label14:
  0f9  0000034ec3320000  r7 = lsh r6, r1; dm[i1 += m0] = r6
label13:
  0fa  000000cea5282980  r7 = fix r5; dm[i0 += m0] = r5; r4 = pm[i3 += m0]
  0fb  01cc98ac612f0000  r6 = fneg r3; dm[i3 += m2] = r5
  0fc  0000000000002720  r3 = pm[i2 += m1]
  0fd  000002a662000000  r3 = xor r3, r1
  0fe  200c000018303239  ldi both r3 = 0x18303239
  0ff  0bc05b486cb90000  if le: r4 = lsh r3, r6; r7 = dm[i0 += m2]
  100  0e00002a88000000  if vs: r5 = fadd r4, r4
  101  0090cd266a002560  r4 = mul r3, r3; r3 = fmax r3, r5; r2 = pm[i2 += m3]
  102  015d080000b68000  r7 = mulfr r4, r2; r6 = dm[i3 += m1]
  103  044558a404000000  if ne: r1 = fmul r5, r6; r2 = fneg r0
  104  4200000000000107  if eq: jump 0x107
  105  015dc4464e8c8000  r7 = mulfr r7, r1; r3 = fsub r2, r7; r1 = dm[i2 += m1]
  106  00505c000094e180  r4 = fmul r1, r7; r2 = dm[i2 += m1]; modify pm[i3 += m0]
label15:
  107  8000000000000000  nop
  108  0040080000002960  r0 = fmul r0, r2; r4 = pm[i2 += m3]
  109  4080000000000127  call 0x127
  10a  0190040001290000  dm[i0 += m2] = r5
  10b  0ed9c40001854ec0  if vs: r6 = mulhs r7, r1; modify dm[i2 += m2]; pm[i1 += m2] = r7
  10c  2140000000000000  ldi dm brev = 0x0
  10d  20c0000000000400  ldi dm i0 = 0x0400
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
  127  0000000000004640  pm[i0 += m2] = r3
  128  01d8546cec0021e0  fcmp r7, r6; r0 = pm[i3 += m3]
  129  408000000000012c  call 0x12c
  12a  0084d80000006100  r1 = mul r3, r6; modify pm[i2 += m0]
  12b  4100000000000000  return
sub1:
  12c  0345d400011e8000  if eq: r1 = mulfr r7, r5; dm[i3 += m1] = r3
  12d  0055500000000000  r5 = fmul r5, r4
  12e  000003c80e8845c0  r4 = fdep r0, r7; r1 = dm[i0 += m0]; pm[i3 += m2] = r2
  12f  005d9f224a000000  r7 = fmul r6, r7; r1 = pass r2
  130  00454148c6002b60  r1 = fmul r5, r0; r5 = pm[i2 += m3]
  131  4100000000000000  return
  300  c90f5611bfd2fc00  data
  301  c1e289e8aaaaaaaa  data
  302  3c12611cbd2a6c21  data
  303  4020236dffff0000  data
  304  80000001330b90e2  data
  305  340000007fc00000  data
  306  7f800001c12983bb  data
  307  3400000034000000  data
  308  8000000093cf83b0  data
  309  4217100033800000  data
  30a  673d261000000000  data
  30b  00001f039fdd1e7f  data
  30c  3380000000001f03  data
  30d  415368004176dffd  data
  30e  00000080000000df  data
  30f  42aa7b07418f475c  data
  310  3ddfe6d8ff800000  data
  311  3f80000134000000  data
  312  0672c65201000001  data
  313  bc4ee6a133800001  data
  314  3d43df0bff800000  data
  315  be3bd57f7fc00000  data
  316  3f800001e21492aa  data
  317  0080000143752849  data
  318  a891ee473f800000  data
  319  ffc00001ffc00001  data
  31a  3a5c8aed3c04d6de  data
  31b  4136762833800001  data
  31c  9e04061ebec9043a  data
  31d  00000805bdb56ed1  data
  31e  42d7f00043395d8b  data
  31f  c2103f0b4b800000  data
  320  33800000ff800000  data
  321  6adad3453faa8990  data
  322  bfc1abc440000000  data
  323  000000203e794dd8  data
  324  80000000bc52ba27  data
  325  008000012808eabc  data
  326  3400000034000000  data
  327  bd71ac00e3f130be  data
  328  ffc00001c0451443  data
  329  3f8000013ffffffe  data
  32a  7f800000c25b1bbc  data
  32b  000000013f7fffff  data
  32c  b3800000b3800000  data
  32d  4b7fffff3e0e7958  data
  32e  40000000007fffff  data
  32f  3380000040fc4c42  data
  330  ffffffffe4f1e83c  data
  331  431ee39e00000001  data
  332  cc70e091b3800000  data
  333  c1ea45b47fffffff  data
  334  00001f0340000001  data
  335  aab767a27fc00000  data
  336  00001f030000007f  data
  337  000000013cb7f000  data
  338  b380000000000000  data
  339  be779f25bf800000  data
  33a  41a19dca44debbae  data
  33b  5260aa2c00000000  data
  33c  c06074a534000000  data
  33d  c35f50004f000000  data
  33e  33800000ffc00001  data
  33f  316ce08234000000  data
  340  33800000807fffff  data
  341  aaaaaaaabce98c00  data
  342  807fffffffc00001  data
  343  000008053fc00000  data
  344  1f80000000800000  data
  345  7e8ffd2d00000000  data
  346  0000001f3f800003  data
  347  be82a4d780000001  data
  348  33800000007fffff  data
  349  4062040033800000  data
  34a  a43c4ddc8bb1e924  data
  34b  40a7894bb3800000  data
  34c  eb6a6ac7bfe2b400  data
  34d  429c680000001f03  data
  34e  3fc0000040000000  data
  34f  aaaaaaaa3f2197ce  data
  350  3fc000007f800001  data
  351  0000002034000000  data
  352  5120cac14122d400  data
  353  ed74e36c00000020  data
  354  0000002000001f03  data
  355  40000002bfbc8400  data
  356  3faf1225000000e0  data
  357  3d41ad9cbf800000  data
  358  42ec4b7d1f800000  data
  359  00000000ffc00001  data
  35a  428ba7637f800001  data
  35b  0100000100000021  data
  35c  ffff0000ffff0000  data
  35d  3f9ada173f800000  data
  35e  200000003f7fffff  data
  35f  6c7e7baf00000000  data
  360  00000000bde542da  data
  361  7fc000007fc00000  data
  362  5555555500800000  data
  363  cf000000c1d67000  data
  364  4298713134000000  data
  365  ff8000003f800000  data
  366  1f8000007fc00000  data
  367  0000001f33800000  data
  368  010000013f800001  data
  369  ea10a331a3cec701  data
  36a  ff7fffff00800001  data
  36b  06924bc7cfa9ba4e  data
  36c  3f7fffff41de5c00  data
  36d  55555555bff53cf1  data
  36e  338000001f800000  data
  36f  3d2ef0007f800001  data
  370  3c90b800ff800000  data
  371  5b05ee7b33800000  data
  372  7f7fffff4b7fffff  data
  373  000000807f080827  data
  374  43386c003f800000  data
  375  c04bc06bbf800000  data
  376  3400000080000001  data
  377  906636f08b26739e  data
  378  00001f033f7ffffe  data
  379  1f8000000000007f  data
  37a  7f800000b4476fe0  data
  37b  b380000073000000  data
  37c  4016c8ae0004b574  data
  37d  aaaaaaaa3f83f387  data
  37e  3f8000003e3eaa68  data
  37f  b38000003f800000  data
  380  00800000b3800000  data
  381  00000000c0d74aee  data
  382  000000803f800002  data
  383  427c87a8ffffffff  data
  384  bd6aabc200000020  data
  385  000000014b7fffff  data
  386  bda487dc0000ffff  data
  387  00800001cf000000  data
  388  000000014b7fffff  data
  389  34000000007fffff  data
  38a  807ffffff05a1727  data
  38b  8000000001000001  data
  38c  c10952ba33800000  data
  38d  000000e04b800000  data
  38e  ba246ad2bedc360f  data
  38f  3f7fffff00000080  data
  390  7f80000080000000  data
  391  3f80000100000000  data
  392  0000000180800000  data
  393  0000ffff00000080  data
  394  c025c24e80000001  data
  395  bd75715c33800000  data
  396  000000e0d65a8a51  data
  397  000000213ccb0305  data
  398  400000000000001f  data
  399  3f8000013fef2c00  data
  39a  3f800000bc3ec0e7  data
  39b  00000000ffffffff  data
  39c  4b7fffffc2b47000  data
  39d  c1e86c4f73000000  data
  39e  bf36edccc0b5048e  data
  39f  3e0d65bc1f800000  data
  3a0  3c06915aff800000  data
  3a1  ffff00007fffffff  data
  3a2  3f800001ffffffff  data
  3a3  0000000133800000  data
  3a4  730000008c0bcaf2  data
  3a5  0000000000001f03  data
  3a6  4b7fffff3f7fffff  data
  3a7  3fc0000000000001  data
  3a8  80000000bfafc800  data
  3a9  ecf3bfc700000001  data
  3aa  73000000a068d9ea  data
  3ab  4f00000000000021  data
  3ac  3d392144424d9ff1  data
  3ad  40000000ff7fffff  data
  3ae  400de800807fffff  data
  3af  ff7fffff34000000  data
  3b0  0000002000000001  data
  3b1  61c1315620000000  data
  3b2  2c5577f1ffc00001  data
  3b3  807fffff3fc23000  data
  3b4  0000080500800001  data
  3b5  7f800001b3800000  data
  3b6  3d9a2400bdc9deff  data
  3b7  b38000007f7fffff  data
  3b8  000000dfc1765000  data
  3b9  bee24ba040000002  data
  3ba  0000000180000001  data
  3bb  c1b5d40033800000  data
  3bc  4b7ffffeb3800000  data
  3bd  00001f03aaaaaaaa  data
  3be  c13b6c00000000e0  data
  3bf  b50aa53400000000  data
  3c0  00000020e431798f  data
  3c1  0000008057e11fe8  data
  3c2  c0d6d000000000df  data
  3c3  7f8000003e1a55a4  data
  3c4  b3800000d94ae855  data
  3c5  bd7f1bbbcf000000  data
  3c6  e909932dffc00001  data
  3c7  b3800000c1b33000  data
  3c8  bef228a280000000  data
  3c9  41676e2d80000000  data
  3ca  000000213f7fffff  data
  3cb  0080000100800001  data
  3cc  ffffffff33800000  data
  3cd  7f8000009caebe4d  data
  3ce  3dbb9000bcce0c00  data
  3cf  bec9ec0000000805  data
  3d0  33800000b3800000  data
  3d1  3fbbd7ed0000007f  data
  3d2  40db2927bc780899  data
  3d3  66b6060c4abd63e1  data
  3d4  4b800000b3800000  data
  3d5  c175d50dbfaeb151  data
  3d6  eabe841b007fffff  data
  3d7  433c3a731f800000  data
  3d8  7fc00000000000e0  data
  3d9  008000013f7ffffe  data
  3da  c2d8cc7e35cd3173  data
  3db  0000002141d98800  data
  3dc  b380000080800000  data
  3dd  ff800000bcadb935  data
  3de  bc2aa09d00800001  data
  3df  4269977900000001  data
  3e0  3fffffff7f7fffff  data
  3e1  ad254150deb8d18e  data
  3e2  4000000000000021  data
  3e3  aaaaaaaaffffffff  data
  3e4  808000001f800000  data
  3e5  bc44ef40ce185d2c  data
  3e6  730000003f800000  data
  3e7  4000000233800000  data
  3e8  800000003f800000  data
  3e9  4f000000ff7fffff  data
  3ea  c050f34b2cdd4e75  data
  3eb  c105c1e625456ba3  data
  3ec  b380000043616800  data
  3ed  000000214b800000  data
  3ee  00000021678c60b5  data
  3ef  049e4768c00844e0  data
  3f0  ff7fffffaaaaaaaa  data
  3f1  ff800000007fffff  data
  3f2  3380000179cbdcfc  data
  3f3  3f80000100800000  data
  3f4  338000007fc00000  data
  3f5  007fffff3f800001  data
  3f6  0000001f34000000  data
  3f7  007fffff3d6a405e  data
  3f8  bc207fe742c00cab  data
  3f9  bf54561840afe016  data
  3fa  bd9088003ce5b000  data
  3fb  ed3a572900000000  data
  3fc  9fa653773ca5aeb4  data
  3fd  008000003cd15c00  data
  3fe  6a255c1334000000  data
  3ff  0000002180000001  data
