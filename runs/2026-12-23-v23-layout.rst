Release 2.3 layout runs
=======================

Release 2.3 lays the RTL with the repair of R40 out by the 2.2 flow in the
slot of 2.1. The 2.2 layout had missed PE Y's hot-spot bars (peak bin 15.8 um
from the square's centre, 23.8% of PE Y's power within 20 um) and the
hold-cell bar (2,180 against 2,000), and drew 10.408 mW against release 2.1's
10.376 mW. The runs below looked for a layout that meets every bar that 2.1
met and draws no more than 2.1.

Every run started from the release synthesis of ``rtl/`` at commit 6547a1a
(R40 repaired), the core list ranked again on that netlist by ``make
v22-hot-core``, and ``make v22-finish`` with the thread counts of the flow
settings, in a build folder of its own. Each finished layout was judged on
sign-off's own power table: ``signoff run signoff/dsp_tile_v22.toml --only
power`` in its own ``--out``, then ``make power-area`` and
``scripts/hotspot/bars.py`` on that table, and ``make v22-check-floorplan``
for the band density. Power figures are estimates on the fakeram macros'
typical-only views.

Runs 9 and 10: the tree stage's SRAM taps
-----------------------------------------

Run 9 took PE Y's and PE X's cores to two rings of bins (the core and the
ring around it on the same two sides) and ordered the scan chains by clock
net after the tree. The ECO stage stopped:

.. code-block:: text

   eco: u_dm.g_bank[0].u_wrap.u_sram/clk at 314.5 and 178.2 ps, registers 247.0 to 317.2 ps at SS and 139.1 to 174.9 ps at FF, miss 1.56
   eco: u_dm.g_bank[0].u_wrap.u_sram/clk is late, which a delay cannot mend

The tree stage chose an SRAM's tap from the buffer's own delay (25 ps at SS,
12 ps at FF) plus a small charge for distance, and took DM bank 0 to
``clknet_5_0__f_clk``, 74.5 um away, whose wire made the buffer's delay 61 and
36 ps; the nearer taps (162 and 93 ps) looked too early because the chain of
up to three buffers that mends an early pin was not counted. The stage now
tries every tree net within 80 um for every SRAM, all SRAMs at once, one
estimate of parasitics per try, and keeps the tap whose measured arrivals,
with the chain counted, miss the window least. In run 10 all 15 SRAM clock
pins came within their windows at the tree stage (DM bank 0 at 260.2 and
151.1 ps, on a tap 8.9 um away with chained buffers), and the ECO stage needed
one delay buffer. A first form with a 30 um reach stopped on PM bank 0, which
has no tree net within 59 um.

Run 10 ordered each chain's flops by clock net, the groups in the order of
their mean place in the stitched chain. The hold cells fell to 943, but the
scan links grew from 12,915 to 26,807 um, flop to flop, and the layout drew
10.702 mW, with 605 setup and 101 slew repair buffers driving scan
inputs.

Trials A to W
-------------

Each trial changed one thing against the run or trial named. PE X and PE Y
columns give the best bin against the square over the best bin elsewhere
(bar 1 needs the peak against the square) and the share within 20 um (bar 2,
at least 25%). Band is the fullest 10 um bin at global placement (limit 65%),
where it was measured.

===== ============================================= ======= ====== ======= ===== ============= ============= =====
Trial Change                                        Power   Hold   Wire    Clock PE X          PE Y          Band
                                                    mW      cells  um      mW
===== ============================================= ======= ====== ======= ===== ============= ============= =====
10    two rings, chains by mean place               10.702  943    476,427 1.969 1.54, 28.9%   1.10, 27.9%
A     run 10 without the chain order                10.694  1,963  472,778 1.964 1.46, 29.0%   1.02, 28.1%
B     run 10, chains nearest first                  10.537  888    452,907 1.962 1.43, 29.2%   0.97, 27.0%   69.2%
C     B, tree-stage repair without buffers          10.547  895    454,619 1.959 1.36, 28.9%   1.06, 27.7%
D     C, route-stage repair without buffers too     10.546  884    455,386 1.955 1.31, 28.9%   0.99, 27.6%
E     B with one-bin cores                          10.368  749    455,397 1.896 1.27, 27.9%   1.00, 23.6%   64.7%
F     B, second rings as columns only               10.469  984    460,295 1.906 1.14, 27.6%   1.12, 26.3%   64.3%
G     F for PE Y alone                              10.461  619    453,241 1.926 1.21, 28.2%   1.14, 27.1%   65.6%
H     E, PE clock buffers drawn inside the radius   10.369  830    456,525 1.919 1.36, 29.1%   0.91, 24.1%
J     G, repairs of few cells at tree and route     10.472  746    466,202 1.932 1.27, 27.0%   1.13, 26.3%   65.6%
K     B, repairs of few cells at tree and route     10.679  998    474,960 1.970 1.59, 28.0%   1.07, 27.7%   69.2%
M     G, PE Y's column cut to three bins            10.496  1,045  460,618 1.996 1.23, 28.9%   0.99, 25.5%   64.7%
R     G, regions and placer at 62%                  10.257  984    437,469 1.832 1.22, 28.8%   1.15, 28.1%   68.3%
S     H, the buffers' search widened to four bins   10.405  943    459,500 1.966 1.16, 30.1%   1.04, 23.9%   64.7%
W     G, PE Y's column filled at 50%                10.424  848    460,447 1.897 1.41, 29.3%   1.05, 25.8%   64.0%
W2    W, sizing reserve 10 ps in place of 20        10.418  848    460,313 1.896 1.41, 29.3%   1.05, 25.7%
===== ============================================= ======= ====== ======= ===== ============= ============= =====

What the trials showed:

* Ordering the chains by clock net, nearest first, keeps the scan links about
  as short as the stitch (14,138 um against 12,997 um) and takes the hold
  cells from 1,963 (A) to 888 (B), 0.157 mW less than A.
* The repairs ahead of detailed routing size and buffer every path for slack
  and area, not only the failing ones: at the tree stage of G, 2,154 buffers
  went in for 65 failing endpoints. Without their buffers (C, D) or with
  few-cell repair (J, K) the buffers moved to other stages or the power to the
  drivers, and the total did not fall.
* The power followed the placement more than any later stage: trials on one
  placement (B, C, D; E, H, S; G, J) lie within 0.04 mW of each other, and
  the placements differ by up to 0.17 mW.
* A second ring or column of cores lifts PE Y's share by 2 to 4 points and
  costs 0.06 to 0.17 mW against the one-bin cores of E. At the region density
  of 59% the column took the band's fullest bin to 65.6% (G), over the limit;
  filled at 50% (W) it stays at 64.0% with PE Y at 25.8%.
* Denser regions (R) shorten the wires most (437,469 um) and drew 10.257 mW
  with both hot-spot bars, but the fullest band bin reached 68.3%, which the
  floorplan's 65% limit forbids.
* Drawing PE clock buffers into the share radius (H, S) filled the free bins
  there with PE X's buffers first and did not lift PE Y's share.

W is the layout of release 2.3: its files are committed as the flow
(commit 2119f87). It meets both hot-spot bars for both PEs, the hold-cell
bar, the clock-power bar and the band limit, and misses 2.1's standard-cell
power by 0.048 mW. No trial met PE Y's share and 10.376 mW within the band
limit.

Not run
-------

No trial changed the register files' places, the clock tree's buffers or
slew aim, or the synthesis. A trial of fill densities between 50% and 59%
for PE Y's column was not run, nor a second placement seed.
