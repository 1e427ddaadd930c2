Spitfire-DSP verification plan
==============================

The Spitfire-DSP tile is checked at its ports against a reference model, and
then on its netlists and layout by the ``signoff`` command and a few project
scripts. The model and the testbench are written from
``doc/interface.rst`` alone, independently of the RTL, and treat the tile as a
black box at its ports. Sizes and margins that these checks hold the design to
are derived in ``doc/spec.rst``, and the findings named below are those of
``doc/design_review.rst``.


Reference model
---------------

The model in ``model/`` is Python with NumPy. It executes the instruction set
bit for bit: both PEs with REG_ENTRIES as a parameter, all multiplier, ALU
and shifter operations under the specified FP32 rules, flags and conditions,
result delays counted in issue slots with the priority of same-slot writes,
empty slots after taken branches and short loop entries, both address
generators, the loop and PC stacks, interrupts, halt, EVENT and the memories.
A core store to PM changes the instructions issued four or more slots after
it, as in the hardware.

The model leaves out stalls, which change cycle counts and not results. The
exact slot at which an interrupt is taken is left to the implementation, so
interrupt cases are written to give the same results for any slot. For the FIR
workload the model also estimates the cycle count, counting the
instruction-cache misses of the kernel's layout.

``model/test_model.py`` tests the model itself with pytest: FP32 results of
normal operands against NumPy's float32, integer operations, address sequences
worked by hand and slot timing. ``model/gen_cases.py`` writes the test cases
into ``tests/cases/`` from fixed seeds, and with ``--check`` it regenerates
them into a temporary folder and fails on any difference from the committed
files.


Test cases
----------

Each case is a folder in ``tests/cases/``. The generator writes the random
streams, the hazard, write-priority, branch-delay, addressing, bank,
arithmetic, branch, loop, interrupt and overlay cases, one register case for each REG_ENTRIES from 8 to 16, and the
FIR workload. Programs end with HALT and use registers 0 to 7 unless the case
is for one REG_ENTRIES value. Each random stream keeps its data in its own DM
bank, so the sixteen streams reach all eight. The bank case loads and stores
every DM and PM bank from the core, on both buses in one slot, and meets a
cache refill with a waiting store in each PM bank. The arithmetic cases hold
rounding ties and carries of FMUL, FADD, FSUB and FLOAT in both PEs, and the
nested-loop case returns to a stale loop-stack end at depths 0 and 1. The
branch case ends with a RETURN on an empty PC stack, and the bench compares
the ERROR register with the model's after every case. The dma run meets
instruction-cache misses with forced DMA cycles, the bist_fail run holds a
tag bit for the first 256 cycles of a run only, which only the full march
finds, and the overlay run holds a PM store behind a miss three slots before
the cached word that it rewrites.

================= ======================================================================
File              Contents
================= ======================================================================
``load.hex``      address and data entries that the bench writes over the fabric port
                  while the core is halted, ending with address FFFF
``expect.hex``    entries in the same format, read back after the program halts and
                  compared word for word
``meta.hex``      start address, cycle limit, expected cycles between the two EVENT
                  pulses, interrupt lines and the cycle at which they rise, the FIR flag
                  and the REG_ENTRIES value the case needs
``program.asm``   disassembly of the program, for readers
================= ======================================================================

The bench skips a case made for another REG_ENTRIES and says so. Cycle counts
between EVENT pulses are checked only in code with no PM data access, no DMA
and no interrupt, where no stall can occur.


Testbench
---------

The top-level testbench, module ``tb`` in ``tb/``, drives and observes only the
tile's ports. Its fabric driver holds valid and data until ready and samples
on the rising edge, and each read-return word is checked against an
expectation. Each run resets the tile first, reads its clock period from
``+period_ns`` (1.25 ns unless given) and has a watchdog. The bench passes
from any start state of registers and memories, since it judges no output
before the reset has acted, and it runs both in Verilator, as the sign-off
command builds it, and in the four-state simulator. It overrides no parameter,
uses no DPI and writes no file. Its runs must take less than 40 s together,
because gate-level checks repeat them many times.

A run passes when its last line is ``BENCH PASS``. The ``fir`` run's
``FIGURE fir_macs_per_cycle`` line becomes the sign-off figure
``bench_fir_macs_per_cycle``. The figure is 16,384 MACs divided by the cycles
from the kernel's first instruction to its last store, which EVENT pulses mark.

============== ============================================================================ ========
Run            Checks                                                                       Findings
============== ============================================================================ ========
``fir``        64-tap FP32 FIR over 256 samples in the specified data layout. All 256       R1, R2
               outputs are compared with the model, and the run prints its MACs per cycle
               and fails below 1.9. Its activity is the workload for power and IR.
``random``     random instruction streams with all multiplier, ALU and shifter operations,  R1
               random conditions, FP special values, DM and PM loads and stores, LDI,
               branches and short loops, reads inside pending delays and same-slot writes
               to one register
``directed``   the hazard, addressing, FP and integer arithmetic and branch cases, loops    R1, R3,
               with bodies of one, two and three instructions and nested loops with cycle   R16, R17,
               counts, and missing registers for the REG_ENTRIES that the ID register       R35, R37
               reports. The write_priority case lands DM and PM loads, a product and an ALU
               result or LDI in one slot on every sharing of four registers, and the
               branch_delay case reads a product across taken and untaken branches, calls,
               returns, short loop entries and loop back edges. loop_abort, loop_idle and
               the loop_halt cases put a JUMP with abort, an IDLE or a HALT at each of the
               last three places of a loop body, and circular_ends walks circular buffers
               through both ends of the 16-bit space. Every case checks CORE_STATUS.
``irq_halt``   interrupts with a handler and RTI, ``evt_halt`` and the HALT packet during a R15
               loop, CORE_STATUS.PC, restart by RUN, EVENT pulses, RUN while running. Under
               DI, a jump to itself is stopped by both, and a loop with results in flight
               is stopped at each PC of its body by both and restarted there, its DM trace  R36
               compared word for word. A HALT packet and ``evt_halt`` are swept against an
               interrupt edge, from a loop and from IDLE, and each offset must give halt
               first, interrupt first or handler issued, in that order. A JUMP with abort
               out of a single loop lands on the end of a loop that a halt left open
               before the last RUN, which must not count as an enclosing loop's end.
``dma``        DMA reads and writes to DM and PM while the core uses the same banks, the    -
               wait bound and the forced stall, back-pressure on ``fab_rd_ready``, four
               reads outstanding, unmapped addresses and ERROR
``bist_pass``  BIST by packet and by pin with all fail bits clear and the cycle count below R4, R8,
               6,000, a DMA write and read queued behind the start, and a start while the   R38
               core runs, with ERROR read one and two requests behind the refused packet
``bist_fail``  a stuck bit in each of the 14 macros in turn, each reported by its own fail  -
               bit and by ``bist_fail`` with every other fail bit clear, a DM bank and a PM
               bank that fail in one run, and a bit of one word that cannot rise from 0 to
               1, in a PM bank and in the cache data array. All 17 BIST runs are full
               length.
``reset``      reset with ``fab_wr_valid`` held across the reset edge, with reads held back R5
               by ``fab_rd_ready``, and an access in the first cycle after it ends. Memory
               is kept, the core is halted and the BIST outputs clear.
``overlay``    core PM stores that rewrite a routine which ran through the cache, the       R14
               routine run again, and a fabric write into cached code between two runs of a
               routine
``csr``        the ID register, CORE_STATUS and BIST_STATUS, the RUN, HALT and BIST         R40
               packets, and the ERROR bits, with ERROR read right behind DM and PM
               transfers during BIST and one to three requests behind
``start_meet`` a RUN packet against a ``bist_start`` edge from four cycles before to four    R19, R39
               after the edge that accepts it, and against a BIST_START packet back to back
               and one cycle apart in both orders. Each case checks which request acted,
               both ERROR bits, BIST_STATUS, CORE_STATUS and ``evt_halted``, and that
               ``evt_halted`` and ``bist_done`` are never low together. In the pin cases an
               ERROR read right behind the RUN packet must show RUNBUSY exactly when the
               RUN is refused. The 13 outcomes come from the model.
============== ============================================================================ ========

Two assertions are active in all runs. ``bist_done`` and ``bist_fail`` may
change only when a BIST run starts or ends (R11), and ``scan_out`` must be low
while ``scan_mode`` is low.

The BIST fail runs use the project's macro models in ``tb/models/``. The
package ``sram_fault_pkg`` holds two faults, each placed in every macro whose
instance path contains the name the bench gives. A stuck bit is stored at its
value in each word the macro writes. A transition fault keeps one bit of one
word from rising from 0 to 1, so a 1 already stored holds, and only a read
after the opposite write finds it (r1 after w1 in March C-). Escape marks are
dropped from the path before the comparison, so the same names reach the
macros of a flattened netlist.

The sign-off bench cannot override parameters, and the FIR on a build with
REG_ENTRIES = 8 therefore runs outside it, as one of the project checks below.


Project checks
--------------

These scripts cover the targets that the ``signoff`` command does not
measure. ``make checks`` runs them after a sign-off run, and each script fails
when its input is missing or unreadable. Each script must be seen to fail once
on a bad input, which is kept in ``tests/cases/``.

================= ========================= ==================================================== =================
Check             Reads                     Passes when                                          Key
================= ========================= ==================================================== =================
scan shift        final netlist in the      a flush pattern passes each chain with the chain's   ``scan_shift``
                  simulator, with the kit's length and polarity, and in 32 captures, each with
                  cell models               every macro word and read output unknown, no scan
                                            flop captures an unknown; unloads and a second load
                                            flush the same way
reset, four-state final netlist from an     from the second cycle in which the reset acts until  ``xprop_reset``
                  unknown state in the      100 cycles after it ends, no control output is
                  four-state simulator      unknown
SRAM margin       func timing at SS from    every path into or out of each of the 14 macros has  ``sram_margin``
                  the sign-off run          at least 25 ps of setup slack, an estimate
SLVT share        final netlist             SLVT cells make at most 28% of the standard cells    ``slvt_share``
utilization       placed database           the standard cells, with scan flops and placement    ``utilization``
                                            repair, fill 52% of the free core area, within two
                                            points; the tree and hold buffers come later
floorplan         placed DEF and the flow   keep-out, pin sides, macro rows and orientations,    ``floorplan``
                  settings                  channel widths, routing layers and chains as
                                            specified, and band density at most 65% at global
                                            placement
clock skew        timing after the clock    each macro's clock pin lies within 60 ps at SS and   ``clock_skew``
                  tree                      30 ps at FF of the registers that drive or capture
                                            it
BIST cycles       log of the ``bist_pass``  BIST_STATUS reports fewer than 6,000 cycles          ``bist_cycles``
                  run
chain lengths     final netlist             twelve chains from ``scan_in[i]`` to                 ``chain_lengths``
                                            ``scan_out[i]``, the longest at most 5% longer than
                                            the shortest, none ending on a synchronizer's first
                                            flop
chain file        hand-off chain file and   order, length, inversion, ``scan_in`` and            ``chain_file``
                  final netlist             ``scan_out`` of every chain agree
FIR at 8 entries  RTL built with            the ``fir`` run reaches at least 1.9 MACs per cycle  ``fir_regs8``
                  REG_ENTRIES = 8
================= ========================= ==================================================== =================

``make handoff-check`` reads the hand-off views back: the LEF against the
generated pin map, the GDS cells and die, the chain file, each SDC alone in a
timing session, every timing model's port arcs against flat timing within
2 ps or 2%, and sign-off's slack of each mode and corner rebuilt from the
hand-off files within 1 ps. ``make handoff-check-bad`` shows each of these
failing on its bad input in ``tests/cases/handoff`` and
``tests/cases/handoff_timing``.

The control outputs of the four-state check are ``fab_wr_ready``,
``fab_rd_valid``, ``evt_halted``, ``evt_event``, ``bist_done``, ``bist_fail``
and ``scan_out``. ``fab_rd_data`` is a data output and is excluded. The skew
limits are the allowances used in the SRAM budgets of ``doc/spec.rst``.


Sign-off
--------

``signoff run signoff/dsp_tile.toml`` runs all checks of the sign-off command
on the tile. ``signoff/dsp_tile.toml`` includes the locked limits in
``signoff/dsp_tile.limits.toml`` and adds what follows the implementation,
such as file paths, modes, macro models and feed points.

========= ============================ ======================================================================
Group     Checks                       On this tile
========= ============================ ======================================================================
function  design, bench, gatesim,      the bench on the RTL, and the same runs on the synthesized and final
          coverage, mutants            netlists from random and all-ones starts with the project's macro
                                       models, line and branch coverage, and mutants
logic     size, equiv, rtl, structure, cell count against the planned size, the final netlist equal to the
          crossings                    synthesized one and to the RTL, and the two synchronizers (``rst_n``
                                       and ``bist_start``) as the only crossings
timing    corners, parasitics, slack,  func, bist and shift at SS with maximum RC and at FF with minimum RC,
          clocks, electrical, sdc,     on extracted parasitics with 5% OCV, the port budgets and
          constrained, exceptions      uncertainties of the limits file, and a written reason for each
                                       exception
layout    placement, macros, grid,     legal placement with taps within 30 um, the macros on the grid,
          routing, antenna, power, ir  routing on M1 to M7, power on the ``fir`` activity with the macro
                                       figures of the specification, and the drop from the assumed feed
                                       points
decks     drc, lvs                     the kit's decks on the merged GDS. The macros have no GDS, and no
                                       class of error beyond a stock block's is accepted.
project   lock, goals, record          the locked limits file, the goal of 1.9 MACs per cycle, and the main
                                       figures within 2% of ``runs/signoff.csv``
========= ============================ ======================================================================

``make signoff`` rebuilds the tile from a clean checkout to GDS, runs the
sign-off command and then ``make checks``. It runs outside CI, and its
failures are the next work. The tile is signed off when one such run gives
SIGNOFF PASS and all project checks pass.

On each landing, CI runs ``signoff run signoff/dsp_tile_v22.toml --only
lock,design,bench,coverage,mutants``. It then runs the flow of the delivered
release, 2.4, through placement (synthesis, floorplan with the window's
blockages and the hot-set regions, placement and scan stitch in
``build/v22``), the equivalence check of the placed netlist against the RTL,
``signoff run --early`` on the placed DEF and the 2.4 floorplan check (band
density, cache pair, regions and the targets of release 1.0). The floorplan
stage fails on an illegal macro or an unconnected supply, and the early
sign-off on an unconstrained endpoint or a constraint that matches nothing.
CI also runs the project's checks on their bad inputs and the start_meet
mutants below. It aims at 20 minutes.


Release 1.1
-----------

Release 1.1 carries the fix of R19 as an ECO on the routed 1.0 database. The
patch in ``eco/`` holds the RTL fix, the ``start_meet`` run, the connection of
the new BIST input in the memory unit bench, and the model's rule with its
tests. ``make eco-tree`` applies it to a copy of the release 1.0 tree in
``build/eco/tree``. From release 2.2 the tree holds the change itself, so the
patch and the 1.1 and 1.2 targets below run at the release 2.1 commit.

``signoff/dsp_tile_eco.toml`` runs every sign-off check on the patched copy
and the ECO layout: the bench with ``start_meet``, gate simulation on the
patched synthesis and the ECO's final netlist, coverage and mutants on the
patched RTL, and a frozen check against the rebuilt 1.0 final DEF. The frozen
check holds pins, pin order, outline and every start cell's place, and lists
the start cells that the ECO removes. Goals bound the cells added and removed,
the cells moved (none) and the nets routed again. The project's own checks
run on the ECO layout as on 1.0, and ``make eco-equiv`` proves the ECO's final
netlist equal to the patched RTL with scan held off.

Up to release 2.1, CI added the ECO configuration's lock, design and bench on
the patched copy, the unit benches and the patched model on the same copy, and
``make eco-bench-release-1.0``, which passed only when ``start_meet`` failed on
the 1.0 RTL. These targets run at the release 2.1 commit. The RTL holds the
change from release 2.2, and ``make start-meet-mutants`` in CI runs
``start_meet`` on three hand-made mutants of it (``tests/cases/eco_mutants``):
the ``run_req`` gate of the BIST start removed, the BIST start left out of
``run_allowed``, and ``run_req`` tied low at the BIST engine. Each must fail
the run, and a change to a comment must leave the check failing
(``make start-meet-mutants-bad``).


Release 1.2
-----------

Release 1.2 opens an access window over the keep-out in metal alone, on the
routed 1.1 database (R20 to R24 in the design review). Its RTL, netlist and
cells are those of release 1.1, so the bench, gate simulation, coverage and
mutant runs of ``signoff/dsp_tile_window.toml`` repeat those of 1.1 on the
patched copy, and the checks that judge the change are on the layout:

================== ===========================================================
Check              What it reads and what fails it
================== ===========================================================
frozen (sign-off)  the rebuilt 1.1 final DEF as the start, keeping pins, pin
                   order, outline, netlist, clock-tree cells and base layers
                   (cells and fill in their places); goals of no cell added,
                   removed, moved or resized and at most 300 nets routed again
window check       the final DEF and GDS: any signal shape of the tile on M5
                   to M7 or V4 to V7 inside the window, other than the held
                   clock shapes equal to 1.1's, fails
wiring changes     the 1.1 and 1.2 DEFs: a clock or held net with new wiring,
                   or a net added or removed, fails
SRAM clock pins    the skew check's tables of 1.1 and 1.2 at SS and FF: an
                   arrival or skew that moves by more than 1 ps fails
scratch top        the 1.2 abstract with a stand-in monitor, routed from M8;
                   a router marker, an unjoined pin, or a short or spacing
                   violation against the tile's DEF shapes fails, and the
                   same route must fail on release 1.1's abstract
abstract           the window open but for obstructions no wider than a strap
                   over at most a quarter of it, and every difference from
                   release 1.1's abstract inside the window
================== ===========================================================

The sign-off of 1.2 and the rebuilds of releases 1.0 to 2.1 against the
content hashes in ``runs/release-defs.sha256`` run at the release 2.1 commit
(``make signoff-1.2`` and ``make release-defs`` there). CI keeps the window
check on its small cases (``tests/cases/window``), the wiring and SRAM clock
comparisons on bad inputs, the hot-spot map on a bad input, the abstract's
window cases and the scratch-top route on release 1.1's abstract
(``tests/cases/handoff``).


Releases 2.2 to 2.4
-------------------

Release 2.2 repaired the RTL faults R35 to R39. Each repair has a bench test
that fails on the 2.1 RTL and passes on the repaired RTL
(``runs/2026-12-23-release-2.2.rst`` gives the failing lines), and the
reference model gives the outcomes.

Release 2.3 repairs R40 in the DM and PM controllers and is laid out again by
the 2.2 flow with the changes of the specification's subsection Release 2.3.
The csr run reads ERROR right behind a DM write and a PM write accepted
twenty cycles into a BIST run, with one to three ID reads between, and right
behind a DM read and a PM read; each read must return BISTDMA set. On the
2.2 RTL the reads right behind the writes return 0, and the run fails with two
errors (``runs/2026-12-23-release-2.3.rst`` gives the lines). The memory unit
bench checks that each controller flags a transfer during BIST in the cycle of
its request. The reference model needed no change: it performs each request
in order and sets the bit before the next.

Release 2.4 lays the RTL of release 2.3 out again with the densities of the
specification's subsection Release 2.4. Its RTL, and so its bench, coverage
and mutant runs, are those of 2.3.

``signoff/dsp_tile_v22.toml`` runs every sign-off check on ``rtl/`` and the
layout of the current release, 2.4, with a frozen check of pins, pin order and
outline against the frame of the 2.1 final DEF
(``signoff/dsp_tile_v21_frame.def``). ``make signoff`` builds the release from
a clean checkout and runs sign-off, the project's own checks, the floorplan
check, the window check over the whole square, the IR report beside it, the
hot-spot bars, the power-and-area check and the equivalence of the final
netlist with the RTL.


Open items
----------

A check that has not passed yet stays listed, one row each, with its best
figure and its cause:

* ``tb/pending`` is the one list of open items that the sign-off command
  reads. It holds the sign-off command's misses under keys of the form
  ``dsp_tile:CHECK`` or ``dsp_tile:CHECK:ITEM``, bench runs that fail as
  ``dsp_tile:bench:run/NAME``, and the project checks that miss under their
  keys from the table above, which have no colon. It now holds
  ``power_area_power_bar`` (standard-cell power of release 2.4 against its
  bar) and the row that lets bench items stand open while a change to the
  released design is open.
* No ``signoff/pending`` is kept, since the command takes only one list.

A row under which nothing fails is removed. A fault of the sign-off command
itself is listed with a reason that starts with ``tool:``, and the smallest
project check that covers the point stands in for it. A target that three
different, well-founded attempts have missed stays listed with its best
figure, and the README then states that the tile is not signed off.
``runs/`` keeps the table of runs and a short record of each run that decided
something.
