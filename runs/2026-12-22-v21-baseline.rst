Release 2.1 baseline: power and area of release 2.0
===================================================

Release 2.1 lays out release 2.0's netlist again for power and area. This
record holds the baseline that its bars are set against, read from the 2.0
final DEF and sign-off's power of each instance (FIR workload, TT) of the
release run on commit 91e623f, and the causes found in the 2.0 databases and
logs. Power figures rest on the fakeram's typical-only model and are
estimates.

Standard-cell power and cells
-----------------------------

``scripts/power_area/check.py`` (``make power-area-release-2.0``) gives the
following by class. The class rules are written in the specification,
section Power and area.

===================== ====== ======== ========== =========== ==========
Class                 Cells  Internal Switching  Leakage     Total
                             (mW)     (mW)       (mW)        (mW)
===================== ====== ======== ========== =========== ==========
registers              5,454   3.000    0.447      0.002       3.449
PE logic              15,941   1.396    1.956      0.015       3.366
clock buffers            429   0.603    1.233      0.001       1.837
setup and slew repair  3,593   0.169    0.850      0.005       1.023
other logic           11,284   0.231    0.643      0.005       0.879
hold buffers           4,443   0.060    0.049      0.000       0.109
clock gates              112   0.050    0.019      0.000       0.069
port buffers             198   0.001    0.002      0.000       0.003
scan_en buffers          237   0.000    0.000      0.000       0.000
all                   41,691   5.509    5.198      0.028      10.734
===================== ====== ======== ========== =========== ==========

The repair class holds 2,143 rebuffer, 859 load_slew and 591 remap cells. The
clock buffers are 141 BUFx12, 60 BUFx8 and 228 BUFx4, all LVT (0.822, 0.514
and 0.502 mW). By threshold voltage, RVT cells draw 7.06 mW, LVT 2.97 mW and
SLVT 0.70 mW. PE X draws 2.75 mW and PE Y 3.14 mW with their own cells. Routed
wire is 460,932 um (444,914 um signal, 16,019 um clock). The macros draw
34.15 mW by their Liberty. The check fails on 2.0 on both main bars, as it
must::

    FAIL power_area_power_bar: standard-cell power 10.734 mW, bar 10.200 mW
    FAIL power_area_cell_bar: standard cells 41691, bar 39600

The same read of release 1.2 (commit c5be03e) gives 10.429 mW and 40,023
cells. The table of that release sums to 10.43 mW, not the 10.39 mW that the
plan quotes.

Clock tree
----------

``scripts/clocktree/measure.py`` (``make clock-tree-report``) on the 2.0
layout:

=============================== ======== ======== =========== ===========
Level                           Buffers  Power    Wire (um)   Masters
                                         (mW)
=============================== ======== ======== =========== ===========
1 to 3, free                         27    0.200     1,157    BUFx12 10, BUFx8 7, BUFx4 10
4 to 6, free                         69    0.508     1,558    BUFx12 3, BUFx8 25, BUFx4 41
4, roots of gated subtrees           45    0.216     3,744    BUFx12 44, BUFx8 1
5, gated                            288    0.913     9,370    BUFx12 84, BUFx8 27, BUFx4 177
=============================== ======== ======== =========== ===========

There are 5,581 sinks (5,454 registers, 112 clock gates and 15 macro clock
pins) on 350 leaf buffers, with 11 sinks in the median cluster and 64 at
most; 62 leaves drive five sinks or fewer. Clock wire runs 22% on M6, 21% on
M7, 22% on M3 and the rest on M2, M4 and M5. The root of each gated subtree
lies within 11 um of its sinks' centre but for four: ``u_pe_x.u_gate_e3``
(37.0 um, its root at x 116 um and 11 of its 12 sinks at x 72 um), the
scan gates of ``u_pm.g_bank[1]`` and ``u_dm.g_bank[0]`` (18.8 and 18.7 um)
and ``u_pe_x.u_gate_e2`` (18.0 um). Switching into sink pins and register
internal power do not change with the same netlist and activity.

Hold cells
----------

``scripts/clocktree/hold_cells.py`` (``make hold-cells-report``) classes each
hold cell by the endpoint that it serves:

===================== ================ ================
Endpoint class        2.0 cells/ends   1.2 cells/ends
===================== ================ ================
scan inputs           3,836 / 2,857    2,612 / 2,517
register data           570 / 373        226 / 164
macro inputs             22 / 22          42 / 36
other                   304 / 264        299 / 256
===================== ================ ================

In 2.0, 4,443 hold cells serve 3,516 endpoints, and 4,230 of them drive a
single pin. The 2.0 databases hold 2,344 hold cells after the tree stage,
3,004 after global route and 4,443 after the ECO stage, every stage repairing
to the 25 ps margin of the first routed layout. The worst hold slack at FF
before the ECO's repair was +20.4 ps.

Causes
------

- Control far from the PEs. The sequencer lies at the east row end (centroid
  at (148.7, 36.0) um) with both address generators beside it (x 147 to
  159 um), while PE X's hot set fills the band from x 3.3 to 46.5 um.
- PE X's register file lies in the west macro channel (x 18.9 to 32.9 um)
  from y 10 to 110 um, and PE Y's east of its hot set (x 110 to 137 um).
- A full band. The band between the macro rows holds 3,125 um2 of cells:
  both hot sets (1,943 um2 of multiplier and ALU cells), PE Y's register file
  (321 um2), the sequencer (130 um2), the cache logic (127 um2), the DM
  address generator (79 um2), 225 um2 of repair and hold buffers and 46 um2 of
  BIST and fabric logic. At the 65% limit of the fullest bin, 3,204 um2 of
  cells fit in its 4,929 um2 of free rows.
- Hold over-fixed, as the table above shows: the margin of 25 ps, not the
  scan hops, put a cell on most hops.
- A heavy tree: 141 BUFx12, 44 of them roots of gated subtrees, the hottest
  bins of the whole map holding the roots of the register files' subtrees
  (``make hotspot-bars-release-2.0``: 0.00425 mW/um2 at 30 um from the
  square's centre, 1.26 times the best bin against it).
