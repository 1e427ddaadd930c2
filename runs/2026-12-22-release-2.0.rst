Release 2.0, second release run
===============================

The first release run of 2.0, on commit a1b3680
(``runs/2026-12-21-release-2.0.rst``), missed the hot-spot check's first bar
for PE X on sign-off's power table, and its hand-off check failed on four
timing-model arcs of ``scan_in[11]``. The floorplan trial's record
(``runs/2026-12-21-v2-trial.rst``, runs 6 and 7) gives the cause of the first
and the changes that followed:

- The trial's power charged each clock gate with the switching of its whole
  gated clock net, which before the tree the gate drives alone and which at
  sign-off the tree's buffers, outside the PE, draw. Two multiplier clock
  gates drew 113 uW in the trial against 2.6 uW at sign-off, and the core had
  been filled with the cells around them. The trial's table now leaves that
  power out of the gates' rows, and the core list was ranked again (``make
  v2-hot-core``).
- The one-bin cores keep their regions through the tree stage and the later
  repairs, so that legalization keeps their cells against the square and the
  tree's and repairs' buffers stand beside them.
- A stage after the ECO (``make v2-ports``) buffers at its pin each input
  whose farthest load lies more than 30 um away (``evt_irq[0]``,
  ``evt_irq[2]``, ``scan_en``, ``scan_in[5]``).
- The floorplan check's chain trace follows clock inverters that placement
  repair used.

The RTL, the synthesis, the floorplan and the regions' boxes are those of the
first run. This record holds the release runs of the new layout and its
comparison with release 1.2.

Release runs
------------

The release runs were made on commit 91e623f in clean clones of the
repository, each with an empty ``build/`` folder: the four layouts, ``make
signoff`` and then ``make handoff handoff-check`` in one clone; ``make
window-finish v2-finish`` and the release run (``-j 8``) in a second, each
clone with the locked limits beside it; and ``make ci`` through ``.ci/run``
with an empty HOME in a third. The two sign-offs held one lock, so that one
whole sign-off ran at a time; the release run took it first.

========================================== =============== =====================================
Run                                        Time            Result
========================================== =============== =====================================
``make window-finish v2-finish``           13 min          the four layouts from the RTL
``make signoff``                           63 min, of      the 1.0, 1.1 and 1.2 final DEFs
                                           which about 23  equal their release hashes; SIGNOFF
                                           min waiting for PASS on ``dsp_tile_v2`` (30 passed,
                                           the lock        lock, frozen and record included);
                                                           every own check passes on the 2.0
                                                           layout, the hot-spot check included;
                                                           the window check passes over the
                                                           whole square and fails on 1.1; the
                                                           IR report passes; netlist equal to
                                                           the patched RTL; exit 0
``signoff run signoff/dsp_tile_v2``        23 min after    SIGNOFF PASS, 30 passed, release
``.toml --release``                        the layouts     bars, nothing open
``make handoff handoff-check``             13 min          every read-back passes: model arcs
                                                           within 0.66 ps, slack rebuilt within
                                                           0.14 ps; the stand-in monitor routes
                                                           on the 2.0 abstract and fails on
                                                           release 1.1's
``make ci`` (``.ci/run``, empty HOME)      18 min          passed
``--only drc --seed 501``                  13 min          0 violations (second clone, after
                                                           the release run)
========================================== =============== =====================================

The 2.0 final DEF was byte for byte the same in both layout clones and in the
working tree that the trial, the scratch layouts and the recording run used
(MD5 ed5c46b97787433aed3c2143412ac077).

The 2.0 configuration's verdict and figures (excerpt in
``runs/2026-12-22-release-2.0-signoff.txt``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 237 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_fir_macs_per_cycle=1.94 synth_cells=33065 die_area_um2=20295 core_area_um2=19073 cell_area_um2=5806.3 wire_length_um=4.6093e+05 power_mw=53.282 period_ns=1.25 setup_slack_ns=0.064207 hold_slack_ns=0.026366 timed_endpoints=36857 exceptions=14 excepted_endpoints=44 max_delays_ns=1.25 multicycles=7
   SIGNOFF PASS dsp_tile_v2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run applied the release bars with no pending row, set release in
its report and left no check out (``not_run`` empty), with the same 30 passes
and figures. ``make signoff`` checked the rebuilt releases against their
hashes and ran the project's checks:

.. code-block:: text

   build/flow/6_final.def: OK
   build/eco/6_final.def: OK
   build/window/6_final.def: OK
   PASS scan_shift: 12 chains of 454 to 455 flops shift, capture 32 times with 14 macros unknown, and unload
   PASS xprop_reset: no control output is unknown from the second cycle of reset on
   PASS sram_margin: 14 macros, worst slack 132.7 ps against 25 ps (estimate)
   PASS slvt_share: SLVT is 4.2% of 41691 standard cells, at most 28%
   PASS clock_skew: at SS every macro clock pin lies within 60 ps of its registers
   PASS clock_skew: at FF every macro clock pin lies within 30 ps of its registers
   PASS bist_cycles: 2 BIST runs, the longest 5125 cycles, at most 6000
   PASS chain_lengths: 12 chains of 454 to 455 flops
   PASS utilization: 53.2%, within 2 points of 52%
   PASS window
   v2-window-check-release-1.1: fails with 2385 FAIL lines
   PASS ir_square: both rails within the limit
     best bin against the square: 0.00272 mW/um2, 1.53 times the best bin elsewhere (0.00178 mW/um2)
     best bin against the square: 0.00279 mW/um2, 1.34 times the best bin elsewhere (0.00207 mW/um2)
   pass  bar 1 PE X: peak bin (41.50, 55.14) to (46.50, 60.14) um touches the keep-out square, centre 11.2 um from its centre
   pass  bar 1 PE Y: peak bin (61.50, 55.14) to (66.50, 60.14) um touches the keep-out square, centre 11.2 um from its centre
   pass  bar 2 PE X: 29.8% of PE X power within 20.0 um of the square's centre, bar 25.0%
   pass  bar 2 PE Y: 28.1% of PE Y power within 20.0 um of the square's centre, bar 25.0%
   hotspot bars: PASS
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, scan_mode=0 ...

The IR report's worst cells beside the square were a PE Y multiplier cell at
(66.26, 55.35) um on VDD and a PE X multiplier cell at (41.69, 51.84) um on
VSS, 2.06 mV (0.29%) each; the worst of each rail is the cache tag macro's
supply pin (8.04 mV and 7.46 mV). On release 1.2's layout and the power
table of its release sign-off (commit c5be03e), ``make
hotspot-bars-release-1.2`` with this release's script, run in the working
tree after the release runs, fails on all four items, as it must:

.. code-block:: text

     best bin against the square: 0.00073 mW/um2, 0.38 times the best bin elsewhere (0.00193 mW/um2)
     best bin against the square: 0.00103 mW/um2, 0.51 times the best bin elsewhere (0.00200 mW/um2)
   FAIL  bar 1 PE X: peak bin (151.50, 95.14) to (156.50, 100.14) um does not touch the keep-out square, centre 105.9 um from its centre
   FAIL  bar 1 PE Y: peak bin (21.50, 40.14) to (26.50, 45.14) um does not touch the keep-out square, centre 36.1 um from its centre
   FAIL  bar 2 PE X: 8.9% of PE X power within 20.0 um of the square's centre, under the bar of 25.0%
   FAIL  bar 2 PE Y: 15.1% of PE Y power within 20.0 um of the square's centre, under the bar of 25.0%

The hand-off read-back compared 640 port arcs of each func model and 740 of
each shift model with flat timing, and every arc lies within 0.66 ps (2 ps
allowed); at the first run four arcs of ``scan_in[11]`` had differed by 3.1
ps. The session built from the hand-off files alone gave sign-off's slack in
every mode and corner within 0.14 ps:

.. code-block:: text

   liberty at shift ss_slewed: 740 arcs compared, 0 failures, largest difference within the tolerance 0.66 ps (clock_to_output fall late at scan_out[0])
   liberty at shift ff_slewed: 740 arcs compared, 0 failures, largest difference within the tolerance 0.44 ps (clock_to_output fall late at evt_halted)
   mode   corner check   sign-off ps  hand-off ps  difference
   func   SS     setup         64.21        64.21       +0.00
   func   FF     setup        350.32       350.46       +0.14
   func   FF     hold          26.40        26.40       +0.00
   shift  SS     setup       1137.22      1137.22       +0.00
   timing: 0 failures against build/signoff/dsp_tile_v2/report.json

The abstract equals release 1.2's in outline and all 190 pins and differs
only inside the square, where 1.2's held clock wires are gone and the straps
run over the strip from x 46.5 to 46.8 um; each removed and added obstruction
is listed. The hand-off SDC gives the mean clock arrival at the registers as
257.0 ps at SS and 144.5 ps at FF. The scratch top:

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
sign-off on commit c5be03e and release 2.0's from the ``make signoff`` run
above:

=================================== =========== ===========
Figure                              Release 1.2 Release 2.0
=================================== =========== ===========
setup slack, func, SS (ps)          34.1        64.2
setup slack, func, FF (ps)          384.8       350.3
setup slack, bist, SS (ps)          34.1        64.2
setup slack, bist, FF (ps)          384.8       350.3
setup slack, shift, SS (ps)         1190.1      1137.2
setup slack, shift, FF (ps)         1216.8      1197.3
hold slack, func, SS (ps)           54.1        60.0
hold slack, func, FF (ps)           19.5        26.4
hold slack, bist, SS (ps)           54.1        60.0
hold slack, bist, FF (ps)           19.5        26.4
hold slack, shift, SS (ps)          54.1        60.0
hold slack, shift, FF (ps)          19.5        26.4
static IR drop (estimate) (%)       1.36        1.15
power, FIR workload (estimate) (mW) 52.9        53.3
standard cells as placed            40,023      41,691
cells after synthesis               33,065      33,065
wire length (um)                    393,230     460,932
DRC violations                      0           0
=================================== =========== ===========

=================================== ================== ==================
Figure                              Release 1.2        Release 2.0
=================================== ================== ==================
static IR drop, VDD (estimate)      1.36%              1.15%
static IR drop, VSS (estimate)      1.35%              1.07%
worst cell beside the square, VDD   not measured       0.29%
and VSS (estimate)                                     and 0.29%
hold buffers (``hold*`` cells)      2,885              4,443
vias                                482,007            523,034
global-route overflow               none (window       none (1,410 gcell
                                    route)             edges above the
                                                       adjusted capacity,
                                                       all with free
                                                       tracks)
router markers                      0                  0
SRAM setup margin, SS (estimate)    70.2 ps            132.7 ps
SRAM clock pins to their registers, 43.6 ps, 24.4 ps   39.3 ps, 22.7 ps
SS and FF
clock skew, SS                      53.4 ps            34.8 ps
clock insertion delay, SS and FF    244.7 ps, 138.2 ps 257.4 ps, 144.5 ps
PE X peak bin from the square's     105.9 um           11.2 um, against
centre                                                 the west edge
PE Y peak bin from the square's     36.1 um            11.2 um, against
centre                                                 the east edge
best bin against the square over    0.38 and 0.51      1.53 and 1.34
the best elsewhere, X and Y
PE power within 20 um, X and Y      8.9%, 15.1%        29.8%, 28.1%
=================================== ================== ==================

Setup at SS gained 30.1 ps on 1.2, because the PEs' own paths got shorter:
their multipliers and ALUs sit together in the band, where 1.2 had spread
them to the east row end and into the channels. Against the first 2.0 run
(+76.9 ps) it lost 12.7 ps; its worst path runs from the sequencer's
decode register ``u_seq.id_instr[15]`` to an index register of the DM address
generator (``u_dag_dm.g_set[1].index_reg[13]``). The wires grew
by 17% on 1.2, most of it on M6, for the paths from the sequencer and the
banks to the PEs. Hold buffers grew by 1,558, from the ECO stage's hold repair
on the extracted wires at a 25 ps margin over the longer nets. The hot-spot
figures of 1.2 are those of the 2.0 measure (bins registered to the square,
power per placeable area) on 1.2's sign-off table.

Not run or not judged
---------------------

* The sign-offs of releases 1.0, 1.1 and 1.2 were not run again at this
  release; their final DEFs were rebuilt and compared with their release
  hashes.
* One DRC run with another seed (501) was made, against two (401 and 402) at
  the first run.
* The scratch top's short check covers shorts, minimum and wide-metal
  spacing and cut spacing against the tile's DEF, not end-of-line, corner or
  cut-class rules. It routes a stand-in monitor written by the project.
* The SRAM timing, IR drop and power rest on the fakeram macros' typical-only
  views and are estimates. No chip top read the hand-off views.
