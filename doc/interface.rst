Spitfire-DSP tile interface
===========================

This document specifies what is seen at the ports, in the control and status
registers and in the instruction set of ``dsp_tile``. It is written to be
verified from: the testbench and the reference model in ``model/`` are built
from it alone.

The tile is a dual-PE SIMD floating-point DSP core. PE X and PE Y execute one
64-bit instruction in lockstep on their own register files. Two data address
generators drive a 64-bit data-memory (DM) bus and a 64-bit program-memory (PM)
bus. Each bus word carries one 32-bit word per PE: PE X uses bits 31:0 and
PE Y bits 63:32.

Ports
-----

Every port is synchronous to ``clk`` except ``rst_n`` and ``bist_start``.
Inputs are sampled on the rising edge and outputs change after it.

========================= ===== ====== ==============================================
Port                      Dir   Width  Function
========================= ===== ====== ==============================================
clk                       in    1      core clock, 800 MHz (1.25 ns)
rst_n                     in    1      reset, active low, asynchronous at the pin
fab_wr_valid              in    1      write-channel transfer offered
fab_wr_ready              out   1      write channel can accept a transfer
fab_wr_read               in    1      the transfer is a read request
fab_wr_addr               in    16     word address
fab_wr_data               in    64     write data (ignored for a read request)
fab_rd_valid              out   1      read-return word offered
fab_rd_ready              in    1      fabric accepts the read-return word
fab_rd_data               out   64     read-return data
evt_irq                   in    4      interrupt requests, rising edge
evt_halt                  in    1      halt request, level
evt_halted                out   1      core is halted
evt_event                 out   2      event pulses from the EVENT instruction
scan_en                   in    1      scan shift enable
scan_mode                 in    1      scan test mode
scan_in                   in    12     scan chain inputs
scan_out                  out   12     scan chain outputs, low unless scan_mode
bist_start                in    1      memory BIST start, asynchronous, rising edge
bist_done                 out   1      the last BIST run has completed
bist_fail                 out   1      the last completed BIST run found a fault
========================= ===== ====== ==============================================

A transfer takes place on each rising edge where valid and ready are both high.
``fab_wr_ready`` may depend on nothing but internal state. ``fab_rd_data`` is
held while ``fab_rd_valid`` is high and ``fab_rd_ready`` is low.

Address map
-----------

Addresses are 16-bit word addresses on the fabric port. Every word is 64 bits.

=============== ============================ ======================================
Range           Contents                     Notes
=============== ============================ ======================================
0x0000-0x07FF   DM, 8 banks of 256 words     bank = address bits 10:8
0x1000-0x13FF   PM, 4 banks of 256 words     bank = address bits 9:8
0xF000-0xF00F   control and status registers see below
other           unmapped                     write ignored, read returns 0, BADADDR
=============== ============================ ======================================

The core addresses DM with an 11-bit word address and PM with a 10-bit word
address. The address generators produce 16 bits, and the upper bits are
ignored.

Control and status registers
----------------------------

A write to a register is a configuration packet. The core registers are read
as 64-bit words, and unused bits read as zero.

======= ============= ====== ==================================================
Address Name          Access Function
======= ============= ====== ==================================================
0xF000  RUN           W      start the halted core at PM address data[9:0]
0xF001  HALT          W      halt the core (any data)
0xF002  BIST_START    W      start memory BIST (any data)
0xF004  CORE_STATUS   R      see below
0xF005  BIST_STATUS   R      see below
0xF006  ERROR         R/W    sticky error bits, a write of 1 clears a bit
0xF007  ID            R      data[31:0] = 0x53504954, data[39:32] = REG_ENTRIES
======= ============= ====== ==================================================

Words 0xF003 and 0xF008 to 0xF00F are unmapped. A read of RUN, HALT or
BIST_START returns 0, has no effect and sets no error bit.

CORE_STATUS

===== ==========================================================
Bits  Field
===== ==========================================================
0     halted
1     idle (an IDLE instruction waits for an interrupt)
2     interrupts enabled (IE)
7:4   interrupt mask (IMASK)
11:8  interrupts pending
25:16 PC: when halted, the address of the first instruction not issued
28:26 loop stack depth (0 to 4)
35:32 PC stack depth (0 to 8)
===== ==========================================================

BIST_STATUS

===== ==========================================================
Bits  Field
===== ==========================================================
0     done: the last run has completed (cleared when a run starts)
1     running
2     fail: any fail bit is set
29:16 fail bits, one per macro, valid when done
47:32 cycles taken by the last run, from start to done
===== ==========================================================

Fail bit assignment: bits 7:0 are DM banks 0 to 7, bits 11:8 are PM banks 0 to
3, bit 12 is the instruction-cache data array and bit 13 the tag array.

ERROR

===== ========== ==============================================================
Bit   Name       Set when
===== ========== ==============================================================
0     BISTDMA    a DM or PM transfer arrives while BIST runs
1     BADADDR    a transfer addresses an unmapped word or writes a read-only one
2     RUNBUSY    RUN is written while the core is not halted or BIST runs
3     BISTBUSY   BIST_START (packet or pin) arrives while the core is not
                 halted or BIST already runs
4     PCSTACK    the PC stack overflows or underflows
5     LOOPSTACK  the loop stack overflows or underflows
===== ========== ==============================================================

Fabric transfers
----------------

The write channel accepts one transfer a cycle while its two-entry request
queue has room and one of its four return slots is free. This holds for a
write as well, because ``fab_wr_ready`` cannot depend on the transfer offered.
At most four read requests are therefore outstanding. Requests are performed
in the order accepted, and read data returns in request order on the
read-return channel. A read that follows a write to the same address returns
the written data.

A DM or PM transfer waits for a free cycle of its bank. The core has priority,
and a transfer that has waited four cycles takes the next cycle of its bank
and stalls the core for that cycle. A write to PM clears the instruction-cache
valid bit of the line that its address indexes.

While BIST runs, a DM or PM transfer completes at once without touching the
bank: a write is dropped, a read returns zero, and BISTDMA is set. CSR
transfers proceed as usual.

Boot load is a sequence of writes to PM and DM while the core is halted,
followed by a RUN packet.

Requests on one address or resource
-----------------------------------

================================================== ================================================
Case                                               Outcome
================================================== ================================================
core load or store and DMA to one bank, one cycle  core first, DMA waits (at most 4 cycles)
DMA write and core read to one address             order is free while the core runs; with the
                                                   core halted the write is complete before RUN
two core results to one register, one cycle        DM load, then PM load, then multiplier, then
                                                   ALU: the first named is written
fetch and PM data access, one cycle                PM data access takes the bus, the fetch is
                                                   served by the instruction cache
fetch misses the cache                             one stall cycle, the fetch reads the PM bank
                                                   and fills the line
PM write (DMA or core store) and cache fill,       the line is left invalid; the fetch still
same line, from the fill's read to its write       delivers the word that it read
BIST start while DMA transfers are queued          transfers queued before the start that have
                                                   not reached a bank complete as BISTDMA
BIST start while the core runs                     ignored, BISTBUSY
RUN while the core runs                            ignored, RUNBUSY
ERROR read accepted right behind a refused RUN or  the word returned has the refusal's bit
BIST_START packet                                  (RUNBUSY or BISTBUSY) set
ERROR read accepted right behind a DM or PM        the word returned has BISTDMA set
transfer that arrives while BIST runs
CORE_STATUS read accepted right behind a RUN       shows the core still halted
packet
RUN packet and a ``bist_start`` edge that is first the RUN acts, the BIST start is refused and
sampled at the clock edge that accepts the packet  sets BISTBUSY
or at any later edge
RUN packet and a ``bist_start`` edge that is first BIST runs, the RUN is refused and sets
sampled one or more edges before the edge that     RUNBUSY
accepts the packet
BIST_START packet and RUN packet, back to back or  the first accepted acts, the second is refused
one cycle apart                                    and sets its own bit (BISTBUSY or RUNBUSY)
BIST_START packet accepted at edge *E* and a       one run starts, with no error
``bist_start`` edge first sampled at *E*
BIST_START packet and a ``bist_start`` edge at     the later start finds BIST running and sets
any other spacing, during the first one's run      BISTBUSY
write of 1 to an ERROR bit in the cycle in which   the bit stays set
the bit is set again
halt (HALT packet or ``evt_halt``) that stops the  the interrupt goes first: the core halts with
fetch later than an interrupt is taken but no      CORE_STATUS.PC at the vector, IE and the
later than its vector fetch, also when the         pending bit clear and the return address
interrupt ends an IDLE wait                        pushed, and no handler instruction has issued
reset during a transfer                            see Reset
access to register n >= REG_ENTRIES                read returns 0, write is dropped
================================================== ================================================

The core and BIST never run together. The write channel accepts one packet a
cycle, so two packets never meet in one cycle. A RUN packet accepted at edge
*E* starts the core at edge *E* + 2, where ``evt_halted`` falls, and a
``bist_start`` edge first sampled at edge *P* starts BIST at edge *P* + 2,
behind the synchronizer. An edge sampled at *E* therefore reaches BIST in the
cycle in which the RUN acts, and the RUN has priority.

Reset
-----

``rst_n`` is synchronized with two flip-flops, so the reset acts on the second
rising edge after ``rst_n`` falls and ends on the second rising edge after it
rises. While the reset acts:

* ``fab_wr_ready`` and ``fab_rd_valid`` are low, from the first cycle in which
  the reset acts. No transfer is accepted or presented.
* Requests accepted but not yet performed and reads not yet returned are
  dropped. A write that was performed stays in memory.
* The core halts (``evt_halted`` high), the pipeline, PC stack and loop stack
  are cleared, the instruction-cache valid bits are cleared, IE and IMASK are
  cleared, and pending interrupts are dropped.
* BIST stops, and BIST_STATUS, ``bist_done`` and ``bist_fail`` clear. ERROR
  clears.
* An ``evt_irq`` or ``bist_start`` edge that arrives while the reset acts is
  lost.
* The address-generator registers clear to zero, and the PE flags clear.
* Memory contents and the PE register files keep their values. A register
  write that would land on the edge where the reset acts is dropped.

The fabric may offer a transfer in the first cycle after the reset ends, and
it is accepted.

Core execution
--------------

The core fetches from PM and issues one instruction per cycle. The PC is 10
bits wide, and sequential fetch wraps from 0x3FF to 0x000. Every cycle in
which the pipeline advances is an issue slot. A slot holds an instruction or is
empty. A taken branch leaves two empty slots, as does the entry to a loop whose
body has one or two instructions. A stall (a bank cycle taken by DMA, an
instruction-cache miss) freezes the whole pipeline and creates no slot.

Results are written after a fixed number of slots, counted from the slot of
the instruction that produces them. An instruction issued before then reads
the old value, so a register can be reused while an older value is still in
flight. There are no register interlocks.

================================ ============ ======================================
Result                           Delay, slots Visible to
================================ ============ ======================================
DM or PM load                    4            the instruction 4 slots later
multiplier                       3            the instruction 3 slots later
ALU and shifter, flags           2            the instruction 2 slots later
LDI to a PE register             2            the instruction 2 slots later
address-generator update, LDI    1            the next instruction
================================ ============ ======================================

When two results reach one register in one slot, the order of the table above
(DM load first, then PM load, multiplier, ALU, and LDI last) decides which is
written, and the other is dropped.

A store reads its data register in its own slot. A DM or PM access takes
place in the instruction's slot, so accesses to one bank are performed in
issue order.

Instructions are fetched three slots ahead of issue. A core store to PM
therefore changes the instructions issued four or more slots after it. The
instruction issued three slots after the store runs as it was when its fetch
hits the instruction cache, and as stored when the fetch misses and the
refill reads the bank after the store, so the order there is free. Code that
rewrites itself leaves at least three slots between the store and the
instruction that it changes.

Instruction format
------------------

Bits 63:61 give the type. Types 5 to 7 execute as NOP.

==== =========== ============================================================
Type Name        Function
==== =========== ============================================================
0    COMPUTE     multiplier and ALU (or shifter) operation, DM and PM transfer
1    LDI         immediate load to a PE register or an address-generator register
2    BRANCH      jump, call, return, return from interrupt
3    DO          loop setup
4    MISC        NOP, IDLE, HALT, EVENT, EI, DI, IMASK
==== =========== ============================================================

COMPUTE

======= ======== =========================================================
Bits    Field    Meaning
======= ======== =========================================================
60:57   cond     condition for the compute results of each PE
56:54   mop      multiplier operation
53:50   md       multiplier destination
49:46   ma       multiplier source A
45:42   mb       multiplier source B
41:37   aop      ALU or shifter operation
36:33   ad       ALU destination
32:29   aa       ALU source A
28:25   ab       ALU source B
24:23   dop      DM transfer: 0 none, 1 load, 2 store, 3 modify only
22:19   dreg     DM transfer register
18:17   di       DM address-generator set (I register)
16:15   dm       DM modify register (M register)
14:13   pop      PM transfer: 0 none, 1 load, 2 store, 3 modify only
12:9    preg     PM transfer register
8:7     pi       PM address-generator set
6:5     pm       PM modify register
4:0     -        zero
======= ======== =========================================================

Each PE evaluates ``cond`` on its own flags. When it is false, that PE writes
no multiplier or ALU result and keeps its flags. Transfers are not
conditional. A load writes ``dreg`` (or ``preg``) of both PEs, PE X from bits
31:0 of the word and PE Y from bits 63:32. A store writes PE X's register to
bits 31:0 and PE Y's to bits 63:32.

Multiplier operations (``mop``)

=== ====== ===================================================================
mop Name   Result
=== ====== ===================================================================
0   -      none
1   FMUL   FP32 product
2   MUL    low 32 bits of the product, signed
3   MULHS  high 32 bits of the 64-bit signed product
4   MULHU  high 32 bits of the 64-bit unsigned product
5   MULFR  1.31 fractional product: (a*b + 2^30) >> 31, saturated to 0x7FFFFFFF
6-7 -      none
=== ====== ===================================================================

The multiplier sets no flags.

ALU and shifter operations (``aop``). Flags: Z (zero), N (negative or less
than), V (overflow or unordered).

===== ====== ================================================ ================================
aop   Name   Result                                           Flags
===== ====== ================================================ ================================
0     -      none                                             unchanged
1     FADD   a + b                                            Z N V
2     FSUB   a - b                                            Z N V
3     FCMP   no write                                         Z: a = b, N: a < b, V: unordered
4     FABS   abs(a)                                           Z N, V = 0
5     FNEG   -a                                               Z N, V = 0
6     FIX    a to int32, toward zero, saturated               Z N V (V: saturated or NaN)
7     FLOAT  int32 a to FP32, rounded to nearest even         Z N, V = 0
8     FMIN   smaller of a and b (a when equal)                Z N V
9     FMAX   larger of a and b (a when equal)                 Z N V
16    ADD    a + b                                            Z N V
17    SUB    a - b                                            Z N V
18    CMP    no write                                         Z: a = b, N: a < b signed, V = 0
19    AND    a & b                                            Z N, V = 0
20    OR     a | b                                            Z N, V = 0
21    XOR    a ^ b                                            Z N, V = 0
22    MIN    signed minimum                                   Z N, V = 0
23    MAX    signed maximum                                   Z N, V = 0
24    ABS    signed absolute value, 0x80000000 stays          Z N V (V: a = 0x80000000)
25    PASS   a                                                Z N, V = 0
26    LSH    a shifted left by b[7:0] (signed), logical       Z N, V = 0
27    ASH    a shifted left by b[7:0] (signed), arithmetic    Z N, V = 0
28    ROT    a rotated left by b[4:0]                         Z N, V = 0
29    FEXT   (a >> b[4:0]) & ones(b[12:8]), zero-extended     Z N, V = 0
30    FDEP   (a & ones(b[12:8])) << b[4:0], zero elsewhere    Z N, V = 0
other -      none                                             unchanged
===== ====== ================================================ ================================

Left shifts of 32 or more give zero. Right shifts of 32 or more give zero
for LSH and the sign for ASH. ``ones(0)`` is 32 ones. For FP results Z means the result is a zero and N
that its sign is set and it is not a zero or NaN. For integer results N is bit
31.

FP32 arithmetic follows IEEE 754 binary32 with these exceptions, common on
DSPs. Subnormal inputs are read as zero of the same sign. A result whose
exponent after rounding to nearest even lies below the normal range is flushed
to zero of the same sign. Every NaN result is 0x7FC00000. Overflow gives
infinity. FADD and FSUB set V when the result is a NaN or overflows to
infinity. FABS and FNEG of a NaN give 0x7FC00000. FIX of a NaN gives 0x7FFFFFFF
with V set. FCMP, FMIN and FMAX treat -0 and +0 as equal. FMIN and FMAX of a
NaN give 0x7FC00000 with V set.

LDI

======= ======== =================================================================
Bits    Field    Meaning
======= ======== =================================================================
56:54   target   0 both PEs, 1 PE X, 2 PE Y, 3 DM generator, 4 PM generator,
                 5 DM bit-reverse enables, 6 PM bit-reverse enables, 7 none
53:50   index    PE register, or for a generator kind (53:52: 0 I, 1 M, 2 L, 3 B)
                 and set (51:50)
31:0    imm      immediate; generators take bits 15:0, enables bits 3:0
======= ======== =================================================================

LDI is unconditional and leaves the flags unchanged.

BRANCH

======= ======== =================================================================
Bits    Field    Meaning
======= ======== =================================================================
60:57   cond     condition, on PE X's flags
56:55   kind     0 JUMP, 1 CALL, 2 RETURN, 3 RTI
54      abort    a taken JUMP also pops the loop stack
9:0     target   PM address for JUMP and CALL
======= ======== =================================================================

CALL pushes its own address plus one onto the PC stack. RETURN and RTI pop
it, and RTI also sets IE. A CALL to a full stack jumps but its push is
dropped, and a RETURN or RTI on an empty stack goes to address 0x000. Both
set PCSTACK. A taken branch leaves two empty slots. A branch that
is not taken costs nothing.

Conditions (``cond``)

====== ====== =============
Code   Name   True when
====== ====== =============
0      ALWAYS always
1      EQ     Z
2      NE     not Z
3      LT     N
4      GE     not N
5      LE     N or Z
6      GT     not N and not Z
7      VS     V
8      VC     not V
9-15   NEVER  never
====== ====== =============

DO

======= ======== =================================================================
Bits    Field    Meaning
======= ======== =================================================================
47:32   count    iterations, 0 is taken as 1
9:0     end      address of the last instruction of the body
======= ======== =================================================================

The body starts at the instruction after the DO and ends at ``end``, which must
lie after the DO. The loop stack holds four loops. A loop of three or more
instructions costs no slot. A body of one or two instructions costs two empty
slots once, at loop entry. A DO that finds the stack full sets LOOPSTACK and
is ignored, so the body runs once, and it costs no slot. Nested loops must end at different
addresses, the inner one first.

An iteration is counted when the loop's end instruction issues, and the loop
leaves the loop stack when its end issues in the last iteration. A fetched end
that a taken branch, HALT or IDLE discards before it issues counts nothing. A
taken JUMP with abort pops the loop that it leaves, once. When the JUMP is
itself that loop's end in the last iteration, its issue has already removed
the loop, and the abort pops nothing more.

MISC

======= ======== =================================================================
Bits    Field    Meaning
======= ======== =================================================================
56:53   sub      0 NOP, 1 IDLE, 2 HALT, 3 EVENT, 4 EI, 5 DI, 6 IMASK, other NOP
3:0     arg      EVENT: pulse mask for evt_event[1:0]; IMASK: the new mask
======= ======== =================================================================

EVENT drives each ``evt_event`` bit set in ``arg`` high for one cycle. IDLE
stops issue until an enabled interrupt is pending, which is then taken and
returns to the next instruction of the program. For an IDLE that ends a loop
body with iterations left, that is the loop's top. HALT halts the core as a
HALT packet does, except that no instruction after the HALT issues, and
CORE_STATUS then shows the address after the HALT. A HALT at the end of a loop
body completes that iteration, and CORE_STATUS shows the address after the HALT
there as well, also with iterations left.

Address generators
------------------

Each generator holds four sets of 16-bit registers I (index), M (modify),
L (length) and B (base), and a 4-bit bit-reverse enable register. All clear at
reset. A COMPUTE instruction with a transfer (load, store or modify only) on
set i with modify register m generates an address and updates I[i], whether
or not its condition holds. The M register is chosen independently of the
set.

============== ========================= ===============================================
Mode           Address                   New I[i], modulo 2^16
============== ========================= ===============================================
linear         I[i]                      I[i] + M[m]
circular       I[i]                      t - L[i] if t >= B[i] + L[i], t + L[i] if
                                         t < B[i], t otherwise, with t = I[i] + M[m]
bit-reversed   B[i] + bit-reversal of    (I[i] + M[m]) AND (L[i] - 1)
               the low n bits of I[i]
============== ========================= ===============================================

A set is linear when L[i] is zero and its bit-reverse enable is clear,
circular when L[i] is not zero and the enable is clear, and bit-reversed when
the enable is set. In bit-reversed mode L[i] must be a power of two from 2 to
2048, and n = log2(L[i]). DM uses address bits 10:0 and PM bits 9:0.

In circular mode M[m] is signed, and t is the full sum of I[i] and M[m]. It is
compared with B[i] and B[i] + L[i] before the result is taken modulo 2^16. For
a buffer that lies within the 16-bit space (B[i] + L[i] <= 0x10000) and an
index inside it, the new index stays inside the buffer when abs(M[m]) <= L[i].

LDI to a generator register or to the enables takes effect for the next
instruction.

Interrupts
----------

A rising edge on ``evt_irq[k]``, first sampled at clock edge *S*, sets pending
bit k at *S* + 1. A pending interrupt is taken when IE is set and its mask bit
is set, the lowest k first. Taking it clears its pending bit and IE, pushes the
address of the first instruction not issued onto the PC stack, and fetches from
the vector, PM address 0x008 * (k + 1). With the PC stack full the interrupt is
still taken, and its push is dropped and sets PCSTACK as for a CALL. No handler
instruction issues until every write of the instructions issued before it has
landed. Code that reads a register inside the delay of a pending write must
therefore run with interrupts disabled. An interrupt is not taken while a
branch, DO or MISC instruction (type 2, 3 or 4) is between fetch and issue, or
once a halt has stopped the fetch. Handler code must not contain the end
address of a loop that is active when it runs.

When nothing blocks an interrupt, it is taken at *S* + 2, its vector is
fetched at *S* + 5 at the latest, and the handler's first instruction issues
at *S* + 7 at the latest. Each stall cycle adds one.

Halt and run
------------

A HALT packet, the HALT instruction or ``evt_halt`` high stop the fetch. The
instructions already fetched issue, every write in flight lands, and the core
then halts: ``evt_halted`` rises and CORE_STATUS.PC shows the first
instruction not issued. ``evt_halt`` held high keeps requesting a halt. A RUN
packet to a halted core, with no BIST running, starts it at the address that
the packet gives, with the PC stack and loop stack emptied. IE, IMASK and the
pending interrupts are kept through the halt and the RUN. The core is halted
after reset.

A HALT packet accepted at edge *E* stops the fetch from edge *E* + 2, when no
earlier request delays it, and ``evt_halt`` first sampled high at edge *H*
stops it from *H* + 1. ``evt_halted`` then rises at *E* + 7 or *H* + 6 at the
latest. Each stall cycle adds one.

A halt ends an IDLE wait. CORE_STATUS then shows the idle bit clear and PC at
the next instruction of the program after the IDLE.

Memory BIST
-----------

A BIST_START packet, or a rising edge on ``bist_start``, starts BIST when the
core is halted and no run is active. BIST runs March C- (w0; up r0 w1; up r1
w0; down r0 w1; down r1 w0; r0) on all 14 macros in parallel, once with a
solid background and once with a checkerboard (0x5555... on even addresses,
0xAAAA... on odd ones, inverted for the ones pass). The run takes fewer than
6,000 cycles. ``bist_done`` and ``bist_fail`` clear when a run starts and take
their new values when it ends, and change at no other time. Memory contents
are lost by a BIST run, and the instruction-cache valid bits are cleared.

Scan
----

With ``scan_mode`` high, each macro's read data is replaced by a register
that captures the macro's inputs, so that the logic around each macro is
controllable and observable. ``scan_en`` shifts the twelve chains from
``scan_in`` to ``scan_out``. Outside scan mode ``scan_out`` is low.
