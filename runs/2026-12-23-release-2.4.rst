Release 2.4
===========

Release 2.4 lays the RTL of release 2.3 (R40 repaired) out again by the 2.3
flow with the densities that trial X2 of ``runs/2026-12-23-v24-layout.rst``
chose: the placer and the hot sets' regions at 62%, the cores against the
square at 59% and PE Y's second column at 50% (commit cf19bbb). The RTL, the
bench and the synthesis are those of 2.3; the synthesized netlist has the
same MD5 as 2.3's (0e86e9888461a268934562985e687c57).

Release runs
------------

The release runs were made on commit cf19bbb in clean clones of the
repository, each with an empty ``build/`` folder and the locked limits beside
it: ``make signoff RECORD=1``, then ``make handoff handoff-check`` and ``make
image-v22`` beside the release run (``--release``, its own ``--out``) in one
clone, and ``make ci`` through ``.ci/run`` with an empty HOME in a second,
beside ``make signoff``. Only one whole sign-off ran at a time.

========================================== =============== =====================================
Run                                        Time            Result
========================================== =============== =====================================
``make signoff RECORD=1``                  46 min          synthesis and the 2.4 layout from
                                                           the RTL; SIGNOFF PASS on
                                                           ``dsp_tile_v22`` (29 passed, lock and
                                                           frozen against the 2.1 frame
                                                           included; record written); every
                                                           project check, the floorplan, window,
                                                           IR and hot-spot checks pass; the
                                                           power-and-area check misses its
                                                           power bar; netlist equal to the RTL;
                                                           exit status 2
``make handoff handoff-check``             14 min          every read-back passes: model arcs
                                                           within 0.81 ps, slack rebuilt within
                                                           0.33 ps; the abstract equals 2.1's in
                                                           outline and all 190 pins; the
                                                           stand-in monitor routes on the 2.4
                                                           abstract (18 nets, 0 markers) and
                                                           fails on release 1.1's
``signoff run signoff/dsp_tile_v22``       35 min          SIGNOFF PASS, 30 passed (record 17 of
``.toml --release``                                        17), release bars, nothing open
                                                           (``not_run`` empty)
``make image-v22``                         1 min           the routed picture of the README
``make ci`` (``.ci/run``, empty HOME)      15 min          passed, beside the sign-off run
========================================== =============== =====================================

The final DEF has the MD5 11c89952a4054f7a7c4eef433d3d390c, the same as trial
X2's. The recording run wrote 15 figures to ``runs/signoff.csv``.

The configuration's verdict and the project's checks (excerpt in
``runs/2026-12-23-release-2.4-signoff.txt``):

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  slack        54 of 54 items passed
   SIGNOFF PASS dsp_tile_v22: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS sram_margin: 14 macros, worst slack 50.1 ps against 25 ps (estimate)
   pass  band density 56.9% from the south row to the north row, 64.7% in the fullest bin (72.16, 64.16) to (82.16, 74.16), limit 65%
   pass  bar 1 PE X: peak bin (41.50, 70.14) to (46.50, 75.14) um touches the keep-out square, centre 14.1 um from its centre
   pass  bar 1 PE Y: peak bin (61.50, 50.14) to (66.50, 55.14) um touches the keep-out square, centre 14.1 um from its centre
   FAIL power_area_power_bar: standard-cell power 10.303 mW, bar 10.200 mW
   PASS power_area_hold_cell_bar: hold buffers 904, bar 2000

``make v22-equiv`` proved the final netlist equal to the RTL with scan held
off, with the same form of verdict as for 2.3 (quoted in ``tools/README.rst``,
section Equivalence).

Release 2.3 against release 2.4
-------------------------------

Both from their release sign-off runs and project checks; power and every
path through an SRAM are estimates.

==================================== ============= =============
Figure                               2.3           2.4
==================================== ============= =============
standard cells as placed             37,889        38,546
utilization at placement             53.3%         53.6%
band density, fullest 10 um bin      64.0%         64.7%
setup slack, SS                      +36.4 ps      +36.9 ps
hold slack, FF                       +12.8 ps      +12.6 ps
SRAM setup margin                    34.7 ps       50.1 ps
SRAM clock pins to registers, SS/FF  42.0/20.7 ps  52.3/25.4 ps
clock latency, SS/FF                 253.1/142.7   265.2/151.3
clock skew                           54.2 ps       50.5 ps
port registers, func/shift           8.4/28.5 ps   13.2/30.3 ps
clock slew at the registers          54.2 ps       54.8 ps
power, FIR workload                  53.0 mW       52.8 mW
standard-cell power                  10.424 mW     10.303 mW
clock buffers and gates              1.897 mW      1.887 mW
hold cells                           848           904
routed wire                          460,447 um    442,902 um
IR drop, VDD/VSS                     1.16/1.08%    1.17/1.08%
hot spot, best bin against the       1.41 / 1.05   1.07 / 1.13
square, PE X / PE Y
share within 20 um, PE X / PE Y      29.3 / 25.8%  28.8 / 26.2%
mutants, all / control               29/30, 20/20  29/30, 20/20
==================================== ============= =============

Standard-cell power by class on the 2.4 layout (``make power-area``), with
2.3's by class:

===================== ======== ========= =========
Class                 2.4      2.4       2.3
                      cells    mW        mW
===================== ======== ========= =========
registers               5,457     3.398     3.446
PE logic               16,242     3.084     3.237
clock buffers             414     1.816     1.825
setup and slew repair   3,716     1.067     0.983
other logic            11,271     0.833     0.836
clock gates               112     0.072     0.072
hold buffers              904     0.033     0.023
port buffers              197     0.002     0.002
scan_en buffers           233     0.000     0.000
all                    38,546    10.303    10.424
===================== ======== ========= =========

Release 2.1 drew 10.376 mW and 2.3 10.424 mW; 2.4 draws 10.303 mW, less than
both, and still misses the bar of 10.20 mW by 0.103 mW. It meets every other
bar that release 2.1 met: both hot-spot bars for both PEs, the cell, hold-cell
and logic-power bars, and also the wire and clock-power bars that 2.1 missed.

The scan chains keep their lengths and polarities (chains 0, 4 and 8 of 454
flops, true; the others 455, inverted); 143 to 238 flops of each chain differ
from 2.3's, since the stitch goes by location.

Not checked
-----------

``make v22-hold-margins`` was not run, so the hold margins of the route and
ECO stages rest on their measurement on 2.0. The sign-offs of releases 1.0 to
2.3 were not run again. The ranked core list was not ranked again at the new
density. The hand-off views were read back by the project's scripts, not by a
chip top.
