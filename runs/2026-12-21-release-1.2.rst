Release 1.2
===========

Release 1.2 opens the access window over the keep-out in metal alone on the
rebuilt 1.1 database. The change itself is recorded in
``runs/2026-12-21-window.rst``. This record holds the release runs and the
comparison with release 1.1.

Release runs
------------

The release runs were made on commit c5be03e in clean clones of the
repository, each with an empty ``build/`` folder: ``make signoff`` and then
``make handoff handoff-check`` in one clone, ``make window-finish`` and the
release run in a second, each clone with the locked limits beside it, and
``make ci`` through ``.ci/run`` with an empty HOME in a third. The release run
waited for ``make signoff`` to end, so that one whole sign-off ran at a time.

========================================== =============== =====================================
Run                                        Time            Result
========================================== =============== =====================================
``make signoff``                           53 min          the 1.0 and 1.1 final DEFs equal
                                                           their release hashes; SIGNOFF PASS on
                                                           ``dsp_tile_window`` (30 passed, lock,
                                                           frozen, goals and record included);
                                                           every own check passes on the 1.2
                                                           layout; the window check fails on
                                                           1.1 as it must; netlist equal to the
                                                           patched RTL
``signoff run signoff/dsp_tile_window``    43 min          SIGNOFF PASS, 30 passed, release
``.toml --release``                                        bars, nothing open
``make handoff handoff-check``             13 min          every read-back passes; the stand-in
                                                           monitor routes on the 1.2 abstract
                                                           and fails on release 1.1's
``make ci`` (``.ci/run``, empty HOME)      20 min          passed
``--only drc --seed N``, N = 301 to 303    16 min each     0 violations in each
========================================== =============== =====================================

The window's final DEF was byte for byte the same in the two layout clones
(MD5 4bdbd55e8cef295218846e4b466bff0a). Their GDS files differ only in the
date fields of the library and structure headers.

The 1.2 configuration's verdict and figures (excerpt in
``runs/2026-12-21-release-1.2-signoff.txt``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 248 s
           pass pins, pin_order, outline, netlist, clock_tree, base_layers: 0 changes each
   PASS  goals        8 of 8 items passed, 0 s
           cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0)
           nets_rerouted 198 (at most 300)
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_fir_macs_per_cycle=1.94 synth_cells=33065 die_area_um2=20295 core_area_um2=19073 cell_area_um2=5659.7 wire_length_um=3.9323e+05 power_mw=52.938 period_ns=1.25 setup_slack_ns=0.034109 hold_slack_ns=0.019502 timed_endpoints=36857 exceptions=14 excepted_endpoints=36 max_delays_ns=1.25 multicycles=7
   SIGNOFF PASS dsp_tile_window: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen and goals lines are condensed from the report's items. The
release run applied the release bars with no pending row, set release in its
report and left no check out, and gave the same 30 passes and figures.

``make signoff`` checked the rebuilt releases against their hashes:

.. code-block:: text

   build/flow/6_final.def: OK
   build/eco/6_final.def: OK

The project's checks on the 1.2 layout, the window check on both releases,
and the comparisons with 1.1:

.. code-block:: text

   PASS scan_shift: 12 chains of 454 to 455 flops shift, capture 32 times with 14 macros unknown, and unload
   PASS xprop_reset: no control output is unknown from the second cycle of reset on
   PASS sram_margin: 14 macros, worst slack 70.2 ps against 25 ps (estimate)
   PASS slvt_share: SLVT is 5.5% of 40023 standard cells, at most 28%
   PASS clock_skew: at SS every macro clock pin lies within 60 ps of its registers
   PASS clock_skew: at FF every macro clock pin lies within 30 ps of its registers
   PASS bist_cycles: 2 BIST runs, the longest 5125 cycles, at most 6000
   PASS chain_lengths: 12 chains of 454 to 455 flops
   PASS utilization: 53.3%, within 2 points of 52%
   PASS def: no signal shape inside the window, 110 held clock shapes equal the reference, 14 held nets listed
   PASS gds: every shape inside the window lies on a strap or a held clock shape
   PASS window
   window-check-release-1.1: fails with 2235 FAIL lines
   PASS wiring changes against the start
   ss: 14 macros, insertion delay within 0.90 ps and skew within 1.26 ps of the start (largest skew 43.41 -> 43.64 ps)
   ff: 14 macros, insertion delay within 0.38 ps and skew within 0.63 ps of the start (largest skew 24.38 -> 24.43 ps)
   PASS SRAM clock pins against the start, 2.0 ps allowed
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, scan_mode=0 ...

Utilization is judged on release 1.0's placed DEF, since neither the ECO nor
the window places cells. The SRAM setup margin fell from 89.5 ps to 70.2 ps
(estimates): its worst path now runs from the cache tag's ``rd_out[2]``
through the tag compare to a write enable of PE Y's register file, and three
nets of it were routed again around the window: ``net2626`` (fanout 15, 44.4
to 70.5 um), ``u_pe_y.u_regfile._0994_`` (33.6 to 79.1 um, slew 211 ps at SS)
and ``net5912`` (104.9 to 87.2 um). A separate timing session on the 1.1
layout, loaded as the check loads it, put the worst path from that pin at the
fabric port's clock gate, with 89.5 ps.

The hand-off read-back compared 640 port arcs of each func model and 740 of
each shift model with flat timing, the largest difference 0.77 ps, and the
session built from the hand-off files alone gave sign-off's slack in every
mode and corner within 0.87 ps (``timing: 0 failures``):

.. code-block:: text

   mode   corner check   sign-off ps  hand-off ps  difference
   func   SS     setup         34.11        34.11       +0.00
   func   SS     hold          54.08        54.08       +0.00
   func   FF     setup        384.78       385.65       +0.87
   func   FF     hold          19.50        19.50       +0.00
   shift  SS     setup       1190.14      1190.14       +0.00
   shift  SS     hold          54.08        54.08       +0.00
   shift  FF     setup       1216.85      1216.85       +0.00
   shift  FF     hold          19.50        19.50       +0.00

Bist equals func. The abstract equals
release 1.1's in outline and all 190 pins, and differs only inside the
window, where each removed and added obstruction is listed. The scratch top:

.. code-block:: text

   PASS lef: window (46.8, 55.14) to (61.5, 70.14) open but for kept shapes, M5 38 (3.5%), M6 46 (12.8%), M7 18 (11.3%), cut layers obstructed: none
   compare_lef: 190 of 190 pins equal, outline 162 BY 125.28
   compare_lef: PASS
   scratch_top: tile dsp_tile.lef, monitor at (49.5, 55.5), 18 nets with ports on M8
   scratch_top: 0 router markers in build/handoff.work/scratch_top/top_drc.rpt
   scratch_top: 18 of 18 nets join their monitor pin and their M8 port
   PASS top_shorts: no short or spacing violation with the tile
   handoff-check-top: release 1.1's abstract fails: FAIL scratch_top: 60 router markers of type Short FAIL scratch_top: 3 router markers of type Open FAIL scratch_top: mon_1 has no wire ...

Release 1.1 against 1.2
-----------------------

Sign-off figures of the two configurations, each from its own layout
(``scripts/eco/compare_reports.py``), with release 1.1's from its release
sign-off and release 1.2's from the run above:

=================================== =========== ===========
Figure                              Release 1.1 Release 1.2
=================================== =========== ===========
setup slack, func, SS (ps)          49.3        34.1
setup slack, func, FF (ps)          385.4       384.8
setup slack, bist, SS (ps)          49.3        34.1
setup slack, bist, FF (ps)          385.4       384.8
setup slack, shift, SS (ps)         1190.1      1190.1
setup slack, shift, FF (ps)         1216.8      1216.8
hold slack, func, SS (ps)           54.1        54.1
hold slack, func, FF (ps)           19.7        19.5
hold slack, bist, SS (ps)           54.1        54.1
hold slack, bist, FF (ps)           19.7        19.5
hold slack, shift, SS (ps)          54.1        54.1
hold slack, shift, FF (ps)          19.7        19.5
static IR drop (estimate) (%)       1.36        1.36
power, FIR workload (estimate) (mW) 52.9        52.9
standard cells as placed            40,023      40,023
cells after synthesis               33,065      33,065
wire length (um)                    389,968     393,230
DRC violations                      0           0
=================================== =========== ===========

=================================== =========== ===========
Figure                              Release 1.1 Release 1.2
=================================== =========== ===========
static IR drop, VDD (estimate)      1.356%      1.356%
static IR drop, VSS (estimate)      1.351%      1.352%
wire length on M5 (um)              71,335      72,514
wire length on M6 (um)              80,944      79,131
wire length on M7 (um)              29,072      29,396
vias                                478,787     482,007
clock skew (ps)                     52.0        53.4
clock insertion delay, SS (ps)      244.5       244.7
worst port register against the     36.9        38.0
mean arrival (ps)
global-route overflow               none        none (28 gcell edges above
                                                the adjusted capacity, all
                                                with free tracks)
router markers                      0           0 (window route and sign-off)
SRAM setup margin, SS (estimate)    89.5 ps     70.2 ps
SRAM clock pins to their registers, 43.4 ps,    43.6 ps,
SS and FF                           24.4 ps     24.4 ps
=================================== =========== ===========

The worst setup path at SS moved to the nets routed again around the window:
the 198 nets grew from 11,259 to 14,622 um, and ``net5180`` of PE X's ALU
from 93.6 to 129.1 um. Every slack stays positive. Power, IR drop and the
cell counts are unchanged but for the wires' share, since no cell changed.

The drc check draws 45 of the die's 221 windows a run. Beyond the default
draw of the two whole runs, three runs with ``--only drc`` in the first clone,
each in its own folder, drew seeds 301 to 303 on the same layout and found no
violation; the markers that stock blocks also carry (24,911 to 27,701 a run)
are not judged.

Not run or not judged
---------------------

* The sign-offs of releases 1.0 and 1.1 were not run again at this release;
  their final DEFs were rebuilt and compared with their release hashes.
* The window check reads the GDS without net names, so a stray shape lying
  exactly on a strap or a held clock wire would not be seen.
* The scratch top's short check covers shorts, minimum and wide-metal
  spacing and cut spacing against the tile's DEF, not end-of-line, corner or
  cut-class rules. It routes a stand-in monitor written by the project.
* The SRAM timing, IR drop and power rest on the fakeram macros' typical-only
  views and are estimates. No chip top read the hand-off views.
