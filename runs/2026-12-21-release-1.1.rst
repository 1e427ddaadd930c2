Release 1.1: ECO for R19
========================

Fault
-----

Release 1.0 does not interlock a RUN packet with a ``bist_start`` edge. With
the core halted, BIST idle and ``JUMP 0x000`` at PM address 0, a pin edge
whose synchronized start reached ``mbist`` in the cycle in which the RUN
acted gave ``start_go`` and ``run_go`` together: the core ran from memories
that BIST owned, and BIST still reported a pass. An edge one cycle earlier
let ``fab`` set ``run_req`` from a ``run_allowed`` taken before BIST started,
the sequencer then refused it, and the RUN was lost without RUNBUSY. The
packet path was already safe, since a request behind BIST_START waits a
cycle. The new bench run fails on the 1.0 RTL at exactly these two offsets
(``make eco-bench-release-1.0``, in the simulator):

.. code-block:: text

   32144.688 ns ERROR ERROR pin -1: read 0000000000000000, expected 0000000000000004 (mask ffffffffffffffff)
   start_meet pin -1: RUN edge 20586, BIST start edge 20585, BIST expected to act, bist_done fell 2 cycles after the BIST start edge: FAIL
   32163.750 ns ERROR pin 0: the core runs while BIST runs
   32185.938 ns ERROR pin 0: BIST started
   32192.500 ns ERROR pin 0: read of f005: read 0000001600000002, expected 0000140200000001 (mask ffffffffffffffff)
   32194.688 ns ERROR ERROR pin 0: read 0000000000000000, expected 0000000000000008 (mask ffffffffffffffff)
   start_meet pin 0: RUN edge 25729, BIST start edge 25729, RUN expected to act, evt_halted fell 2 cycles after the RUN edge, bist_done fell 2 cycles after the BIST start edge: FAIL
   start_meet: 13 cases, failed: pin -1 pin 0
   BENCH FAIL

Patch
-----

The RTL part of ``eco/run_bist_interlock.patch``:

.. code-block:: diff

   -  assign error_set[2] = local_write & is_run & !run_allowed;
   +  assign error_set[2] = (local_write & is_run & !run_allowed) | (run_req & bist_running);

   -  assign start_go = start_any & core_halted & !bist_sel;
   +  assign start_go = start_any & core_halted & !bist_sel & !run_req;

with ``run_req`` added as an input of ``mbist`` and connected in
``dsp_tile``. The patched bench's ``start_meet`` passes all 13 cases on the
patched RTL, in the simulator and in sign-off's bench, gate simulation of the
patched synthesis and of the ECO's final netlist from four starts each.

ECO
---

The patched RTL was synthesized with the release script (33,065 cells against
33,047). Synthesis restructured most of the netlist, so the points that the
patch changes were taken from the equivalence checker, which compared the two
syntheses register by register and found 63: the 61 registers of the BIST
engine and its two march engines, the enable of the engine's clock gate, and
ERROR bit 2. ``scripts/eco/plan.py`` copied the cones of those points from the
patched synthesis into the 1.0 final netlist, taking any gate whose cone the
1.0 netlist already computes, and swept the gates that nothing read any more.

=========================================== =======
Step                                        Cells
=========================================== =======
cells from the patched cones                201
buffers of the electrical repair            3
start cells swept (no reader left)          187
fill taken out where new cells stand        666
register and clock-gate pins rewired        63
nets routed again by the ECO stage          380
=========================================== =======

A first trial synthesized the patched RTL with the release synthesis's
operator choices carried over. It restructured the netlist as much and gave a
plan of the same size (199 cells in, 194 out), so the stage runs the release
script unchanged.

``flow/eco_patch.tcl`` read the 1.0 final database, locked every start cell,
took out the fill, legalized only the new cells (27 of them moved over up to
20.2 um for a free site), repaired slew on the new nets with start cells
untouched, put back every fill cell that no new cell covers, and routed the
touched nets incrementally: detailed routing took 4 s with no violation. The
release's ``flow/finish.tcl`` then filled the gaps and wrote the final
database, DEF, netlist, parasitics and GDS. The whole ECO, synthesis included,
takes about five minutes and repeats exactly. The equivalence job proved the
final netlist equal to the patched RTL with scan held off (31 s).

The frozen check of ``signoff/dsp_tile_eco.toml`` against the rebuilt 1.0
final DEF:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           note: placement: frozen.except allows 187 changes
   figures: cells_added=204 cells_removed=187 cells_resized=0 cells_moved=0 nets_rerouted=628

The goals, set from the plan before the layout run, were at most 211 cells
added, 187 removed, none moved and 760 nets routed again. The check counts as
rerouted every net whose wires differ: 237 start nets, 61 of them neighbours
whose wires the router moved, 204 new nets and 187 removed ones
(``runs/2026-12-21-eco-changes.txt`` lists them). It does not count fill.

Before and after
----------------

Both columns come from whole sign-off runs of ``make signoff`` on commit
e40f423 (``scripts/eco/compare_reports.py``):

=================================== =========== ===========
Figure                              Release 1.0 Release 1.1
=================================== =========== ===========
setup slack, func, SS (ps)          49.2        49.3
setup slack, func, FF (ps)          421.8       385.4
setup slack, bist, SS (ps)          49.2        49.3
setup slack, bist, FF (ps)          421.8       385.4
setup slack, shift, SS (ps)         1190.1      1190.1
setup slack, shift, FF (ps)         1216.8      1216.8
hold slack, func, SS (ps)           54.1        54.1
hold slack, func, FF (ps)           19.5        19.7
hold slack, bist, SS (ps)           54.1        54.1
hold slack, bist, FF (ps)           19.5        19.7
hold slack, shift, SS (ps)          54.1        54.1
hold slack, shift, FF (ps)          19.5        19.7
static IR drop (estimate) (%)       1.36        1.36
power, FIR workload (estimate) (mW) 52.9        52.9
standard cells as placed            40,006      40,023
cells after synthesis               33,047      33,065
wire length (um)                    387,373     389,968
DRC violations                      0           0
=================================== =========== ===========

The ECO's own cells lie on BIST paths with slack to spare. The one slack that
moved is func setup at FF: its worst path, ``u_seq.halted`` to the port
``evt_halted``, lost 36 ps because the patched cones add loads to the halted
net. At SS that path is not among the worst. DRC drew the default 45 windows
in each run.

Release runs
------------

The release runs were made on commit e40f423 in clean clones of the
repository, each with an empty ``build/`` folder and the locked limits beside
it: ``make signoff``, then the release run and the hand-off side by side, in
one, and ``make ci`` through ``.ci/run`` with an empty HOME in another. The
clone's 1.0 and ECO final DEFs were byte for byte those of the work tree.

========================================== =============== =====================================
Run                                        Time            Result
========================================== =============== =====================================
``make signoff``                           96 min          SIGNOFF PASS on ``dsp_tile`` (29
                                                           passed) and on ``dsp_tile_eco`` (30
                                                           passed, frozen, lock and record
                                                           included), every own check passes on
                                                           both layouts, ECO netlist equal to
                                                           the patched RTL
``signoff run signoff/dsp_tile_eco.toml``  46 min          SIGNOFF PASS, 30 passed, release
``--release``                                              bars, nothing open
``make handoff handoff-check``             12 min          every read-back passes, the abstract
                                                           equals release 1.0's
``make ci`` (``.ci/run``, empty HOME)      19 min          passed
``--only drc --seed N``, N = 201 to 203    about 30 min    0 violations in each
========================================== =============== =====================================

The ECO configuration's verdict and figures (excerpt in
``runs/2026-12-21-release-1.1-signoff.txt``):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 290 s
   PASS  gatesim      22 of 22 items passed, 2530 s
   PASS  mutants      2 of 2 items passed, 2670 s
           note: survivor 22 (all): build/eco/tree/rtl/pe_mul.sv:222: u_pe_x.u_mul.exponent_e3[0] stuck at 0 in 'exponent_e3 + 10'd2', ...
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_fir_macs_per_cycle=1.94 synth_cells=33065 die_area_um2=20295 core_area_um2=19073 cell_area_um2=5659.7 wire_length_um=3.8997e+05 power_mw=52.871 period_ns=1.25 setup_slack_ns=0.049314 hold_slack_ns=0.019685 timed_endpoints=36857 exceptions=14 excepted_endpoints=36 max_delays_ns=1.25 multicycles=7
   SIGNOFF PASS dsp_tile_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run (``--release --out build/signoff/release``) applied the
release bars with no pending row and gave the same 30 passes, with release
set in its report and no check left out.

Release 1.0's configuration gave ``SIGNOFF PASS dsp_tile: 29 passed`` with
the figures of its own release. The project's checks on the ECO layout:

.. code-block:: text

   PASS scan_shift: 12 chains of 454 to 455 flops shift, capture 32 times with 14 macros unknown, and unload
   PASS xprop_reset: no control output is unknown from the second cycle of reset on
   PASS sram_margin: 14 macros, worst slack 89.5 ps against 25 ps (estimate)
   PASS slvt_share: SLVT is 5.5% of 40023 standard cells, at most 28%
   PASS clock_skew: at SS every macro clock pin lies within 60 ps of its registers
   PASS clock_skew: at FF every macro clock pin lies within 30 ps of its registers
   PASS bist_cycles: 2 BIST runs, the longest 5125 cycles, at most 6000
   PASS chain_lengths: 12 chains of 454 to 455 flops
   PASS utilization: 53.3%, within 2 points of 52%

The SRAM clock pins lie within 43.4 ps of their registers at SS and 24.4 ps at
FF. Utilization is judged on release 1.0's placed DEF, since the ECO places
only its own cells. Gate simulation ran all 11 bench runs, ``start_meet``
included, on the patched synthesis and on the ECO's final netlist from four
starts each, and BIST took 5,124 cycles by packet and 5,125 by pin there.

The hand-off read-back compared 640 port arcs of each func model and 740 of
each shift model with flat timing, and the largest difference was 0.77 ps.
The session built from the hand-off files alone gave the ECO sign-off's slack
in every mode and corner, within 0.18 ps:

.. code-block:: text

   mode   corner check   sign-off ps  hand-off ps  difference
   func   SS     setup         49.31        49.31       +0.00
   func   SS     hold          54.08        54.08       +0.00
   func   FF     setup        385.44       385.26       -0.18
   func   FF     hold          19.69        19.69       +0.00
   shift  SS     setup       1190.13      1190.13       +0.00
   shift  SS     hold          54.08        54.08       +0.00
   shift  FF     setup       1216.85      1216.85       +0.00
   shift  FF     hold          19.69        19.69       +0.00

Bist equals func. The abstract of release 1.1 equals that of release 1.0,
written from the rebuilt 1.0 database, in outline, all 190 pins and every
obstruction, and the pin map generated from it is the committed
``doc/pin_map.rst``. The GDS, chain file and the three SDC files passed their
read-backs, and the chain file equals release 1.0's.

The drc check draws 45 of the die's 221 windows a run. Beyond the default
draw of the whole runs, three runs with ``--only drc`` in the work tree, each
in its own folder, drew seeds 201 to 203 on the same layout and found no
violation; the markers that stock blocks also carry (24,501 to 26,978 a run)
are not judged.

Not run or not judged
---------------------

* The mutant draws of sign-off did not land on the two new terms. Three
  hand-made mutants stand in, each caught by ``start_meet`` alone.
* The frozen check does not count fill, and its rerouted count takes in
  neighbours that the router moved and the nets of removed cells.
* The bench's ``start_meet`` reads BIST running from ``bist_done`` low, moves
  the pin away from the clock edge, and starts every RUN at address 0x000.
* The sub-make that runs the project's checks on the ECO layout is called with
  ``BUILD=build/eco`` and prints warnings that ECO rules override release
  rules of the same names; the checks themselves build nothing.
* The SRAM timing, IR drop and power rest on the fakeram macros' typical-only
  views and are estimates. No chip top read the hand-off views.
