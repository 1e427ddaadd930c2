Release 2.1 hold margins
========================

Release 2.0 repaired hold at every stage to 25 ps, the margin that the first
routed layout set for the global-route estimate's error. Release 2.1 repairs
to 0 ps at the tree stage and sets the margins of the global-route and ECO
stages from measurements, end point by end point, of each stage against the
next.

Method
------

``flow/v21/slack.tcl`` loads a saved database, takes its parasitics as the
stage in question sees them (global-route estimates, the layout tool's
extraction, or sign-off's SPEF), and writes the hold slack of every endpoint
within 80 ps at FF in func and shift. ``scripts/v21/hold_margin.py`` pairs the
endpoints of two such tables that lie within 40 ps at either stage and gives
the distribution of the loss (earlier slack less later slack). ``make
v21-hold-margins`` runs both measurements on the 2.1 layout.

Release 2.0
-----------

Global route (``5_1_grt.odb``, estimates) against extraction of the routed
database (``5_route.odb``), which holds the same cells::

    scene       endpoints  mean   p50   p90   p95   p99  p99.9   max  gain max  worst endpoint
    ff               4042 -0.64 -0.13  2.07  3.99 12.30 17.64 22.10     23.27  u_pe_y.u_mul.rows_e2[0][31]$_DFF_P_/SI
    ff_shift         4949 -0.58 -0.13  2.05  4.11 13.34 18.01 22.10     24.42  u_pe_y.u_mul.rows_e2[0][31]$_DFF_P_/SI

The layout tool's extraction of the final database against sign-off's FF
parasitics of the same layout::

    scene       endpoints  mean   p50   p90   p95   p99  p99.9   max  gain max  worst endpoint
    ff               3041  0.77  0.69  1.40  1.77  2.44  3.97  4.59      1.52  u_pe_y.u_mul.rows_e2[5][17]$_DFF_P_/SI
    ff_shift         3803  0.76  0.69  1.35  1.69  2.44  4.08  5.90      2.51  u_dm.g_bank[0].u_wrap.bypass[32]$_DFF_P_/SI

The same two measurements at SS setup give the layout tool's extraction 1.4 ps
of optimism at a macro pin at most, which the sizing stage's margin takes in
(``flow/v21/settings.tcl``).

Margins
-------

=========== ========= ===================================================
Stage       Margin    Reason
=========== ========= ===================================================
tree        0 ps      placement estimates do not correlate with routed
                      wires: one endpoint lost 29 ps from the tree stage
                      to global route on 2.0
global      11 ps     the ECO's margin plus the 95th percentile of the
route                 loss to extraction (4.1 ps); the 5% of endpoints
                      that lose more are repaired on extracted wires
ECO         6 ps      the largest loss from the layout tool's extraction
                      to sign-off's parasitics (5.9 ps)
=========== ========= ===================================================

A margin at the 99.9th percentile (19 ps) was run first: global route then
left 3,146 hold cells, more than 2.0's 3,004 at that stage, since most scan
hops sit between 11 and 19 ps there.

Hold cells by stage
-------------------

All runs on 2.0's placement, with 2.0's tree settings unless said.

============================== ======== ============ ======
Run                            Tree     Global route ECO
============================== ======== ============ ======
2.0 (25 ps at each stage)      2,344    3,004        4,443
2.1 margins                    281      1,592        1,731
2.1 margins, chains ordered    166      755          779
along the tree's leaves
============================== ======== ============ ======

Ordering each chain along the clock leaves
------------------------------------------

A trial ordered each chain's own flops leaf by leaf after the tree was built
(chains kept their members, 12 chains of 454 to 455), which took the scan
hops between leaves from 2,921 to 651 and the hold cells from 1,731 to 779.
It is not kept: the new hops hang on the flops' QN nets, which toggle with
data, and at sign-off the layout had 641 more repair cells, 4,305 um more
wire and 0.020 mW more standard-cell power (10.669 against 10.649 mW, FIR,
estimates). The hold cells that remain cost 0.052 mW, and the cell bar is met
without the ordering.
