Release 1.0
===========

The release runs were made on commit c3d4f8a in clean clones of the
repository, each with an empty ``build/`` folder and the locked limits beside
it: ``make signoff``, the release run and the hand-off in one, ``make ci`` in
another. The clone rebuilt the tile from the RTL to GDS with ``make signoff`` in about
six minutes of flow, and its routed DEF was byte for byte the one of layout
run 11 in the work tree, whose GDS it equals shape for shape (the two files
differ only in their time stamps).

========================================== =============== =====================================
Run                                        Time            Result
========================================== =============== =====================================
``make signoff``                           45 min          SIGNOFF PASS, 29 passed with lock and
                                                           record, own checks all pass
``signoff run ... --release``              42 min          SIGNOFF PASS, 29 passed, release bars,
                                                           nothing open
``make handoff handoff-check``             11 min          every read-back passes
``make ci`` (``.ci/run``, empty HOME)      16 min          passed
``--only drc --seed N``, N = 101 to 105    about 30 min    0 violations in each
========================================== =============== =====================================

The whole run's verdict and figures (excerpt in
``runs/2026-12-20-release-signoff.txt``):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_fir_macs_per_cycle=1.94 synth_cells=33047 die_area_um2=20295 core_area_um2=19073 cell_area_um2=5658 wire_length_um=3.8737e+05 power_mw=52.868 period_ns=1.25 setup_slack_ns=0.04922 hold_slack_ns=0.019505 timed_endpoints=36857 exceptions=14 excepted_endpoints=36 max_delays_ns=1.25 multicycles=7
   SIGNOFF PASS dsp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the recording run on commit 6044bbe, which judged
the same layout. The project's own checks gave:

.. code-block:: text

   PASS scan_shift: 12 chains of 454 to 455 flops shift, capture 32 times with 14 macros unknown, and unload
   PASS xprop_reset: no control output is unknown from the second cycle of reset on
   PASS sram_margin: 14 macros, worst slack 90.7 ps against 25 ps (estimate)
   PASS slvt_share: SLVT is 5.5% of 40006 standard cells, at most 28%
   PASS clock_skew: at SS every macro clock pin lies within 60 ps of its registers
   PASS clock_skew: at FF every macro clock pin lies within 30 ps of its registers
   PASS bist_cycles: 2 BIST runs, the longest 5125 cycles, at most 6000
   PASS chain_lengths: 12 chains of 454 to 455 flops
   PASS utilization: 53.3%, within 2 points of 52%

The hand-off read-back compared 640 port arcs of each func model and 740 of
each shift model with flat timing, at the constraints' slews and loads and at
40 ps and 20 fF, and the largest difference was 0.76 ps. The session built
from the hand-off files alone gave sign-off's slack in every mode and corner:

.. code-block:: text

   mode   corner check   sign-off ps  hand-off ps  difference
   func   SS     setup         49.22        49.22       +0.00
   func   SS     hold          54.08        54.08       +0.00
   func   FF     setup        421.77       421.57       -0.20
   func   FF     hold          19.51        19.51       +0.00
   shift  SS     setup       1190.13      1190.13       +0.00
   shift  SS     hold          54.08        54.08       +0.00
   shift  FF     setup       1216.85      1216.85       +0.00
   shift  FF     hold          19.51        19.51       +0.00

Bist equals func. The LEF, GDS, chain file and the three SDC files passed
their read-backs, and the pin map generated from the release LEF is the
committed ``doc/pin_map.rst``.

The drc check draws 45 of the die's 221 windows a run. The whole runs drew
the default set, and five more runs with ``--only drc``, each in its own
folder, drew seeds 101 to 105 on the same layout in the work tree. Each found
no violation; the markers that stock blocks also carry (25,470 to 27,547 a
run) are not judged. Which windows the draws shared was not counted.

``make ci`` ran through ``.ci/run`` with an empty HOME in a clean clone of
the same commit and passed in 16 minutes.

The release run (``--release --out build/signoff/release``) applied the
release bars with no pending row and reported, with release set in
its report:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dsp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run for the release: a read of the hand-off views by a chip top, and
silicon of any kind. The SRAM timing, IR drop and power rest on the fakeram
macros' typical-only views and are estimates.

