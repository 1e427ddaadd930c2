Spitfire-DSP tile specification
===============================

The Spitfire-DSP tile is a dual-PE SIMD floating-point DSP core in ASAP7,
clocked at 800 MHz (1.25 ns). Two processing elements, PE X and PE Y, execute
one 64-bit horizontal instruction in lockstep, each on a separate register
file. Two data address generators drive a 64-bit data-memory (DM) bus and a
64-bit program-memory (PM) bus, and each bus carries one 32-bit word per PE per
cycle. The chip carries four tiles beside a host processor and a DMA fabric,
which reaches each tile over its fabric port. The tile is implemented flat, as
one level, with a planned 51,000 standard cells and 14 SRAM macros as placed.

Ports, control and status registers, instruction encodings and the outcome of
requests that meet on one address or resource are specified in
``doc/interface.rst``. That document is authoritative and its tables are not
repeated here.

The architecture follows published DSP designs. The SIMD pair in lockstep is
the arrangement of the second-generation SHARC and of the TigerSHARC
computation units ('TigerSHARC Sinks Teeth Into VLIW', sections
SHARC-Infested Waters and Two Sets of Teeth). Two address generators with
modulo and bit-reversed addressing feeding two data buses follow the same
article, section Voracious Data Appetite. Banked data memory, in which
accesses to different banks proceed in the same cycle, follows the TMS320C6701
('TI Aims for Floating-Point DSP Lead', section More Memory, Please!). Results
written after fixed delays with no interlocks follow the VLIW practice that the
same article describes in section An Assembly Programmer's Worst Nightmare.


Units
-----

Cell counts are planned at REG_ENTRIES = 16 and are replaced by the figures
of the first synthesis run.

================== ==================== ============== ============================================ ========
Unit               Module               Instance       Function                                     Cells
================== ==================== ============== ============================================ ========
processing element ``pe``               ``u_pe_x``,    register file, multiplier, ALU and shifter   15,000
                                        ``u_pe_y``     of one PE, condition and flags               each
register file      ``pe_regfile``       in each PE     REG_ENTRIES x 32 bits, six read and four     4,500
                                                       write ports, one clock gate per entry
multiplier         ``pe_mul``           in each PE     FP32 and 32-bit fixed-point multiply on one  5,000
                                                       32 x 32 radix-4 Booth array, three stages
ALU                ``pe_alu``           in each PE     FP32 add, subtract, compare and conversion   3,000
                                                       in two stages, fixed-point operations in one
shifter            ``pe_shift``         in each PE     shifts, rotate, field extract and deposit    800
address generator  ``dag``              ``u_dag_dm``,  four I, M, L and B register sets, linear,    1,500
                                        ``u_dag_pm``   circular and bit-reversed addressing         each
sequencer          ``seq``              ``u_seq``      fetch, decode, stalls, branches, loop stack  3,500
                                                       of 4, PC stack of 8, interrupts, halt and
                                                       run
instruction cache  ``icache``           ``u_icache``   64 direct-mapped lines, tag compare, valid   600
                                                       bits in flip-flops
DM controller      ``dm_ctrl``          ``u_dm``       eight bank ports, arbitration of core, DMA   2,500
                                                       and BIST, read multiplexer
PM controller      ``pm_ctrl``          ``u_pm``       four bank ports, arbitration of PM data,     1,500
                                                       fetch, DMA and BIST, cache invalidation
fabric port        ``fab``              ``u_fab``      write and read-return channels, DMA          1,500
                                                       requests, configuration packets, registers
memory BIST        ``mbist``            ``u_mbist``    March C- on all 14 macros, start             1,000
                                                       synchronizer, fail bits
SRAM wrappers      ``sram_256x64``,     one per macro  BIST multiplexer, checker, scan bypass       4,200 in
                   ``sram_64x21``,                     register                                     all
                   ``sram_64x64_1r1w``
================== ==================== ============== ============================================ ========

SRAMs, clock gates and synchronizers are instantiated only through their
wrappers. ``clock_gate`` holds one ICGx1 cell whose test enable is
``scan_en``. ``sync_2ff`` is a two-flop synchronizer, used for ``rst_n``
(``u_reset_sync``) and ``bist_start`` (``u_mbist.u_start_sync``).

REG_ENTRIES, a parameter of ``dsp_tile`` from 8 to 16, sets the register-file
entries of each PE. Register fields in the instruction stay 4 bits wide, and
``doc/interface.rst`` gives the outcome of an access to a missing register.
Throughput does not depend on REG_ENTRIES, since the benchmark kernel uses six
registers. The value is chosen after the first synthesis, as derived under
Cell budget below.


Pipeline and result delays
--------------------------

====== ======================================================================
Stage  Work
====== ======================================================================
F1     next PC (sequential, branch target, loop top, vector), loop-end
       compare, fetch request to the PM bank or the cache
F2     PM bank or instruction-cache read, hit compare
D      instruction register, decode, stall control, address-generator update
E1     issue, register-file read, address to the bank, store data, first
       multiplier and ALU stage, branch resolution
E2     SRAM access, second multiplier stage, second FP ALU stage, ALU write
E3     load data to the PEs, multiplier normalize and round, multiplier write
W      load write
====== ======================================================================

An instruction is issued when it enters E1, and each cycle in which the
pipeline advances is one issue slot. All units read one pipeline-advance
signal (``adv``) from ``u_seq``, and a stall holds all pipeline registers and
the register files. Stalls come from a bank cycle taken by DMA and from an
instruction-cache miss. Because the whole pipeline freezes, result delays
counted in slots stay exact.

Results are written at the end of a fixed stage and read in E1. An ALU or
shifter result is written at the end of E2, and the instruction two slots later
reads it. A multiplier result is written at the end of E3, three slots later.
Load data is read from the bank in E2, registered after the bank multiplexer,
carried to the PEs in E3 and written at the end of W, four slots after the
load. An instruction issued inside a delay reads the old value. No bypass
network and no interlock are needed, and a register can be reloaded in each
slot while older values are still in flight. The delays and the priority of two
results reaching one register in one slot are tabulated in
``doc/interface.rst``. They meet the requirement that a dependent multiply
issues at most three cycles after its producer and load data is usable four
cycles after its address.

A taken branch resolves in E1 and squashes the instructions in D and F2, which
leaves two empty slots. A zero-overhead loop compares its end address in F1. A
DO is still in D when F1 must compare the end of a first pass of one or two
instructions, and such a body is therefore fetched again and costs two empty
slots once, at loop entry. Bodies of three or more instructions cost nothing.

The loop stack changes only when an instruction issues: an end counts an
iteration or closes its loop when it enters E1, a JUMP with abort pops in E1
and a DO pushes from D. The F1 compare finds an end up to two instructions
ahead of its issue, so each fetched end carries a mark (iteration counted or
loop closed) through F2 and D, and F1 compares with the stack as it will stand
once the marked ends there have issued. A taken branch, HALT or IDLE that
discards fetched instructions drops their marks with them, and a taken
branch compares its target with the stack itself.

An interrupt or a halt stops the fetch, lets the fetched instructions issue,
and then leaves empty slots until all writes in flight have landed. Only then
does the handler's first instruction issue or the core report halted. No
interrupt is taken while a branch, DO or MISC instruction lies between fetch
and issue. The 'C67xx has a rule of the same kind ('TI Aims for
Floating-Point DSP Lead', section An Assembly Programmer's Worst Nightmare).

The paths expected to set the clock are the F2 hit compare that drives ``adv``
to the pipeline enables and clock gates, the E1 branch resolution through the
F1 next-PC multiplexer to the PM banks and cache macros, and the last
multiplier stage into the register-file write.


Memories and address map
------------------------

================= ===== ============================ ==================== ============= ==================================
Macro             Count Use                          Wrapper              Size, um      Macro instances
================= ===== ============================ ==================== ============= ==================================
fakeram_256x64    8     DM banks 0 to 7              ``sram_256x64``      16.72 x 42.00 ``u_dm.g_bank[b].u_wrap.u_sram``
fakeram_256x64    4     PM banks 0 to 3              ``sram_256x64``      16.72 x 42.00 ``u_pm.g_bank[b].u_wrap.u_sram``
fakeregfile_64x64 1     cache words, 1 read, 1 write ``sram_64x64_1r1w``  8.36 x 28.00  ``u_icache.u_data.u_sram``
fakeram7_64x21    1     cache tags                   ``sram_64x21``       5.51 x 11.20  ``u_icache.u_tag.u_sram``
================= ===== ============================ ==================== ============= ==================================

DM holds 2,048 words and PM 1,024 words of 64 bits. On the fabric port DM lies
at 0x0000 to 0x07FF with the bank in address bits 10:8, PM at 0x1000 to 0x13FF
with the bank in bits 9:8, and the control and status registers from 0xF000.
The core addresses DM with 11 bits and PM with 10 bits. Each bank takes one
access a cycle, and accesses to different banks proceed together. In the
instance names above, b is the bank number.

A core load or store reaches its bank at the end of E1. The macro's read data
is valid only in the cycle after the read, and each controller keeps the word
in a hold register that serves E3 when a stall falls between the read and the
capture.

The macros have no GDS and a typical-only Liberty view with constant timing
(218 ps clock to output, 50 ps setup and hold). Sign-off derates them by 10%,
and all figures that rest on them are estimates. The shipped simulation models
OR each write into the old word, and the register file's model has the wrong
ports. The testbench and the gate-level runs therefore use the project's models
in ``tb/models/``. These models can force one stored bit of one macro for the
BIST fail test.


Instruction cache
-----------------

The cache holds 64 lines of one instruction each, direct mapped. The line is
PC bits 5:0, and the tag is PC bits 9:6, stored in bits 3:0 of the 21-bit tag
word. Bits 20:4 of the tag word are written as zero. Valid bits are flip-flops.

The PM bus serves either a fetch or a PM data access in a cycle. When the
instruction in E1 has a PM load or store, the fetch in F1 goes to the cache
instead of the bank. A hit delivers the instruction in F2 with no lost cycle.
A miss stalls the pipeline for one cycle (the miss cycle), in which the tag is
written, the valid bit cleared and the PM bank read. In the next cycle (the
fill cycle) the word goes to D and is written into the line, and the valid bit
is set. A fetch that reads PM directly leaves the cache unchanged.

Every PM write, by the fabric or by a core store, clears the valid bit of the
line that its address indexes, in the cycle in which the write is performed.
A PM write to that line in the miss cycle or the fill cycle leaves the line
invalid after the fill, and the fetch still delivers the word that it read.
Without this rule a fabric write waiting behind the miss could clear the bit
while the old word was in flight, and the fill would set it again.

======= ================================ ========================================
Cycle   Fetch                            Line
======= ================================ ========================================
lookup  cache read in F1                 unchanged
miss    stall, PM bank read of the word  tag written, valid bit cleared
fill    word to D and to the data array  valid set, unless a PM write to the line
                                         fell in the miss or fill cycle
======= ================================ ========================================

A core store to PM is written at the end of its E1. Instructions issued four
or more slots after the store are fetched later and see the new word. The
instruction three slots after it is fetched through the cache in the same
cycle as the store and may be old or new. Self-modifying code must therefore
leave at least three slots between the store and the changed instruction.

Reset clears the valid bits. A BIST run overwrites both cache arrays, and the
valid bits are therefore held clear for the whole run.


DMA and arbitration
-------------------

The fabric port accepts read and write requests into a two-entry queue and
performs them in order, one at a time. Register transfers take one cycle. A DM
or PM transfer waits for a cycle in which its bank is free. At each bank the
order of priority is:

1. BIST, while a run is active,
2. the core (for PM, a PM data access ahead of a fetch),
3. DMA.

A DMA request that has waited four cycles (``DMA_WAIT_BOUND`` in
``dsp_pkg``) because the core held its bank takes the next cycle of that bank,
and the whole core stalls for that one cycle. With the core using one bank in
each cycle, DMA therefore gets at least one cycle in five of that bank, and
the core loses at most one cycle in five. The bound applies against the core
only.

While BIST runs, a DM or PM transfer completes at once without reaching the
bank. A write is dropped, a read returns zero, and the ERROR register records
BISTDMA. A PM write performed by DMA also invalidates its cache line as
described above.


BIST and scan
-------------

The memory BIST runs March C- on all 14 macros in parallel, once with a solid
background and once with a checkerboard. One engine walks the 256 words of
the twelve banks and a second engine the 64 words of the two cache arrays,
and both start together. The BIST select is the output of one flip-flop in
``u_mbist``, high for the whole run. In each wrapper it switches the macro's
inputs between the functional side and the BIST side through one multiplexer
level. The wrapper's checker registers the expected word of each BIST read and
compares it with the read data in the next cycle, and a mismatch sets a sticky
fail flip-flop.

A run starts from a BIST_START packet or a rising edge on ``bist_start``,
which passes through ``u_mbist.u_start_sync``. It starts only while the core
is halted and no run is active. At the start ``bist_done`` and ``bist_fail``
clear. At the end ``bist_done`` rises, ``bist_fail`` shows whether any macro
failed, and BIST_STATUS gives one fail bit per macro and the cycle count. The
bit assignment is given in ``doc/interface.rst``. Memory contents are lost, so
PM and DM must be loaded again before RUN.

The design uses full scan with twelve chains. Flip-flops are swapped for SDFH
scan cells after the floorplan, and the chains are stitched by location after
the first global placement, from ``scan_in[i]`` to ``scan_out[i]``. SDFHx1
has only an inverted output, and a chain therefore inverts its data once per
cell. Each ``scan_out[i]`` is the AND of ``scan_mode`` and the chain's last
cell. No chain ends on the first flop of a synchronizer. ``scan_en`` drives the scan
enable of all scan cells and the test enable of all clock gates, through a
separate buffer tree.

In scan mode each wrapper replaces the macro's read data by a bypass register
that captures the macro's inputs, folded by XOR so that each input bit
reaches a flip-flop. The logic on both sides of each macro is then controllable
and observable under scan. The bypass register is clock-gated by
``scan_mode`` and does not toggle in functional operation.


Clocking, reset and modes
-------------------------

The tile has one clock, ``clk``, at 1.25 ns, and the fabric is synchronous to
it. Clock gating is used throughout: register-file entries, pipeline groups,
address-generator registers, BIST state, fabric buffers and the scan bypass
registers. The SRAM clock pins are balanced with the register sinks on one
tree rather than on a separate macro tree.

``rst_n`` is asynchronous and active low at the pin. ``u_reset_sync``
synchronizes it, and each flip-flop that needs a reset takes the synchronous
active-high ``rst``, because the ASAP7 scan cells have no asynchronous reset.
Pipeline data registers and the register files have no reset. The clock must
run during reset. ``fab_wr_ready`` and ``fab_rd_valid`` are gated by ``rst``
itself rather than by a register, and they fall in the same cycle in which the
reset acts. What a reset clears and keeps is listed in ``doc/interface.rst``.

===== ======= ================================== ================================================
Mode  Period  Held by case analysis              Timed
===== ======= ================================== ================================================
func  1.25 ns ``scan_en`` = 0, ``scan_mode`` = 0 all functional paths, the BIST select with both
                                                 inputs of each BIST multiplexer, the SRAM margin
bist  1.25 ns as func, and the BIST select = 1   BIST paths at speed
shift 10 ns   ``scan_mode`` = 1                  shift and capture, ``scan_en`` to all scan
                                                 enable and clock-gate test pins
===== ======= ================================== ================================================

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV,
40 ps of setup uncertainty and 8 ps of hold uncertainty. The BIST select
switches at 800 MHz when a packet starts a run, and func therefore holds no
case analysis on it. Its case analysis in bist is the only one on an internal
pin.

The timing exceptions are few, and each has its reason written in the
constraints. ``bist_done`` and ``bist_fail`` carry a four-cycle multicycle path
in func and bist, because they change only when a run starts or ends, which a
bench assertion checks in all runs. ``rst_n`` and ``bist_start`` are
asynchronous inputs into two-flop synchronizers and have a bounded delay
instead of a budget.


Ports by edge
-------------

============= ========================================================== ==== ====================
Edge          Ports                                                      Pins Budget
============= ========================================================== ==== ====================
north         ``fab_wr_valid``, ``fab_wr_ready``, ``fab_wr_read``,       149  500 ps
              ``fab_wr_addr[15:0]``, ``fab_wr_data[63:0]``,
              ``fab_rd_valid``, ``fab_rd_ready``, ``fab_rd_data[63:0]``
north, centre ``clk``, ``rst_n``                                         2
west          ``evt_irq[3:0]``, ``evt_halt``, ``evt_halted``,            8    680 ps
              ``evt_event[1:0]``
south         ``scan_en``, ``scan_mode``, ``scan_in[11:0]``,             29   4.0 ns, 40% of the
              ``scan_out[11:0]``, ``bist_start``, ``bist_done``,              shift period
              ``bist_fail``
============= ========================================================== ==== ====================

The fabric router abuts the north edge, and the event controller sits across
the die from the west edge. Budgets are external delays counted from the mean
clock arrival at the tile's registers. All north and west inputs are
registered next to their pins, and all outputs leave from registers through at
most the reset gate. The only combinational path from an input to an output
is from ``scan_mode`` to ``scan_out``. In func and bist, ``scan_in`` reaches only scan inputs and
``scan_out`` is held low by ``scan_mode``, and neither has a timed path there.


Floorplan
---------

This section describes the floorplan of releases 1.0 to 1.2. Release 2.0
keeps its outline, pins, macro rows, keep-out and grid and changes the band,
as the subsection Release 2.0 below describes, release 2.1 keeps 2.0's
floorplan and changes the later stages (subsection Release 2.1), and release
2.2 lays the repaired RTL out by the 2.1 flow (subsection Release 2.2),
release 2.3 lays the RTL with the repair of R40 out again (subsection
Release 2.3), and release 2.4 lays the same RTL out with denser regions
(subsection Release 2.4).

The outline is a rectangle of 1.3:1, wide east-west, fixed at RTL freeze from
the measured cell area (see RTL freeze below): the die is 162.00 x 125.28 um
(20,295 um2) and the core, 2.16 um inside it, 157.68 x 120.96 um (19,073 um2).
The first estimate of the plan was 172 x 133 um.

::

    north edge: clk and rst_n at the centre, fab_* to the east
   +----------------------------------------------------------------+
   | PM0 |ch| PM1 | PM2 |ch| PM3 | DM6 |ch| DM7 | fabric port,      |
   |     |  |     |     |  |     |     |  |     | DMA, registers    |
   +----------------------------------------------------------------+
   | u_seq, u_icache, cache macros                                  |
   | PE X             [keep-out]    PE Y        address generators  |
   +----------------------------------------------------------------+
   | DM0 |ch| DM1 | DM2 |ch| DM3 | DM4 |ch| DM5 | u_mbist           |
   |     |  |     |     |  |     |     |  |     |                   |
   +----------------------------------------------------------------+
    west edge: evt_*        south edge: scan_* and bist_* to the east

Each macro row holds three face-to-face pairs of 256x64 macros from the west
edge. A pair is 47.44 um wide, two macros of 16.72 um with a 14 um channel
between them. Macros are placed R0 or MY only, because their pins lie on M4
along one vertical edge, and the two macros of a pair turn their pins toward
the channel. The channel is 14 um because rows shorter than that receive no tap
cells from the tap step. Each channel holds its two wrappers, the bank
registers, the first level of the read multiplexer and the hold buffers of the
macro inputs.

The south row holds DM banks 0 to 5. The north row holds PM banks 0 to 3 in its
two western pairs and DM banks 6 and 7 in its eastern pair. The row ends,
15.3 um wide at the frozen outline, hold the fabric port, DMA and control registers under the fabric
pins in the north-east, and ``u_mbist`` next to the south pins in the
south-east.

The band between the rows, 37 um tall at the frozen outline, holds PE X west
of the keep-out and PE Y east of it. The two cache macros lie face to face
under the second PM pair, since the band is too low to stack them. The placer
puts the sequencer and the address generators by their connections, with no
region assigned. Standard cells in the band must stay at or below 65%
local density at global placement. If they do not, the fallback floorplan
places two blocks of six macros at the west and east edges with the logic
between them.

The keep-out is a 15 x 15 um square, centred vertically, with its centre one
third of the width from the west edge. It holds the chip's thermal and process
monitor, which the top places over the PE hot spot. It has a hard placement
blockage and routing blockages on M1 to M4, and the power grid's lower layers
stop at its edge. M5 to M7 may cross it, and from release 1.2 an access
window inside it is kept free of tile signal wires on those layers (see
Changes after freeze).

Signal routing uses M2 to M7, inside the M1 to M7 that the requirements
allow, and leaves M1 to the cells' pins. The power grid has M1 and M2 rails along the
rows and straps on M5 to M7, with M5 straps over the macros to reach their M4
supply pins. The tile's supply pins are its M7 straps. The top brings power on
M8 and M9. Tap cells lie within 30 um of each standard cell along both wells.
Macro placement, pin placement, the power grid and the clock tree are scripts
that find their objects by query.

Release 2.0
~~~~~~~~~~~

Release 2.0 places each PE's hot logic against the keep-out, so that the
monitor sits over the PE hot spot. The outline, the 190 pins with their shapes
and order, the twelve 256x64 macros, the keep-out and the power grid are those
of release 1.2; the pins are written from its final DEF rather than placed
again.

::

   +----------------------------------------------------------------+
   | PM0 |ch| PM1 | PM2 |ch| PM3 | DM6 |ch| DM7 | fabric port,      |
   |     |  |     |     |  |     |     |  |     | DMA, registers    |
   +----------------------------------------------------------------+
   | PE X hot set  xxxxxxxx  PE Y hot set       tag |ch| data       |
   |               x [KO] y                         u_seq, u_icache, |
   |               x yyyyyy                         DAGs             |
   +----------------------------------------------------------------+
   | DM0 |ch| DM1 | DM2 |ch| DM3 | DM4 |ch| DM5 | u_mbist           |
   |     |  |     |     |  |     |     |  |     |                   |
   +----------------------------------------------------------------+
    KO keep-out; x and y the 5 um core bins of PE X and PE Y against it

Each PE's hot set is its multiplier and its ALU (with the FP adder), about
960 um2 and 72% of the PE's power on the FIR workload. PE X holds the band
west of the square and the strip north of it, PE Y the band east of the square
to x 104.7 um and the strip south of it. The cache pair moves under the third
north pair (tag MY at x 108.486 um, data R0 at x 128.034 um, both 0.080 um
below the north row, the 14 um cache channel under that pair's channel), since
east of the square the band held about 950 um2 before the cache data macro,
against about 1,630 um2 that a hot set needs.

Each hot set is held in two inclusive placement regions that the floorplan
script builds by query:

================ ======================================================= ===========
Region           Boxes, um                                               Free um2
================ ======================================================= ===========
``pe_x_core``    the 5 um bins along the square's west and north sides:  197.1
                 x 41.50 to 46.50, y 50.14 to 75.14, and x 46.50 to
                 61.50, y 70.14 to 75.14
``pe_x_hot``     x 3.30 to 46.50 over the band and x 46.50 to 61.50      1,465.3
                 north of the square, less the core
``pe_y_core``    the 5 um bins along the square's east and south sides:  197.1
                 x 61.50 to 66.50, y 50.14 to 75.14, and x 46.50 to
                 61.50, y 50.14 to 55.14
``pe_y_hot``     x 61.50 to 104.70 over the band and x 46.50 to 61.50    1,464.2
                 south of the square, less the core
================ ======================================================= ===========

The core bins take the hot set's cells that lay in the hottest 5 um bins of a
trial placed without them, by the trial's FIR power (``flow/v2/hot_core.txt``,
generated by ``make v2-hot-core``), until they fill 59% of the core's free
area. In that power a clock gate's row leaves out the switching of its gated
clock net, which before the tree the gate drives whole and which the tree's
buffers draw at sign-off. The rest of the hot set fills the slab, whose width is found in steps of
ten sites until its cells fill 59% of the free area, and the placer aims at
0.59. A region at 65%, the band limit, would show about 71% in its fullest
10 um bin, since the first placement's fullest bin ran 9% above the band's
average. The clock tree builder and the later repairs keep their cells out of
every region, so the tree stage takes the wide regions off, and the hot sets'
cells outside the cores then move only by legalization. The two cores keep
their regions to the end: they are one bin wide, so the tree's root and trunks
stand where they would without them, the tree's and the repairs' buffers stand
beside them, and legalization cannot push the core cells out. Taken off with
the rest, the cores lost a fifth of their cells to legalization and their lead
over the best bin elsewhere fell to 1.04 at sign-off.

After the ECO stage each input whose farthest load lies more than 30 um from
its pin gets a buffer at the pin (``make v2-ports``). Where a port drove 67 to
86 um of wire, the hand-off's timing model of the port differed from flat
timing by about 3 ps at a slewed input; with the buffer at the pin every arc
agreed within 0.8 ps.

From the floorplan on, M5, M6 and M7 carry no tile signal or clock wire inside
the whole square. Each layer's routing blockage is the square less the straps
and their via arrays, each grown by the wide-metal spacing of 0.072 um, and
the clock tree and every route are built with them in place. The straps stay
the tile's grid.

Release 2.1
~~~~~~~~~~~

Release 2.1 lays release 2.0's netlist out again for power and area. The
outline, pins, pin order, macros, keep-out, window, grid, hot-set regions and
cores are those of 2.0, and its floorplan and placement scripts rebuild 2.0's
placement exactly. The floorplan trial (``runs/2026-12-22-v21-trial.rst``)
measured the moves that the plan proposed (PE X's register file next to its
hot set, PE Y's beside its own, the sequencer moved in from the east row end)
and each drew more power than 2.0's placement, so none is made. The regions
script still reports the band's budget, and the moves remain settings of
``flow/v21/settings.tcl``.

The changes lie in the later stages:

- The clock tree is 2.0's, LVT, with a 60 ps slew aim. After it is built,
  each clock buffer whose sinks all lie in one PE, the roots of gated
  subtrees first, takes a 5 um bin of its own, in bins registered to the
  square as the hot-spot map's are: a free bin against the square if one lies
  within two bins of its own, else the nearest free bin. The builder stacks
  the roots of a register file's subtrees in one bin, and with the PE clock
  buffers counted such a bin was a PE's hottest, away from the square.
- Hold is repaired to 0 ps at the tree stage, 11 ps after global route and
  6 ps at the ECO (subsection Hold margins below).
- A sizing stage between detailed routing and the ECO swaps LVT and SLVT
  cells whose setup slack exceeds 47 ps to RVT and swaps back every cell on a
  path that then ends under 27 ps, timed on the extracted wires. The swap
  keeps footprints, so no wire changes.
- The ECO stage, on the same extracted wires and before its repairs, takes
  each logic cell whose setup slack exceeds 47 ps one drive step down within
  its family and threshold voltage, to a master with the same pins and no
  wider, in up to three passes. A step whose net then comes within 80% of the
  320 ps slew limit at any load is taken back, and so is every cell on a path
  that ends under 27 ps. Clock, register, clock-gate, hold, port and scan_en
  cells, and cells that the timer leaves untimed under case analysis, keep
  their drive. The nets of the sized cells are routed again with the ECO's
  own changes.

Release 2.2
~~~~~~~~~~~

Release 2.2 lays the repaired RTL out by the 2.1 flow in the same slot of the
top, with 2.1's outline, pins, pin order, macros, keep-out, window, grid,
regions and margins. Two inputs follow the new netlist. Flat synthesis
numbers the PE cells anew, so the one-bin cores take a list ranked again from
a trial placed without them (``flow/v22/hot_core.txt``, ``make
v22-hot-core``). The tree of the new netlist came out a level deeper, and no
tree net within 80 um of the PM banks and of DM banks 0 and 1 arrived late
enough for their registers, so an SRAM clock buffer now takes up to three more
buffers in front of it, each kept only while it brings the pin nearer the
window of its registers.

Release 2.3
~~~~~~~~~~~

Release 2.3 lays the RTL with the repair of R40 out by the 2.2 flow, with the
same outline, pins, pin order, macros, keep-out, window, grid, regions and
margins, and these changes:

- PE Y's core takes a second column of 5 um bins beside its column against
  the square's east edge, inside the 20 um share radius, filled with the next
  cells of the ranked list at 50% (``hot_core_second_column`` and
  ``hot_core_second_density`` in ``flow/v21/settings.tcl``). PE Y's register
  file lies by the cache, far east of its hot set, and with the one-bin core
  alone PE Y had 23.6% of its power within the radius. At the region density
  of 59% the column took the band's fullest 10 um bin to 65.6%, over the 65%
  limit of section Floorplan; at 50% it stays at 64.0%. PE X keeps its one-bin
  core.
- The tree stage tries each tree net within 80 um of an SRAM's clock buffer,
  all SRAMs at once, measures the pin's arrival at both corners, and keeps the
  tap whose arrivals, with up to three chained buffers counted, miss the
  window of the SRAM's registers least. The buffer stands beside the pin, so
  the wire from the tap runs the whole distance, and a choice made from the
  buffer's own delay had hung DM bank 0 on a tap 74.5 um away, 67.5 ps after
  its earliest register at SS.
- A PE clock buffer that the bin rule puts in a bin of a core joins the core's
  group, since legalization keeps any other cell out of a core's region.
- After the tree, each scan chain keeps its flops, its first and its last
  flop, and orders the rest by the tree net that clocks them: from the first
  flop, the group with the flop nearest the last one placed comes next, and
  inside a group each flop is followed by the nearest one left. A shift path
  inside one leaf has no clock skew to repair, so the hold cells fall from
  about 2,000 to under 1,000 with the chains' wiring about as long as the
  stitch made it. The two stages of each synchronizer stay together, and no
  chain ends on a first stage.

Release 2.4
~~~~~~~~~~~

Release 2.4 lays the RTL of release 2.3 out by the 2.3 flow with one change
of densities (``flow/v2/settings.tcl`` and ``flow/v21/settings.tcl``):

- The placer aims at 62% and the hot sets' regions are sized for 62%, where
  releases 2.0 to 2.3 used 59%. The denser placement shortens the signal
  wires and the clock tree, which is where the standard-cell power of the FIR
  workload goes.
- Each hot set's core against the square keeps a fill of 59%
  (``hot_core_density``) and PE Y's second column 50%. With the cores at the
  region density of 62% a trial took the band's 10 um bins that span PE Y's
  core and second column to 68.3%, over the 65% limit of section Floorplan.

The outline, pins, pin order, macros, keep-out, window, grid, region shapes,
the ranked core list and the later stages are those of release 2.3. The
ranked list was taken from a trial placed at 59% and was not ranked again at
62%.

Hold margins
~~~~~~~~~~~~

Each margin is measured on the 2.0 layout, end point by end point at FF in
func and shift, as the loss of hold slack from one stage to the next
(``runs/2026-12-22-v21-hold.rst``; ``make v22-hold-margins`` makes the same
measurement on 2.2).

=========== ====== ==========================================================
Stage       Margin Basis
=========== ====== ==========================================================
tree        0 ps   placement estimates do not predict the routed wires
global      11 ps  ECO margin plus the 95th percentile of the loss from the
route              global-route estimate to extraction (4.1 ps)
ECO         6 ps   largest loss from the layout tool's extraction to
                   sign-off's parasitics (5.9 ps)
=========== ====== ==========================================================

The endpoints that lose more than 4.1 ps between global route and extraction
are repaired by the ECO on extracted wires. The sizing stage's setup margin of
27 ps is the SRAM margin of 25 ps plus the layout tool's largest optimism at a
macro pin against sign-off's parasitics (1.4 ps).

Power and area classes
~~~~~~~~~~~~~~~~~~~~~~

Releases 2.1 to 2.4 are judged on their standard cells, which are every
placed instance except the macros, fillers, tap cells and decaps. Each standard cell falls in
the first class of the table below whose rule it meets. A rule names the
cell's master or the start of its instance name, except the clock-buffer rule,
which takes any cell that drives a net marked ``USE CLOCK`` in the final DEF.
A cell that no rule takes fails the check. Power is sign-off's figure of each
instance on the FIR workload at TT. The clock power bar covers clock buffers
and clock gates, and the logic power bar covers setup and slew repair, port
and scan_en buffers, PE logic and other logic.

===================== ============================================================
Class                 Rule
===================== ============================================================
registers             master ``DFF*``, ``SDF*``, ``DHL*``, ``DLL*`` or ``ASYNC*``
clock gates           master ``ICG*``
clock buffers         drives a clock net, or is named ``sram_clock_buffer_*`` or
                      ``sram_clock_delay_*``
hold buffers          ``hold`` and a number
setup and slew repair ``rebuffer``, ``load_slew``, ``remap``, ``split``, ``clone``,
                      ``wire`` or ``max_cap`` and a number
port buffers          ``input`` or ``output`` and a number, ``port_buffer*``,
                      ``pin_buffer*`` and the scan-out gates ``scan_out_gate_*``
scan_en buffers       ``scan_en_buffer_*``
PE logic              ``u_pe_x.*`` and ``u_pe_y.*``
other logic           any other unit (``u_*.*``), top-level synthesized cells
                      (``_N_``) and ECO cells (``ecoN_cell_*``)
===================== ============================================================

The bars are in ``flow/v21/power_area.tcl``: standard-cell power at most
10.20 mW and 39,600 cells, 5% under 2.0's, and, set from the trial before the
layout run, routed wire at most 461,000 um, clock buffers and gates at most
1.91 mW, 2,000 hold cells and 5.25 mW of logic and repair power.


Derivation of sizes and margins
-------------------------------

Figures here are planned or derived, not measured. Each subsection names the
run that measures its figure, and ``runs/`` records the result.

Stage budget at SS
~~~~~~~~~~~~~~~~~~

====================================================================== ============
Term                                                                   ps
====================================================================== ============
clock period                                                           1,250
setup uncertainty                                                      -40
clock to output of the launching SDFHx1 at SS, typical load            -85
setup of the capturing SDFHx1 at SS, including its scan multiplexer    -35
clock-tree OCV, 5% of about 150 ps of non-common tree on each side     -15
left for logic and wire                                                1,075
after the 5% late derate on that logic and wire (1,075 / 1.05)         about 1,020
====================================================================== ============

A stage therefore has about 1,000 ps of logic and wire. The scan multiplexer
costs about 18 ps of it against a plain DFFHQN. The planned tree insertion of
about 300 ps is measured after the clock tree, and the stage slack by the
placement and sign-off timing runs.

SRAM budgets
~~~~~~~~~~~~

Functional paths into and out of all SRAMs must keep 25 ps of setup slack at
SS with BIST inserted. The budgets below take a skew allowance of 60 ps at SS
between a macro's clock pin and the registers that drive or capture it, which
the clock-skew script checks after the tree.

============================================== ========== ==========
Term, ps                                       Read side  Input side
============================================== ========== ==========
clock period                                   1,250      1,250
setup uncertainty                              -40        -40
launch, macro (218 ps + 10%) or SDFHx1         -240       -85
capture, SDFHx1 setup or macro setup (50 ps)   -35        -50
skew allowance, macro to register              -60        -60
clock-tree OCV                                 -15        -15
required SRAM margin                           -25        -25
left, after the 5% late derate                 about 800  about 930
============================================== ========== ==========

The read side pays for the scan bypass multiplexer, the bank multiplexer and
the wire to the load register. The input side pays for the wire from the
address generator or the register-file read, the bank decode, the BIST
multiplexer and two hold buffers (about 80 ps at SS). The longest input path is
expected to be the store data from the register-file read in E1 to the DM
banks up to about 120 um away. The margin script measures both sides on the
sign-off timing, and the result is an estimate because of the macros'
typical-only view.

Port budgets inside the tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An input path has the period less the external delay, the uncertainty, the
capturing setup (35 ps) and 15 ps for the port register's clock against the
mean arrival, after the 5% derate. An output path has the same with the
launching clock to output (85 ps) in place of the setup.

============================== ========== ================ ============ ============= ==============
Ports                          Mode       Period, ps       External, ps Inside, input Inside, output
============================== ========== ================ ============ ============= ==============
``fab_*``                      func, bist 1,250            500          about 630     about 580
``evt_*``                      func, bist 1,250            680          about 460     about 410
``scan_*``, ``bist_*``         shift      10,000           4,000        about 5,630   about 5,580
``bist_done``, ``bist_fail``   func, bist 5,000 (4 cycles) 4,000                      about 820
============================== ========== ================ ============ ============= ==============

The north and west budgets leave room for a register beside the pin and a
short wire but not for logic, and both edges are therefore registered at the
pins. The sign-off timing run measures these paths.

BIST cycle count
~~~~~~~~~~~~~~~~

March C- makes ten operations on each address: w0, then r0 w1 and r1 w0
ascending, r0 w1 and r1 w0 descending, and a final r0. The banks take
10 x 256 = 2,560 cycles a background, and two backgrounds take 5,120 cycles.
The cache arrays take 1,280 cycles in parallel. The start and the last compare
add a few cycles, and a run takes about 5,125 cycles (6.4 us), below the
6,000-cycle limit by about 870. The bist_pass run of the testbench reads the
measured count from BIST_STATUS.

Cell budget
~~~~~~~~~~~

The unit table sums to 47,800 cells at REG_ENTRIES = 16. Clock tree, hold
buffers on the 1,059 signal inputs of the macros, flop-to-flop hold buffers
and repair add about 6,000, for about 53,800 as placed. Each register-file
entry costs about 580 cells over both PEs.

=========== ================= ==============
REG_ENTRIES Cells as placed   Band density
=========== ================= ==============
16          about 53,800      about 71%
11          about 50,900      about 66%
10          about 50,300      about 65%
8           about 49,200      about 63%
=========== ================= ==============

The planned 51,000 cells point to about 11 entries, and the band limit derived
below to 10 or fewer. The first synthesis measures the cells per unit and
global placement the band density, and REG_ENTRIES is then set once. If the
count is still far from the planned size at 8 entries, the planned size is
corrected, and the design is neither padded nor cut.

Outline
~~~~~~~

Utilization counts the standard cells, taps aside, over the core area
outside the macros and the keep-out. The starting utilization of 52% applies
to the synthesized cells at the floorplan, and the outline follows from it:

* core area = cell area / 0.52 + macro area + keep-out area,
* width = square root of (1.3 x core area), height = width / 1.3.

The macros take 12 x 702.2 + 234.1 + 61.7 = about 8,720 um2 and the keep-out
225 um2. The planned 51,000 cells at an assumed average of 0.142 um2 give
7,240 um2, and the core is about 22,870 um2, or 172 x 133 um, with the macros
taking 38%. The same width follows from the macro rows, three pairs of
47.44 um (142.3 um) plus a row end of about 30 um, which the 149 fabric pins
also need along the north edge. The height holds two macro rows of 42 um and
the 49 um band. At global placement, before the 6,000 cells of tree, hold
buffers and repair, the same outline is about 46% full. A measured cell area
above the estimate widens the row ends, and the first run through hold repair
after RTL freeze fixes the outline.

Band density
~~~~~~~~~~~~

The band is 172 x 49 um, less the cache macros (296 um2) and the keep-out,
which leaves about 7,910 um2, 57% of the free core area. At 65% it takes about
5,140 um2 of cells, about 36,200 cells at the average area. Planned in the band
at global placement are both PEs (30,000 cells at 16 entries), ``u_seq``
(3,500), ``u_icache`` with its two wrappers (1,200), the address generators
(3,000) and the central part of ``u_dm`` and ``u_pm`` (about 2,000). The
channels and row ends take the rest. Each channel holds about 930 cells (22%,
and 26% after hold repair), and each row end stays below 20%. The densities
in the cell budget table follow from this count, and the floorplan check
measures them at global placement.

Hold-buffer room
~~~~~~~~~~~~~~~~

The macros require 50 ps of hold at all corners, since their view is typical
only. At FF a macro input needs 50 ps plus 8 ps of uncertainty plus up to 30 ps
of skew allowance, about 88 ps, and arrives after about 35 ps of clock to
output and 15 ps of multiplexer and wire. The shortfall of about 40 ps takes
two hold buffers of about 20 ps each (HB1xp67 at FF), which cost about 80 ps of
the input-side budget at SS. The 1,059 macro inputs then need about 2,100
buffers of about 0.06 um2. A channel serves 148 inputs and so takes about 300
buffers, about 19 um2 of its 588 um2, and has room for five buffers an input if
hold repair needs them. Hold repair after the clock tree measures the count.

IR estimate inputs
~~~~~~~~~~~~~~~~~~

==================== ============ ============================================================
Input                Value        Basis
==================== ============ ============================================================
each fakeram_256x64  3.0 mW       estimate for an access in each cycle, of which the Liberty
                                  gives 2.28 mW (2.15 mW at the clock pin, 0.13 mW leakage)
                                  and 0.72 mW is added
fakeram7_64x21       2.3 mW       Liberty, kept because it lies above the 1 mW estimate
fakeregfile_64x64    4.4 mW       Liberty with two clock pins, above the 1 mW estimate
all macros           42.7 mW      sum of the above
standard cells       measured     sign-off power on the final netlist with the FIR run's
                                  activity
feed points          M7 straps    crossings with the top's M8 straps at an assumed 20 um pitch
limit                3% per rail  the tile's part of the chip's drop
==================== ============ ============================================================

All macro figures are estimates. The feed points are derived in
``doc/integration.rst``, and the sign-off IR check measures the drop.


RTL freeze
----------

The RTL is frozen at commit c26ccca, the last change to ``rtl/``. The first
full sign-off run on the routed layout called for no RTL change: gate-level
simulation, equivalence, crossings and the bench passed, and slack was met in
every mode and corner (``runs/``). Line coverage is 99.2% and branch coverage
99.0%. Later RTL changes need a reason from a report, a review or a failing
test.

The outline is fixed with the RTL. The synthesized cells at REG_ENTRIES = 16,
with their scan flops, take 52% of the core outside the macros and the
keep-out, which gives the die of 162.00 x 125.28 um (20,295 um2, aspect
1.293:1 on the 2.16 um placement step) and the core of 157.68 x 120.96 um.

Changes after freeze
~~~~~~~~~~~~~~~~~~~~

===================== ==============================================================
Change                Reason
===================== ==============================================================
BIST comparator of    The scan shift check, run with unknown data in every macro,
the three SRAM        showed each wrapper's fail flag capturing an unknown value,
wrappers reads the    which would fail scan patterns on a tester (R18 in the
read data after the   Spitfire-DSP design review). While ``scan_mode`` is low the
scan bypass           read data equals the macro output, so functional and BIST
(``rdata``), not the  results are unchanged. The compare path now passes the bypass
macro output          multiplexer and is timed by the sign-off of the rebuilt
                      layout.
RUN and BIST start    A ``bist_start`` edge that reached BIST in the cycle in which a
interlocked, refused  RUN acted started both the core and BIST, and an edge one cycle
request sets RUNBUSY  earlier dropped the RUN without an error (R19). A RUN that acts
or BISTBUSY           refuses that cycle's BIST start with BISTBUSY, and a RUN that
(release 1.1)         meets a starting BIST sets RUNBUSY. The change was made as an
                      ECO on the routed 1.0 database, and the RTL holds it from
                      release 2.2.
Access window over    The top could not reach the monitor in the keep-out, because
the keep-out, M5 to   the tile's signal wires crossed the square on M5 to M7 and the
M7 free of tile       abstract closed those layers over the whole die. Inside
signal wires in x =   the window the power straps, their vias and 14 clock wires of
46.80 to 61.50 um,    the tree stay, and the abstract writes them as obstructions.
y = 55.14 to 70.14 um The monitor takes its signals and supplies from the top's M8
(release 1.2)         through the window. The change is metal only, on the routed
                      1.1 database: 198 nets are routed again and no cell changes.
                      The window and its figures are given in the integration
                      notes, section Keep-out.
PE hot sets against   The placer had spread both PEs through the band, and on the
the keep-out, cache   FIR workload their peak 5 um bins of standard-cell power lay
pair under the third  23.7 um and 37.4 um from the square's centre, so a monitor
north pair, M5 to M7  in the square read the band rather than a PE. The layout is
free of tile signal   made again from the patched RTL with the floorplan of the
and clock wires over  subsection Release 2.0, the same outline and the same pins
the whole square      with their shapes and order. No clock wire stays in the
(release 2.0)         square; the straps stay.
Layout again for      Release 2.0 had 1,668 more standard cells than 1.2, a tenth
power and area, the   of them hold buffers, and its hot-spot bars did not count the
same netlist, pins    PE clock buffers. The same netlist is laid out again with
and floorplan         hold margins measured per stage, a threshold-voltage sizing
(release 2.1)         stage, drive sizing in the ECO and the PE clock buffers
                      spread (subsection Release 2.1).
Loop stack counted at The loop stack counted and popped when an end was fetched,
issue, halt lets a    and discarded fetches left it changed (R35). A halt during an
taken interrupt go    interrupt's drain lost the interrupt (R36). Circular
first, circular       addressing compared after the 16-bit wrap (R37). A refused
compare before the    BIST start or RUN set its error bit a cycle late for the
wrap, refusals        request behind it (R38, R39). The RTL is repaired and laid
flagged in their own  out again by the 2.1 flow (subsection Release 2.2).
cycle (release 2.2)
BISTDMA flagged in    A DM or PM transfer during BIST set BISTDMA a cycle late for
its own cycle         the request behind it (R40). The DM and PM controllers flag it
(release 2.3)         in the request's cycle, and the RTL is laid out again
                      (subsection Release 2.3).
Layout again at 62%   Release 2.3 drew more standard-cell power on the FIR workload
density, the same     than release 2.1. The placer and the hot sets' regions pack
RTL, pins and         at 62% in place of 59%, the cores against the square keep
floorplan             59%, and the layout is made again (subsection Release 2.4).
(release 2.4)
===================== ==============================================================

References
----------

* 'TI Aims for Floating-Point DSP Lead', Microprocessor Report, Berkeley
  Design Technology.
* 'TigerSHARC Sinks Teeth Into VLIW', Microprocessor Report, Berkeley Design
  Technology.
