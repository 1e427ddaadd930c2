// written by model/gen_cases.py from the reference model, do not edit
start:
  040  80a0000000000000  di
  041  20c0000000000103  ldi dm i0 = 0x0103
  042  20d0000000000001  ldi dm m0 = 0x0001
  043  20e0000000000000  ldi dm l0 = 0x0000
  044  20f0000000000000  ldi dm b0 = 0x0000
  045  20c4000000000200  ldi dm i1 = 0x0200
  046  20d400000000ffc2  ldi dm m1 = 0xffc2
  047  20e4000000000000  ldi dm l1 = 0x0000
  048  20f4000000000000  ldi dm b1 = 0x0000
  049  2140000000000000  ldi dm brev = 0x0
  04a  2100000000000204  ldi pm i0 = 0x0204
  04b  2110000000000001  ldi pm m0 = 0x0001
  04c  2120000000000040  ldi pm l0 = 0x0040
  04d  2130000000000200  ldi pm b0 = 0x0200
  04e  2180000000000000  ldi pm brev = 0x0
  04f  2000000000000000  ldi both r0 = 0x00000000
  050  2004000000000000  ldi both r1 = 0x00000000
  051  2008000000000000  ldi both r2 = 0x00000000
  052  200c000000000000  ldi both r3 = 0x00000000
  053  2010000000000000  ldi both r4 = 0x00000000
  054  2014000000000000  ldi both r5 = 0x00000000
  055  8060000000000001  event 0x1
  056  6000008100000097  do 0x097 count 129
  057  0000002664802200  r3 = fadd r3, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  058  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  059  0048072640802200  r2 = fmul r0, r1; r3 = pass r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  05a  0048042a68802200  r2 = fmul r0, r1; r5 = fadd r3, r4; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  05b  0048072840802200  r2 = fmul r0, r1; r4 = pass r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  05c  0048042664802200  r2 = fmul r0, r1; r3 = fadd r3, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  05d  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  05e  0048042664802200  r2 = fmul r0, r1; r3 = fadd r3, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  05f  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  060  0048042664802200  r2 = fmul r0, r1; r3 = fadd r3, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  061  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  062  0048042664802200  r2 = fmul r0, r1; r3 = fadd r3, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  063  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  064  0048042664802200  r2 = fmul r0, r1; r3 = fadd r3, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  065  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  066  0048042664802200  r2 = fmul r0, r1; r3 = fadd r3, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  067  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  068  0048042664802200  r2 = fmul r0, r1; r3 = fadd r3, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  069  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  06a  0048042664802200  r2 = fmul r0, r1; r3 = fadd r3, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  06b  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  06c  0048042664802200  r2 = fmul r0, r1; r3 = fadd r3, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  06d  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  06e  0048042664802200  r2 = fmul r0, r1; r3 = fadd r3, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  06f  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  070  0048042664802200  r2 = fmul r0, r1; r3 = fadd r3, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  071  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  072  0048042664802200  r2 = fmul r0, r1; r3 = fadd r3, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  073  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  074  0048042664802200  r2 = fmul r0, r1; r3 = fadd r3, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  075  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  076  0048042664802200  r2 = fmul r0, r1; r3 = fadd r3, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  077  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  078  0048042664802200  r2 = fmul r0, r1; r3 = fadd r3, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  079  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  07a  0048042664802200  r2 = fmul r0, r1; r3 = fadd r3, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  07b  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  07c  0048042664802200  r2 = fmul r0, r1; r3 = fadd r3, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  07d  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  07e  0048042664802200  r2 = fmul r0, r1; r3 = fadd r3, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  07f  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  080  0048042664802200  r2 = fmul r0, r1; r3 = fadd r3, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  081  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  082  0048042664802200  r2 = fmul r0, r1; r3 = fadd r3, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  083  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  084  0048042664802200  r2 = fmul r0, r1; r3 = fadd r3, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  085  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  086  0048042664802200  r2 = fmul r0, r1; r3 = fadd r3, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  087  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  088  0048042664802200  r2 = fmul r0, r1; r3 = fadd r3, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  089  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  08a  0048042664802200  r2 = fmul r0, r1; r3 = fadd r3, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  08b  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  08c  0048042664802200  r2 = fmul r0, r1; r3 = fadd r3, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  08d  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  08e  0048042664802200  r2 = fmul r0, r1; r3 = fadd r3, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  08f  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  090  0048042664802200  r2 = fmul r0, r1; r3 = fadd r3, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  091  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  092  004804266480a200  r2 = fmul r0, r1; r3 = fadd r3, r2; r0 = dm[i0 += m1]; r1 = pm[i0 += m0]
  093  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  094  00480426652a0000  r2 = fmul r0, r1; r3 = fadd r3, r2; dm[i1 += m0] = r5
  095  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  096  0048042664802200  r2 = fmul r0, r1; r3 = fadd r3, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
body_end:
  097  0048042884802200  r2 = fmul r0, r1; r4 = fadd r4, r2; r0 = dm[i0 += m0]; r1 = pm[i0 += m0]
  098  0000002664000000  r3 = fadd r3, r2
  099  0000002884000000  r4 = fadd r4, r2
  09a  0000000000000000  nop
  09b  0000002a68000000  r5 = fadd r3, r4
  09c  0000000000000000  nop
  09d  00000000012a0000  dm[i1 += m0] = r5
  09e  8060000000000002  event 0x2
  09f  8040000000000000  halt
  200  be63e1f1be63e1f1  data
  201  be5cea46be5cea46  data
  202  bcd001dfbcd001df  data
  203  bd221139bd221139  data
  204  3bd9f2cb3bd9f2cb  data
  205  be50ca4cbe50ca4c  data
  206  3db1151b3db1151b  data
  207  3dfbe7813dfbe781  data
  208  3ca1891c3ca1891c  data
  209  bc40c5d3bc40c5d3  data
  20a  3c086da03c086da0  data
  20b  bcd2e8d0bcd2e8d0  data
  20c  be21a0bbbe21a0bb  data
  20d  be76d0a6be76d0a6  data
  20e  bb6bad19bb6bad19  data
  20f  3db14fc13db14fc1  data
  210  3c016bae3c016bae  data
  211  3b8e5d243b8e5d24  data
  212  bc04c94abc04c94a  data
  213  3e07740e3e07740e  data
  214  3c18d6113c18d611  data
  215  3cf434623cf43462  data
  216  3bd91b9d3bd91b9d  data
  217  bbc91461bbc91461  data
  218  3d6da3273d6da327  data
  219  3d4949c53d4949c5  data
  21a  3bf77f253bf77f25  data
  21b  bdfa9619bdfa9619  data
  21c  bd28171bbd28171b  data
  21d  be0838cabe0838ca  data
  21e  3e50a4093e50a409  data
  21f  be5629bfbe5629bf  data
  220  bd1f03eebd1f03ee  data
  221  bb9c2999bb9c2999  data
  222  bb10a583bb10a583  data
  223  be16edebbe16edeb  data
  224  3e2bab0b3e2bab0b  data
  225  3b6a93443b6a9344  data
  226  3dd671d33dd671d3  data
  227  3de0e2403de0e240  data
  228  3c6f59673c6f5967  data
  229  bce029b4bce029b4  data
  22a  3d8833ec3d8833ec  data
  22b  be0d225bbe0d225b  data
  22c  3de037e03de037e0  data
  22d  bd034253bd034253  data
  22e  3e444a1f3e444a1f  data
  22f  bb2d6d86bb2d6d86  data
  230  3d29cb123d29cb12  data
  231  bcf29ff8bcf29ff8  data
  232  bb2db87cbb2db87c  data
  233  bb36dce2bb36dce2  data
  234  be15d4ddbe15d4dd  data
  235  3c31ca303c31ca30  data
  236  bca1fa21bca1fa21  data
  237  bba0f05abba0f05a  data
  238  3b669a553b669a55  data
  239  3baad1003baad100  data
  23a  3c3919313c391931  data
  23b  3c7f6e463c7f6e46  data
  23c  bc14ea1bbc14ea1b  data
  23d  bdc58bb3bdc58bb3  data
  23e  bc9bcc2bbc9bcc2b  data
  23f  3e737f693e737f69  data
