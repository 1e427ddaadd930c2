Release 2.3
===========

Release 2.3 repairs R40 in the RTL of release 2.2 and lays the RTL out again
by the 2.2 flow, with the layout changes that the trials of
``runs/2026-12-23-v23-layout.rst`` chose, in 2.1's slot of the top.

Repair and its test
-------------------

R40: a DM or PM transfer accepted while BIST ran set BISTDMA through a
register in ``rtl/dm_ctrl.sv`` and ``rtl/pm_ctrl.sv``, a cycle after the
request, and ``rtl/fab.sv`` set ERROR bit 0 from it a cycle later again, so
an ERROR read accepted right behind a write returned 0. The controllers now
drive ``dma_bist_err`` from ``dma_req & bist_sel`` in the request's own cycle
(commit 6547a1a), which also removes two registers.

The csr run of the bench was run with the four-state simulator
(``+test=csr``) on the current bench with the 2.2 controllers (commit ab11dff)
and with the repaired ones:

.. code-block:: text

   2.2 controllers:
   562.500 ns ERROR write to 0123 during BIST, ERROR read 1 behind it: read of f006: read 0000000000000000, expected 0000000000000001 (mask 0000000000000001)
   617.500 ns ERROR write to 1345 during BIST, ERROR read 1 behind it: read of f006: read 0000000000000000, expected 0000000000000001 (mask 0000000000000001)
   5546 cycles, 2 errors
   BENCH FAIL

   repaired controllers:
   5546 cycles, 0 errors
   BENCH PASS

The reads with one to three ID reads between, and the reads right behind a
DM and a PM read, pass on both, as the fault predicts. The memory unit bench
expects the flag in the request's own cycle. The reference model performs
each request in order and needed no change; its tests and the committed cases
pass in ``make ci``.

Release runs
------------

The release runs were made on commit 2119f87 in clean clones of the
repository, each with an empty ``build/`` folder and the locked limits beside
it: ``make signoff RECORD=1``, then ``make handoff handoff-check``, ``make
image-v22`` and the release run (``--release``, its own ``--out``) in one
clone, and ``make ci`` through ``.ci/run`` with an empty HOME in a second,
beside the first. Only one whole sign-off ran at a time.

========================================== =============== =====================================
Run                                        Time            Result
========================================== =============== =====================================
``make signoff RECORD=1``                  44 min          synthesis (33,227 cells) and the 2.3
                                                           layout from the RTL; SIGNOFF PASS on
                                                           ``dsp_tile_v22`` (29 passed, lock and
                                                           frozen against the 2.1 frame
                                                           included; record written); every
                                                           project check, the floorplan, window,
                                                           IR and hot-spot checks pass; the
                                                           power-and-area check misses its
                                                           power bar; netlist equal to the RTL;
                                                           exit status 2
``make handoff handoff-check``             12 min          every read-back passes: model arcs
                                                           within 0.73 ps, slack rebuilt within
                                                           0.52 ps; the abstract equals 2.1's in
                                                           outline and all 190 pins; the
                                                           stand-in monitor routes on the 2.3
                                                           abstract (18 nets, 0 markers) and
                                                           fails on release 1.1's
``signoff run signoff/dsp_tile_v22``       31 min          SIGNOFF PASS, 30 passed (record 17 of
``.toml --release``                                        17), release bars, nothing open
                                                           (``not_run`` empty)
``make image-v22``                         1 min           the routed picture of the README
``make ci`` (``.ci/run``, empty HOME)      17 min          passed, beside the sign-off run
========================================== =============== =====================================

The final DEF has the MD5 e19d8673dc62f9aefd1eeb6d3d9f54f8, the same as trial
W's. The recording run wrote 15 figures to ``runs/signoff.csv``.

The configuration's verdict and the project's checks (excerpt in
``runs/2026-12-23-release-2.3-signoff.txt``):

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  slack        54 of 54 items passed
   SIGNOFF PASS dsp_tile_v22: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS sram_margin: 14 macros, worst slack 34.7 ps against 25 ps (estimate)
   pass  band density 55.2% from the south row to the north row, 64.0% in the fullest bin (62.16, 54.16) to (72.16, 64.16), limit 65%
   pass  bar 1 PE Y: peak bin (61.50, 70.14) to (66.50, 75.14) um touches the keep-out square, centre 14.1 um from its centre
   pass  bar 2 PE Y: 25.8% of PE Y power within 20.0 um of the square's centre, bar 25.0%
   FAIL power_area_power_bar: standard-cell power 10.424 mW, bar 10.200 mW
   PASS power_area_hold_cell_bar: hold buffers 848, bar 2000

``make v22-equiv`` proved the final netlist equal to the RTL with scan held
off (the tool's verdict is quoted in ``tools/README.rst``, section
Equivalence).

Release 2.2 against release 2.3
-------------------------------

Both from their release sign-off runs and project checks; power and every
path through an SRAM are estimates.

==================================== ============= =============
Figure                               2.2           2.3
==================================== ============= =============
cells synthesized                    33,112        33,227
standard cells as placed             39,212        37,889
utilization at placement             53.7%         53.3%
band density, fullest 10 um bin                    64.0%
setup slack, SS                      +36.9 ps      +36.4 ps
hold slack, FF                       +12.7 ps      +12.8 ps
SRAM setup margin                    28.0 ps       34.7 ps
SRAM clock pins to registers, SS/FF  55.8/27.9 ps  42.0/20.7 ps
clock latency, SS/FF                 250.2/139.4   253.1/142.7
clock skew                           65.9 ps       54.2 ps
port registers, func/shift           18.3/44.6 ps  8.4/28.5 ps
clock slew at the registers          56.2 ps       54.2 ps
power, FIR workload                  53.0 mW       53.0 mW
standard-cell power                  10.408 mW     10.424 mW
clock buffers and gates              1.933 mW      1.897 mW
hold cells                           2,180         848
routed wire                          455,092 um    460,447 um
IR drop, VDD/VSS                     1.15/1.06%    1.16/1.08%
hot spot, best bin against the       1.03 / 0.95   1.41 / 1.05
square, PE X / PE Y
share within 20 um, PE X / PE Y      27.4 / 23.8%  29.3 / 25.8%
mutants, all / control               29/30, 20/20  29/30, 20/20
==================================== ============= =============

Standard-cell power by class on the 2.3 layout (``make power-area``), with
2.2's by class from the power table of its release sign-off:

===================== ======== ========= =========
Class                 2.3      2.3       2.2
                      cells    mW        mW
===================== ======== ========= =========
registers               5,457     3.446     3.484
PE logic               16,259     3.237     3.138
clock buffers             400     1.825     1.861
setup and slew repair   3,097     0.983     0.961
other logic            11,282     0.836     0.821
clock gates               112     0.072
hold buffers              848     0.023     0.070
port buffers              196     0.002
scan_en buffers           238     0.000
all                    37,889    10.424    10.408
===================== ======== ========= =========

Release 2.1 drew 10.376 mW. 2.3 misses that figure by 0.048 mW: PE Y's second
column costs about 0.06 mW against the one-bin cores (10.368 mW on trial E,
which missed PE Y's share at 23.6%), and no trial met both within the band's
density limit.

Not checked
-----------

``make v22-hold-margins`` was not run, so the hold margins of the route and
ECO stages rest on their measurement on 2.0. The sign-offs of releases 1.0 to
2.2 were not run again. The hand-off views were read back by the project's
scripts, not by a chip top.
