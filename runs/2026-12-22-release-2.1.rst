Release 2.1
===========

Release 2.1 lays release 2.0's synthesized netlist out again for power and
area, with 2.0's floorplan, hold margins measured stage against stage, a
threshold-voltage sizing stage, drive sizing in the ECO stage, and every clock
buffer whose sinks lie in one PE in a 5 um bin of its own. The trial that
chose these is in ``runs/2026-12-22-v21-trial.rst``, the hold measurements in
``runs/2026-12-22-v21-hold.rst`` and the 2.0 baseline in
``runs/2026-12-22-v21-baseline.rst``.

Release runs
------------

The release runs were made on commit 91e2e44 in clean clones of the
repository, each with an empty ``build/`` folder and the locked limits beside
it: the five layouts, ``make signoff`` and then ``make handoff
handoff-check`` in one clone; ``make v2-finish v21-finish`` and the release
run (``-j 8``) in a second; and ``make ci`` through ``.ci/run`` with an empty
HOME in a third. The two sign-offs held one lock, so that one whole sign-off
ran at a time; the release run took it first. Commit 91e2e44 holds the drive
sizing of the ECO stage and the sign-off record renewed on its layout.

========================================== =============== =====================================
Run                                        Time            Result
========================================== =============== =====================================
``make finish eco-finish window-finish``   9 min           the five layouts from the RTL
``v2-finish v21-finish``
``make signoff``                           25 min          the 1.0, 1.1, 1.2 and 2.0 final DEFs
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
``make v2-finish v21-finish``              5 min           the 2.0 and 2.1 layouts (second
                                                           clone)
``signoff run signoff/dsp_tile_v21``       10 min          SIGNOFF PASS, 30 passed, release
``.toml --release``                                        bars, nothing open (``not_run``
                                                           empty)
``make handoff handoff-check``             6 min           every read-back passes: model arcs
                                                           within 0.72 ps, slack rebuilt within
                                                           0.71 ps; the abstract equals 2.0's
                                                           in outline, all 190 pins and every
                                                           layer's obstructions; the stand-in
                                                           monitor routes on the 2.1 abstract
                                                           (18 nets, 0 markers) and fails on
                                                           release 1.1's
``make ci`` (``.ci/run``, empty HOME)      10 min (603 s)  passed
========================================== =============== =====================================

The 2.1 final DEF was byte for byte the same in both layout clones and in the
recording run (MD5 12ea3919050d93a760ad098c58e653cb), and the 2.0 final DEF
had its release MD5 (ed5c46b97787433aed3c2143412ac077). The pictures that
``make signoff`` writes again were equal to the committed ones.

The 2.1 configuration's verdict and the project's checks (excerpt in
``runs/2026-12-22-release-2.1-signoff.txt``):

.. code-block:: text

   build/flow/6_final.def: OK
   build/eco/6_final.def: OK
   build/window/6_final.def: OK
   build/v2/6_final.def: OK
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 95 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dsp_tile_v21: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS scan_shift: 12 chains of 454 to 455 flops shift, capture 32 times with 14 macros unknown, and unload
   PASS sram_margin: 14 macros, worst slack 42.4 ps against 25 ps (estimate)
   PASS slvt_share: SLVT is 4.0% of 38553 standard cells, at most 28%
   PASS bist_cycles: 2 BIST runs, the longest 5125 cycles, at most 6000
   PASS window
   PASS ir_square: both rails within the limit
   hotspot bars: PASS
   FAIL power_area_power_bar: standard-cell power 10.376 mW, bar 10.200 mW
   PASS power_area_cell_bar: standard cells 38553, bar 39600
   power-area check on release 2.1: FAIL, 3 of 6 bars missed

``make v21-equiv`` in the same run found the 2.1 netlist equivalent to the
patched RTL, with registers free and scan held off.

First release runs, on the layout without drive sizing
------------------------------------------------------

A first set of release runs was made on commit 19e0f6c, whose layout had no
drive sizing (final DEF MD5 779d1898faaf9c19f9f691493ab33242, the layout of
the recording run on commit d058c7d), in the same three clean clones:
``make signoff`` (26 min) found the 1.0 to 2.0 final DEFs equal to their
hashes and gave SIGNOFF PASS on ``dsp_tile_v21`` (30 passed) with every own
check passing but ``make power-area`` (10.691 mW, and the wire and clock
bars); the release run passed with nothing open (10 min); ``make handoff
handoff-check`` read every view back (model arcs within 0.75 ps, slack within
0.29 ps, the abstract equal to 2.0's, the stand-in monitor routed with 0
markers); and ``make ci`` passed with an empty HOME (592 s). Drive sizing
(``runs/2026-12-22-v21-trial.rst``, section Drive sizing) was then added and
the release runs made again; the layout of commit 19e0f6c is superseded. An
earlier set of release runs on commit d058c7d, on another machine, ended the
same way; its logs were lost with that machine.

2.0 against 2.1
---------------

Sign-off figures of 2.0's release run (commit 91e623f), of the first 2.1
layout (release runs on commit 19e0f6c) and of the 2.1 release layout (commit
91e2e44). Power figures, the SRAM margin and the IR drop are estimates on the
fakeram's typical-only views. The port-register figure is the worst over the
modes, each held to 5% of its period (62.5 ps in func and bist, 500 ps in
shift); in func it is 13.0 ps on the release layout.

=============================================== =========== =========== ===========
Figure                                                  2.0   2.1 first 2.1 release
=============================================== =========== =========== ===========
setup, func and bist, SS                           +64.2 ps    +41.3 ps    +27.6 ps
setup, func and bist, TT                          +267.0 ps   +251.5 ps   +250.6 ps
setup, func and bist, FF                          +350.3 ps   +326.4 ps   +327.2 ps
setup, shift, SS                                +1,137.2 ps +1,141.2 ps +1,146.6 ps
hold, func and bist, SS                            +60.0 ps    +40.8 ps    +38.4 ps
hold, func and bist, TT                            +38.6 ps    +26.1 ps    +25.7 ps
hold, func and bist, FF                            +26.4 ps    +13.3 ps    +13.4 ps
hold, shift, FF                                    +26.4 ps    +13.2 ps    +13.4 ps
static IR drop, VDD                                   1.15%       1.15%       1.15%
static IR drop, VSS                                   1.07%       1.07%       1.06%
worst cell beside the square, VDD                     0.29%       0.32%       0.30%
worst cell beside the square, VSS                     0.29%       0.31%       0.31%
power on the FIR workload, TT                       53.3 mW     53.2 mW     52.9 mW
standard-cell power                               10.734 mW   10.691 mW   10.376 mW
macros with the IR estimate                         42.5 mW     42.5 mW     42.5 mW
standard cells as placed                             41,691      38,525      38,553
cell area                                         5,806 um2   5,630 um2   5,520 um2
wire                                             460,932 um  462,694 um  462,953 um
global route: edges short of tracks                       0           0           0
global route: tracks over the adjusted capacity       1,410       1,200       1,200
router markers, DRC violations                         0, 0        0, 0        0, 0
SRAM setup margin at SS                            132.7 ps     42.3 ps     42.4 ps
SRAM clock pins to their registers, SS              39.3 ps     55.9 ps     58.0 ps
SRAM clock pins to their registers, FF              22.7 ps     27.1 ps     27.3 ps
clock latency, mean arrival, SS                    257.4 ps    266.2 ps    266.2 ps
clock latency, mean arrival, FF                    144.5 ps    149.3 ps    149.3 ps
clock skew                                          34.8 ps     48.4 ps     48.9 ps
port registers against the mean, worst mode         18.6 ps     29.8 ps     30.3 ps
clock-pin slew at TT                                44.1 ps     49.3 ps     51.7 ps
=============================================== =========== =========== ===========

Standard-cell power and cells by class (``make power-area``), 2.0 and the
2.1 release layout:

===================== ======== ========= ======== =========
Class                 2.0      2.0       2.1      2.1
                      cells    mW        cells    mW
===================== ======== ========= ======== =========
registers               5,454     3.449    5,454     3.491
PE logic               15,941     3.366   15,855     3.127
clock buffers             429     1.837      435     1.895
setup and slew repair   3,593     1.023    3,178     0.881
other logic            11,284     0.879   11,238     0.851
hold buffers            4,443     0.109    1,839     0.056
clock gates               112     0.069      112     0.072
port buffers              198     0.003      198     0.003
scan_en buffers           237     0.000      244     0.000
all                    41,691    10.734   38,553    10.376
===================== ======== ========= ======== =========

By threshold voltage, 2.1 has 34,398 RVT, 2,595 LVT and 1,560 SLVT cells
(2.0: 35,335, 4,592 and 1,764). The sizing stage swapped 3,324 cells to RVT,
and the ECO stage's drive sizing kept 9,069 cells one to three drive steps
smaller (``size:`` lines of its log: 10,266, 5,127 and 287 cells in its three
passes, 1,215 returned for setup). The power-and-area check::

    FAIL power_area_power_bar: standard-cell power 10.376 mW, bar 10.200 mW
    PASS power_area_cell_bar: standard cells 38553, bar 39600
    FAIL power_area_wire_bar: routed wire 462953 um, bar 461000 um
    FAIL power_area_clock_power_bar: clock buffers and clock gates 1.967 mW, bar 1.910 mW
    PASS power_area_hold_cell_bar: hold buffers 1839, bar 2000
    PASS power_area_logic_power_bar: logic power 4.862 mW, bar 5.250 mW

Against 2.0, the PE logic draws 0.239 mW less and repair and hold cells
0.195 mW less, most of it from the two sizing steps and the hold margins.
Registers draw 0.042 mW more, all of it switching of their outputs (0.447 to
0.491 mW); the cause was not traced. The clock buffers draw 0.058 mW more, for
the PE clock buffers' moves (16,841 um of clock wire against 16,019).

Clock tree and hold cells
-------------------------

The 2.1 tree has 435 buffers (141 BUFx12, 66 BUFx8, 228 BUFx4, all LVT),
1.895 mW, and 548 clock nets with 16,841 um of wire; 2.0's had 429 and
1.837 mW. The gated subtrees' 45 roots draw 0.224 mW and their 288 leaves
0.924 mW (2.0: 0.216 and 0.913 mW). The tree is the same as on the first 2.1
layout; drive sizing leaves clock cells alone.

``make hold-cells-report``:

===================== ================ ================
Endpoint class        2.0 cells/ends   2.1 cells/ends
===================== ================ ================
scan inputs           3,836 / 2,857    1,323 / 986
register data           570 / 373        474 / 256
macro inputs             22 / 22          23 / 23
other                   304 / 264        171 / 163
===================== ================ ================

The stages left 291 hold cells after the tree, 1,686 after global route and
1,839 after the ECO (1,811 on the first 2.1 layout).

Hold margins measured on 2.1
----------------------------

``make v21-hold-margins`` on the 2.1 layout::

    global route against extraction
    scene       endpoints  mean   p50   p90   p95   p99  p99.9   max  gain max  worst endpoint
    ff               4210 -1.35 -0.27  1.61  2.91  6.78 13.40 18.23     22.12  u_pe_x.u_mul.rows_e2[4][22]$_DFF_P_/SI
    ff_shift         5012 -0.82 -0.25  1.60  2.92  7.21 13.40 33.37     19.68  u_seq.irq_pin[1]$_DFF_P_/SI

    the layout tool's extraction against sign-off's parasitics
    ff               3845  0.78  0.68  1.52  1.93  3.23  4.69  7.85      2.38  u_pm.g_bank[2].u_wrap.u_sram/wd_in[11]
    ff_shift         4744  0.78  0.71  1.50  1.90  3.25  4.62  7.85      6.02  u_pm.g_bank[2].u_wrap.u_sram/wd_in[11]

Global route against extraction stays within the margin set from 2.0 at its
95th percentile (2.9 ps against 4.1 ps); the endpoints that lose more were
repaired by the ECO on extracted wires. The loss from the layout tool's
extraction to sign-off's parasitics reaches 7.85 ps at one SRAM data input,
over the ECO's 6 ps margin, which was measured on 2.0 (on the first 2.1
layout it was 5.44 ps); 95% of endpoints lose 1.93 ps or less, and hold at
sign-off is +13.4 ps at FF. The margin is not set again from this
measurement, which is listed in the README's open items.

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
best against the square /      1.02                     1.31
best elsewhere
share within 20 um             27.6%                    26.6%
clock buffers counted          119, 0.452 mW            53, 0.406 mW
============================== ======================== ========================

The hottest bin of all standard cells lies at (21.50, 80.14) um, 36.1 um
from the centre, 1.08 times the best bin against the square; it holds the
root of PE X's ALU subtree (0.019 mW) with cells of other units, and PE X's
own power there is below its peak. PE X's lead fell from 1.08 on the first
2.1 layout to 1.02 with drive sizing (its best bin against the square from
0.0660 to 0.0617 mW); which cells moved the bin elsewhere was not traced. The
bar asks only that the peak lie against the square. ``make hotspot-bars-release-2.0``
fails on 2.0 as it must (peaks 30.0 and 70.2 um away).

Not run
-------

The sign-offs of releases 1.0 to 2.0 were not run again; their final DEFs
were checked against the release hashes. The recording run that renewed
``runs/signoff.csv`` was made on the same layout (commit 55013f1, in the
first release clone with the drive-sizing scripts) before the release runs.
The clock-tree, hold-cell and hold-margin reports above were run on that
recording run's layout and power table.
