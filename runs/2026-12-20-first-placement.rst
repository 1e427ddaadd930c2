First placement of the full design
==================================

The synthesized netlist of 32,836 cells (REG_ENTRIES = 16) went through
``make place``: floorplan, scan swap, power grid, timing-driven global
placement, scan stitch, repair and detailed placement, all on the slow corner
in func mode.

Outline
-------

The outline follows from the measured cell area. The floorplan counts each
flop at the area of its scan twin, since the swap follows right after, which
gives 5,116 um2 of standard cells. With 8,723 um2 of macros, the 225 um2
keep-out and 52% utilization, the core needs 18,787 um2. Snapped to the
2.16 um step of rows and M4 tracks, with the die at 1.3:1, that is a core of
157.68 x 120.96 um and a die of 162.00 x 125.28 um (1.293:1). The plan's first
estimate of 172 x 133 um assumed about 51,000 cells, and the smaller outline
changes the floorplan in three places:

- The row ends east of the three macro pairs are 15.3 um wide instead of about
  30 um. The 149 fabric pins still fit over the north-east row end.
- The middle band is 37.0 um tall instead of about 49 um.
- The cache macros no longer fit one above the other in the band (28 and
  11.2 um tall). They stand face to face under the second PM pair, flush with
  the north row, with a 14 um channel between their pin edges.

Results
-------

========================================== ==================================
Figure                                     Value
========================================== ==================================
cells placed (taps and macros aside)       36,388, of them 2,452 SLVT (6.7%)
scan flops                                 5,437, in 12 chains of 453 or 454
scan_en tree                               272 buffers on two levels
setup WNS, func, SS, ideal clocks          +70.8 ps (target: -62 ps or better)
setup TNS                                  0
hold WNS, ideal clocks, not repaired       -3.4 ps
global placement overflow                  0.099
cells outside macros and keep-out          53.3% of the free core
band density at global placement           56.7% on average, 61.8% in the
                                           fullest 10 um bin (limit 65%)
========================================== ==================================

The worst path runs from ``u_pe_y.u_mul.rows_e2[1][50]`` to
``u_pe_y.u_mul.product_e3[62]``, the final sum of the PE Y multiplier, with an
arrival of 1,097 ps. bist mode gives the same slack, and shift mode's worst
path is the 1.25 ns bound on ``rst_n``. All timing figures rest on the macros'
typical-only Liberty with a 10% derate and are estimates.

The first placements ran with the keep-out as a soft blockage: odb's
``setSoft`` takes no argument and sets the flag, so the call meant to clear it
set it. The floorplan check, once it looked for the ``SOFT`` keyword, failed
on that DEF:

.. code-block:: text

   FAIL  0 hard placement blockage, one keep-out expected

With the call removed the blockage is hard and the check passes. The soft
keep-out had left no cell inside it, but legalization was free to put one
there.

================================ ============ ============
Figure                           soft         hard
================================ ============ ============
setup WNS                        +48.2 ps     +70.8 ps
cells placed                     36,391       36,388
band density, fullest bin        61.8%        61.8%
================================ ============ ============

The flow is deterministic: a second run of the same inputs wrote the same DEF.
An earlier run with the soft keep-out, before two procedures moved into
``flow/settings.tcl``, reached +71.3 ps, so about 20 ps of the difference in the
table may not come from the blockage at all; the cause was not found.

The placer was given no regions. It put most of PE X west of the keep-out
(median x = 26 um), the address generators east of PE Y (x = 153 um) and
``u_fab`` towards the north-east (median at 122, 101 um), but spread PE Y over
the whole width and placed ``u_seq`` (x = 139 um) and ``u_mbist``
(x = 78 um, y = 79 um) away from the spots that the plan gives them. Holding
``u_fab`` and ``u_mbist`` to the row ends was tried and not adopted (see the
row-end record).

Scan inputs in func mode
------------------------

The setup arcs of SDFHx1's scan input include one with no condition on SE, so
holding ``scan_en`` at 0 does not stop the path from ``scan_in`` with its 4 ns
input delay:

.. code-block:: text

   u_mbist.u_bank_march.addr[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R) 1152.84 4237.87 -3085.03 (VIOLATED)

func and bist therefore carry a false path from ``scan_in``, with its reason;
shift mode times these paths.

Checks
------

The flow stops on a constraint that matches nothing, an endpoint that no
clock or bound times, a macro off the core, off the grid, overlapping or not
R0 or MY, and a supply pin without a net. Each was seen to fail once on a bad
input made for the purpose: a misspelt ``scan_mode``, a ``ports.tcl`` without
the evt_* output delays (3 unconstrained endpoints), MX in place of MY, and a
VSS connection limited to PE X. ``scripts/check_floorplan.py`` passed on the
placed DEF and failed on ``tests/cases/floorplan_bad/placed.def`` with 29
failures (``make check-floorplan-bad``).

The equivalence checker proved the placed netlist, with scan and repair buffers, equal to the
RTL with ``scan_en`` and ``scan_mode`` at 0 and the scan outputs taken off
(about 20 s). ``signoff run --early`` (7 minutes with ``-j 4``) passed
placement (taps), sdc, constrained and exceptions, on the DEF with the soft
keep-out and again on the final one. It ran in a scratch copy of the
repository with a provisional ``design.json``, since the project's own does
not exist yet.

The power grid's M1 to M4 shapes and vias stop at the keep-out. Only M5 to M7
straps and their V5 and V6 vias cross it.

Not checked here: clock tree, hold repair, routing, the shift and bist modes'
slack, power and IR drop.
