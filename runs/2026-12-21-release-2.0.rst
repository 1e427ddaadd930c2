Release 2.0
===========

This is the record of the first release run of 2.0, on commit a1b3680. Its
layout missed the hot-spot check's first bar for PE X and the hand-off's
model arcs of ``scan_in[11]``, and it is superseded by the layout of the
second release run (``runs/2026-12-22-release-2.0.rst``), to which the tag
``v2.0`` was moved. The figures below are those of the first run.

Release 2.0 lays the patched RTL out again with each PE's multiplier and ALU
in placement regions against the keep-out and M5 to M7 free of tile wires
over the whole square. The floorplan trial is recorded in
``runs/2026-12-21-v2-trial.rst``. This record holds the release runs and the
comparison with release 1.2.

Release runs
------------

The release runs were made on commit a1b3680 in clean clones of the
repository, each with an empty ``build/`` folder: the four layouts, ``make
signoff`` and then ``make handoff handoff-check`` in one clone, ``make
v2-finish`` and the release run (``-j 8``) in a second, each clone with the
locked limits beside it, and ``make ci`` through ``.ci/run`` with an empty
HOME in a third. The two sign-offs held one lock, so that one whole sign-off
ran at a time.

========================================== =============== =====================================
Run                                        Time            Result
========================================== =============== =====================================
``make window-finish v2-finish``           18 min          the four layouts from the RTL
``make signoff``                           40 min          the 1.0, 1.1 and 1.2 final DEFs
                                                           equal their release hashes; SIGNOFF
                                                           PASS on ``dsp_tile_v2`` (30 passed,
                                                           lock, frozen and record included);
                                                           every own check passes on the 2.0
                                                           layout; the window check passes over
                                                           the whole square and fails on 1.1;
                                                           the IR report passes; the hot-spot
                                                           check fails on PE X's bar 1 (listed);
                                                           netlist equal to the patched RTL;
                                                           exit 2 from the hot-spot check
``signoff run signoff/dsp_tile_v2``        29 min          SIGNOFF PASS, 30 passed, release
``.toml --release``                                        bars, nothing open
``make handoff handoff-check``             13 min          every read-back passes but 4 model
                                                           arcs of ``scan_in[11]`` (listed);
                                                           slack rebuilt within 0.17 ps; the
                                                           stand-in monitor routes on the 2.0
                                                           abstract and fails on release 1.1's
``make ci`` (``.ci/run``, empty HOME)      22 min          passed
``--only drc --seed N``, N = 401 and 402   25 to 30 min    0 violations in each (working tree,
                                                           the same final DEF)
========================================== =============== =====================================

The 2.0 final DEF was byte for byte the same in both layout clones and in the
working tree that the trial and the recording run used (MD5
481d9b100587d4f9ae04a231ecf3602c).

The 2.0 configuration's verdict and figures (excerpt in
``runs/2026-12-21-release-2.0-signoff.txt``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       3 of 3 items passed, 254 s
           pass pins, pin_order, outline: 0 changes each
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_fir_macs_per_cycle=1.94 synth_cells=33065 die_area_um2=20295 core_area_um2=19073 cell_area_um2=5776.2 wire_length_um=4.7225e+05 power_mw=53.498 period_ns=1.25 setup_slack_ns=0.076899 hold_slack_ns=0.026093 timed_endpoints=36841 exceptions=14 excepted_endpoints=42 max_delays_ns=1.25 multicycles=7
   SIGNOFF PASS dsp_tile_v2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen line is condensed from the report's items. The release run applied
the release bars with no pending row, set release in its report and left no
check out, and gave the same 30 passes and figures. A first release run in
the second clone stopped on the frozen check alone, because that clone had
built only the 2.0 layout and not the 1.2 DEF that the check starts from; it
was run again after ``make window-finish``. ``make signoff``
checked the rebuilt releases against their hashes and ran the project's
checks:

.. code-block:: text

   build/flow/6_final.def: OK
   build/eco/6_final.def: OK
   build/window/6_final.def: OK
   PASS scan_shift: 12 chains of 454 to 455 flops shift, capture 32 times with 14 macros unknown, and unload
   PASS xprop_reset: no control output is unknown from the second cycle of reset on
   PASS sram_margin: 14 macros, worst slack 108.6 ps against 25 ps (estimate)
   PASS slvt_share: SLVT is 6.5% of 41380 standard cells, at most 28%
   PASS clock_skew: at SS every macro clock pin lies within 60 ps of its registers
   PASS clock_skew: at FF every macro clock pin lies within 30 ps of its registers
   PASS bist_cycles: 2 BIST runs, the longest 5125 cycles, at most 6000
   PASS chain_lengths: 12 chains of 454 to 455 flops
   PASS utilization: 53.1%, within 2 points of 52%
   PASS def: no signal shape inside the window, 0 held clock shapes equal the reference, 0 held nets listed
   PASS gds: every shape inside the window lies on a strap or a held clock shape
   PASS window
   v2-window-check-release-1.1: fails with 2385 FAIL lines
   PASS ir_square: both rails within the limit
   FAIL  bar 1 PE X: peak bin (31.50, 60.14) to (36.50, 65.14) um does not touch the keep-out square, centre 20.0 um from its centre
   FAIL hotspot bars: 1 miss
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, scan_mode=0 ...

The IR report's worst cells beside the square were a clock buffer of PE X's
multiplier at (41.90, 62.37) um on VDD (2.19 mV, 0.31%) and a PE Y multiplier
register at (58.78, 53.46) um on VSS (1.86 mV, 0.27%); the worst of each rail
is the cache tag macro's supply pin (8.10 mV and 7.50 mV). On release 1.2's
layout and sign-off table the hot-spot check fails on all four items, as it
must (``make hotspot-bars-release-1.2``, with 1.2's table pointed at by
``HOTSPOT_REL12_POWER``):

.. code-block:: text

   FAIL  bar 1 PE X: peak bin (151.50, 95.14) to (156.50, 100.14) um does not touch the keep-out square, centre 105.9 um from its centre
   FAIL  bar 1 PE Y: peak bin (21.50, 40.14) to (26.50, 45.14) um does not touch the keep-out square, centre 36.1 um from its centre
   FAIL  bar 2 PE X: 8.9% of PE X power within 20.0 um of the square's centre, under the bar of 25.0%
   FAIL  bar 2 PE Y: 15.1% of PE Y power within 20.0 um of the square's centre, under the bar of 25.0%

The hand-off read-back compared 640 port arcs of each func model and 740 of
each shift model with flat timing. Four arcs of ``scan_in[11]`` at the slewed
point of shift differ by 3.1 ps against the 2 ps tolerance, and every other
arc lies within 1.64 ps. The session built from the hand-off files alone gave
sign-off's slack in every mode and corner within 0.17 ps:

.. code-block:: text

   FAIL liberty at shift ss_slewed: setup rise max at scan_in[11]: model -59.93 ps, flat -56.85 ps, off by -3.08 ps
   FAIL liberty at shift ss_slewed: setup fall max at scan_in[11]: model -74.55 ps, flat -71.47 ps, off by -3.08 ps
   FAIL liberty at shift ff_slewed: setup rise max at scan_in[11]: model -38.86 ps, flat -35.75 ps, off by -3.11 ps
   FAIL liberty at shift ff_slewed: setup fall max at scan_in[11]: model -36.10 ps, flat -32.99 ps, off by -3.11 ps
   mode   corner check   sign-off ps  hand-off ps  difference
   func   SS     setup         76.90        76.90       +0.00
   func   FF     setup        349.22       349.40       +0.17
   func   FF     hold          26.09        26.09       +0.00
   shift  SS     setup       1140.88      1140.88       +0.00
   timing: 0 failures against build/signoff/dsp_tile_v2/report.json

The abstract equals release 1.2's in outline and all 190 pins and differs
only inside the square, where 1.2's held clock wires are gone and the straps
run over the strip from x 46.5 to 46.8 um; each removed and added obstruction
is listed. The scratch top:

.. code-block:: text

   PASS lef: window (46.5, 55.14) to (61.5, 70.14) open but for kept shapes, M5 4 (3.2%), M6 6 (11.5%), M7 4 (11.8%), cut layers obstructed: none
   PASS lef: window against 6_final.def: the supplies' straps and vias alone, no held net, each kept shape on them and each of them obstructed, no other net in the window
   compare_lef: 190 of 190 pins equal, outline 162 BY 125.28
   compare_lef: PASS
   scratch_top: 18 of 18 nets join their monitor pin and their M8 port
   PASS top_shorts: no short or spacing violation with the tile
   handoff-check-top: release 1.1's abstract fails: FAIL scratch_top: 60 router markers of type Short FAIL scratch_top: 3 router markers of type Open FAIL scratch_top: mon_1 has no wire

Release 1.2 against 2.0
-----------------------

Sign-off figures of the two configurations, each from its own layout
(``scripts/eco/compare_reports.py``), with release 1.2's from its release
sign-off on commit c5be03e and release 2.0's from the run above:

=================================== =========== ===========
Figure                              Release 1.2 Release 2.0
=================================== =========== ===========
setup slack, func, SS (ps)          34.1        76.9
setup slack, func, FF (ps)          384.8       349.2
setup slack, bist, SS (ps)          34.1        76.9
setup slack, bist, FF (ps)          384.8       349.2
setup slack, shift, SS (ps)         1190.1      1140.9
setup slack, shift, FF (ps)         1216.8      1199.1
hold slack, func, SS (ps)           54.1        61.9
hold slack, func, FF (ps)           19.5        26.1
hold slack, bist, SS (ps)           54.1        61.9
hold slack, bist, FF (ps)           19.5        26.1
hold slack, shift, SS (ps)          54.1        61.9
hold slack, shift, FF (ps)          19.5        26.1
static IR drop (estimate) (%)       1.36        1.16
power, FIR workload (estimate) (mW) 52.9        53.5
standard cells as placed            40,023      41,380
cells after synthesis               33,065      33,065
wire length (um)                    393,230     472,248
DRC violations                      0           0
=================================== =========== ===========

=================================== ================== ==================
Figure                              Release 1.2        Release 2.0
=================================== ================== ==================
static IR drop, VDD (estimate)      1.36%              1.16%
static IR drop, VSS (estimate)      1.35%              1.07%
worst cell beside the square, VDD   not measured       0.31%
and VSS (estimate)                                     and 0.27%
hold buffers (HB cells, ``hold*``)  2,885              4,609
vias                                482,007            531,533
global-route overflow               none (window       none (1,094 gcell
                                    route)             edges above the
                                                       adjusted capacity,
                                                       all with free
                                                       tracks)
router markers                      0                  0
SRAM setup margin, SS (estimate)    70.2 ps            108.6 ps
SRAM clock pins to their registers, 43.6 ps, 24.4 ps   51.3 ps, 21.9 ps
SS and FF
clock skew, SS                      53.4 ps            52.5 ps
clock insertion delay, SS and FF    244.7 ps, 138.2 ps 251.3 ps, 140.6 ps
PE X peak bin from the square's     105.9 um           20.0 um, two bins
centre                                                 west of the square
PE Y peak bin from the square's     36.1 um            10.0 um, against
centre                                                 the east edge
PE power within 20 um, X and Y      8.9%, 15.1%        27.4%, 26.0%
=================================== ================== ==================

Setup at SS gained 42.8 ps, because the PEs' own paths got shorter: their
multipliers and ALUs now sit together in the band, where 1.2 had spread them
to the east row end and into the channels. The wires grew by 20%, most of it
on M6, for the paths from the sequencer and the banks to the PEs. Hold
buffers grew by 1,724, from the ECO stage's hold repair on the extracted
wires at a 25 ps margin over the longer nets. The hot-spot figures of 1.2 are
those of the 2.0 measure (bins registered to the square, power per placeable
area) on 1.2's sign-off table (``make hotspot-bars-release-1.2``, which fails
as it must).

Not run or not judged
---------------------

* The sign-offs of releases 1.0, 1.1 and 1.2 were not run again at this
  release; their final DEFs were rebuilt and compared with their release
  hashes.
* The hot-spot check fails on 2.0 for PE X's bar 1 (listed in the README's
  open items with what limits it). ``make signoff`` therefore exits with an
  error after every other check passed.
* ``make handoff-check`` fails on four timing-model arcs of ``scan_in[11]``
  (3.1 ps against 2 ps), listed in the README's open items.
* The scratch top's short check covers shorts, minimum and wide-metal
  spacing and cut spacing against the tile's DEF, not end-of-line, corner or
  cut-class rules. It routes a stand-in monitor written by the project.
* The SRAM timing, IR drop and power rest on the fakeram macros' typical-only
  views and are estimates. No chip top read the hand-off views.
