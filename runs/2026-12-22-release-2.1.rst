Release 2.1
===========

Release 2.1 lays release 2.0's synthesized netlist out again for power and
area, with 2.0's floorplan, hold margins measured stage against stage, a
threshold-voltage sizing stage, and every clock buffer whose sinks lie in one
PE in a 5 um bin of its own. The trial that chose these is in
``runs/2026-12-22-v21-trial.rst``, the hold measurements in
``runs/2026-12-22-v21-hold.rst`` and the 2.0 baseline in
``runs/2026-12-22-v21-baseline.rst``.

Release runs
------------

The release runs were made on commit 19e0f6c in clean clones of the
repository, each with an empty ``build/`` folder and the locked limits beside
it: the five layouts, ``make signoff`` and then ``make handoff
handoff-check`` in one clone; ``make v2-finish v21-finish`` and the release
run (``-j 8``) in a second; and ``make ci`` through ``.ci/run`` with an empty
HOME in a third. The two sign-offs held one lock, so that one whole sign-off
ran at a time; the release run took it first. The commits after d058c7d, on
which the recording run was made, change documents and pictures only.

========================================== =============== =====================================
Run                                        Time            Result
========================================== =============== =====================================
``make finish eco-finish window-finish``   8 min           the five layouts from the RTL
``v2-finish v21-finish``
``make signoff``                           26 min          the 1.0, 1.1, 1.2 and 2.0 final DEFs
                                                           equal their release hashes; SIGNOFF
                                                           PASS on ``dsp_tile_v21`` (30 passed,
                                                           lock, frozen against the 2.0 final
                                                           DEF and record included); every
                                                           other own check passes on the 2.1
                                                           layout, the hot-spot check with the
                                                           PE clock buffers counted included;
                                                           the window check passes over the
                                                           whole square and fails on 1.1; the
                                                           IR report passes; netlist equal to
                                                           the patched RTL; ``make
                                                           power-area`` fails on 3 of its 6
                                                           bars, so the exit status is 2
``make v2-finish v21-finish``              4 min           the 2.0 and 2.1 layouts (second
                                                           clone)
``signoff run signoff/dsp_tile_v21``       10 min          SIGNOFF PASS, 30 passed, release
``.toml --release``                                        bars, nothing open (``not_run``
                                                           empty)
``make handoff handoff-check``             5 min           every read-back passes: model arcs
                                                           within 0.75 ps, slack rebuilt within
                                                           0.29 ps; the abstract equals 2.0's
                                                           in outline, all 190 pins and every
                                                           layer's obstructions; the stand-in
                                                           monitor routes on the 2.1 abstract
                                                           (18 nets, 0 markers) and fails on
                                                           release 1.1's
``make ci`` (``.ci/run``, empty HOME)      10 min (592 s)  passed
========================================== =============== =====================================

The 2.1 final DEF was byte for byte the same in both layout clones and in the
recording run on d058c7d (MD5 779d1898faaf9c19f9f691493ab33242), and the 2.0
final DEF had its release MD5 (ed5c46b97787433aed3c2143412ac077). The
project's own check pictures rebuilt in the first clone equal the committed
ones.

The 2.1 configuration's verdict and the project's checks (excerpt in
``runs/2026-12-22-release-2.1-signoff.txt``):

.. code-block:: text

   build/flow/6_final.def: OK
   build/eco/6_final.def: OK
   build/window/6_final.def: OK
   build/v2/6_final.def: OK
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 91 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dsp_tile_v21: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS scan_shift: 12 chains of 454 to 455 flops shift, capture 32 times with 14 macros unknown, and unload
   PASS sram_margin: 14 macros, worst slack 42.3 ps against 25 ps (estimate)
   PASS slvt_share: SLVT is 4.0% of 38525 standard cells, at most 28%
   PASS bist_cycles: 2 BIST runs, the longest 5125 cycles, at most 6000
   PASS window
   PASS ir_square: both rails within the limit
   hotspot bars: PASS
   FAIL power_area_power_bar: standard-cell power 10.691 mW, bar 10.200 mW
   PASS power_area_cell_bar: standard cells 38525, bar 39600
   power-area check on release 2.1: FAIL, 3 of 6 bars missed

``make v21-equiv`` in the same run found the 2.1 netlist equivalent to the
patched RTL, with registers free and scan held off.

An earlier set of the same release runs, on commit d058c7d on another
machine, ended the same way (``make signoff`` failing only in ``make
power-area`` on the same three bars, the release run with SIGNOFF PASS and
``make ci`` passing); its logs were lost with that machine and are not
quoted here.

2.0 against 2.1
---------------

Sign-off figures of the two release runs (2.0 on commit 91e623f, 2.1 on
commit 19e0f6c, the layout of the recording run on d058c7d). Power figures are estimates on the fakeram's typical-only
views.

===================================== ============ ============
Figure                                2.0          2.1
===================================== ============ ============
setup, func and bist, SS              +64.2 ps     +41.3 ps
setup, func and bist, TT              +267.0 ps    +251.5 ps
setup, func and bist, FF              +350.3 ps    +326.4 ps
setup, shift, SS                      +1,137.2 ps  +1,141.2 ps
hold, func and bist, SS               +60.0 ps     +40.8 ps
hold, func and bist, TT               +38.6 ps     +26.1 ps
hold, func and bist, FF               +26.4 ps     +13.3 ps
hold, shift, FF                       +26.4 ps     +13.2 ps
static IR drop, VDD / VSS             1.15% /      1.15% /
                                      1.07%        1.07%
worst cell beside the square, VDD /   0.29% /      0.32% /
VSS                                   0.29%        0.31%
power on the FIR workload, TT         53.3 mW      53.2 mW
standard-cell power                   10.734 mW    10.691 mW
macros with the IR estimate           42.5 mW      42.5 mW
standard cells as placed              41,691       38,525
cell area                             5,806 um2    5,630 um2
wire                                  460,932 um   462,694 um
global route: edges short of tracks   0            0
global route: tracks over the         1,410        1,200
adjusted capacity
router markers, DRC violations        0, 0         0, 0
SRAM setup margin at SS               132.7 ps     42.3 ps
SRAM clock pins to their registers,   39.3 /       55.9 /
SS / FF                               22.7 ps      27.1 ps
clock latency, mean arrival, SS / FF  257.4 /      266.2 /
                                      144.5 ps     149.3 ps
clock skew, port skew                 34.8 /       48.4 /
                                      18.6 ps      29.8 ps
clock-pin slew at TT                  44.1 ps      49.3 ps
===================================== ============ ============

Standard-cell power and cells by class (``make power-area``):

===================== ======== ========= ======== =========
Class                 2.0      2.0       2.1      2.1
                      cells    mW        cells    mW
===================== ======== ========= ======== =========
registers               5,454     3.449    5,454     3.507
PE logic               15,941     3.366   15,855     3.342
clock buffers             429     1.837      435     1.891
setup and slew repair   3,593     1.023    3,178     0.923
other logic            11,284     0.879   11,238     0.896
hold buffers            4,443     0.109    1,811     0.057
clock gates               112     0.069      112     0.072
port buffers              198     0.003      198     0.003
scan_en buffers           237     0.000      244     0.000
all                    41,691    10.734   38,525    10.691
===================== ======== ========= ======== =========

By threshold voltage, 2.1 has 34,370 RVT, 2,595 LVT and 1,560 SLVT cells
(2.0: 35,335, 4,592 and 1,764), the sizing stage having swapped 3,324 cells
to RVT. The power-and-area check::

    FAIL power_area_power_bar: standard-cell power 10.691 mW, bar 10.200 mW
    PASS power_area_cell_bar: standard cells 38525, bar 39600
    FAIL power_area_wire_bar: routed wire 462694 um, bar 461000 um
    FAIL power_area_clock_power_bar: clock buffers and clock gates 1.963 mW, bar 1.910 mW
    PASS power_area_hold_cell_bar: hold buffers 1811, bar 2000
    PASS power_area_logic_power_bar: logic power 5.164 mW, bar 5.250 mW

Registers draw 0.058 mW more than on 2.0, all of it switching of their
outputs (0.447 to 0.506 mW); the cause was not traced. The clock buffers draw
0.054 mW more, for the PE clock buffers' moves (16,834 um of clock wire
against 16,019). Repair and hold cells give back 0.152 mW.

Clock tree and hold cells
-------------------------

The 2.1 tree has 435 buffers (141 BUFx12, 66 BUFx8, 228 BUFx4, all LVT),
1.891 mW, and 548 clock nets with 16,834 um of wire; 2.0's had 429 and
1.837 mW. The gated subtrees' 45 roots draw 0.221 mW and their 288 leaves
0.923 mW (2.0: 0.216 and 0.913 mW).

``make hold-cells-report``:

===================== ================ ================
Endpoint class        2.0 cells/ends   2.1 cells/ends
===================== ================ ================
scan inputs           3,836 / 2,857    1,286 / 964
register data           570 / 373        479 / 261
macro inputs             22 / 22          25 / 25
other                   304 / 264        175 / 167
===================== ================ ================

The stages left 291 hold cells after the tree, 1,686 after global route and
1,811 after the ECO.

Hold margins measured on 2.1
----------------------------

``make v21-hold-margins`` on the 2.1 layout::

    global route against extraction
    scene       endpoints  mean   p50   p90   p95   p99  p99.9   max  gain max  worst endpoint
    ff               4210 -1.35 -0.27  1.61  2.91  6.78 13.40 18.23     22.12  u_pe_x.u_mul.rows_e2[4][22]$_DFF_P_/SI
    ff_shift         5012 -0.82 -0.25  1.60  2.92  7.21 13.40 33.37     19.68  u_seq.irq_pin[1]$_DFF_P_/SI

    the layout tool's extraction against sign-off's parasitics
    ff               3992  0.77  0.66  1.53  2.01  3.15  5.08  5.44      1.63  u_pm.g_bank[3].u_wrap.u_sram/addr_in[7]
    ff_shift         4891  0.77  0.68  1.48  1.94  3.19  4.98  5.44      4.71  u_pm.g_bank[3].u_wrap.u_sram/addr_in[7]

Both stay within the margins set from 2.0 (95th percentile 2.9 ps against
4.1 ps; largest 5.4 ps against 6 ps), and hold at sign-off is +13.2 ps at FF.

Hot spot
--------

``make v21-hotspot-bars`` on sign-off's power, each clock buffer whose sinks
lie in one PE counted in that PE:

============================== ======================== ========================
Figure                         PE X                     PE Y
============================== ======================== ========================
peak bin                       (41.50, 55.14) to        (61.50, 50.14) to
                               (46.50, 60.14) um        (66.50, 55.14) um
peak from the centre           11.2 um, west edge       14.1 um, south-east
                                                        corner
best against the square /      1.08                     1.27
best elsewhere
share within 20 um             28.3%                    27.2%
clock buffers counted          119, 0.451 mW            53, 0.403 mW
============================== ======================== ========================

The hottest bin of all standard cells lies at (21.50, 80.14) um, 36.1 um
from the centre, 1.06 times the best bin against the square; it holds the
root of PE X's ALU subtree (0.019 mW) with cells of other units, and PE X's
own power there is below its peak. ``make hotspot-bars-release-2.0`` fails
on 2.0 as it must (peaks 30.0 and 70.2 um away).

Not run
-------

The sign-offs of releases 1.0 to 2.0 were not run again; their final DEFs
were checked against the release hashes. The recording run that renewed
``runs/signoff.csv`` was made on the same layout before the release runs.
