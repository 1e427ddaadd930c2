Release 2.0: floorplan trial
============================

Release 1.2 leaves the PE hot spot away from the keep-out. On the FIR workload
the peak 5 um bins of PE X and PE Y lay 23.7 um and 37.4 um from the square's
centre, and the placer had spread both PEs through the band. Release 2.0 lays
the patched RTL out again with each PE's hottest logic against the square (R25
to R29 in the design review). This record holds the trial that fixed the
floorplan before the layout run. Figures marked as estimates rest on the
typical-only fakeram views or on the trial's own power table.

Hot sets
--------

Power and cell area of each PE sub-unit, from the 1.2 sign-off's power of each
instance (``build/signoff/dsp_tile_window/power/instances.tsv``, FIR activity,
estimates):

============ ======== ========= =========== ==============
Sub-unit     mW       cell um2  uW per um2  share of PE
============ ======== ========= =========== ==============
PE X mul     1.361    648.8     2.10        51.6%
PE X alu     0.546    311.0     1.75        20.7%
PE X regfile 0.480    365.1     1.31        18.2%
PE X top     0.245     99.2     2.46         9.3%
PE Y mul     1.418    641.3     2.21        48.3%
PE Y alu     0.680    309.6     2.20        23.2%
PE Y regfile 0.555    369.5     1.50        18.9%
PE Y top     0.275     98.3     2.80         9.4%
============ ======== ========= =========== ==============

The multiplier and the ALU (with the FP adder) hold 72% of each PE's power in
about 960 um2 and form each PE's hot set. The PE's top-level cells are denser
but small, and they are the pipeline glue between the register file, the
sequencer and the hot set, so they stay outside it with the register file,
whose density is the lowest.

Band
----

East of the square the band held about 950 um2 before the cache data macro,
390 um2 of it the cache channel, against about 1,640 um2 west of the square.
A hot set of 960 um2 at 59% needs about 1,630 um2, which fits west of the
square but not east of it. PE Y on the square's south side alone was not
tried, because the strip between the square and the south row is 11 um tall
and would have to run about 150 um to hold the region. The cache pair was
therefore moved under the third north pair (tag MY at x 108.486 um, data R0
at x 128.034 um, both tops 0.080 um below the north row), its channel
(x 114.0 to 128.0 um) under that pair's channel, which frees the band from the
square to x 104.7 um for PE Y.

Regions
-------

``flow/v2/regions.tcl`` finds the square, the band and each hot set by query.
Each PE has two inclusive regions:

- a core of the 5 um bins that touch the square along its west and north sides
  (PE X) or its east and south sides (PE Y), bins registered to the square,
  holding the hot set's cells that were hottest in the trial;
- the rest of the hot set in a slab of the band beside the square and a strip
  along its north (PE X) or south (PE Y) side, less the core, the slab widened
  in steps of ten sites until the cells fill 59% of its free area.

The placer's target density is 0.59. The regions on the final trial placement
(``make v2-check-floorplan``):

=========== ===== ======== ============= ======= ========== ======= ==============
Region      Boxes Area um2 Placeable um2 Members Member um2 Density Non-member um2
=========== ===== ======== ============= ======= ========== ======= ==============
pe_x_core   2     200.00   200.00        742     116.84     58.4%   1.92 (taps)
pe_x_hot    4     1561.37  1561.37       6000    872.85     55.9%   2.73 (taps)
pe_y_core   2     200.00   200.00        783     118.48     59.2%   1.90 (taps)
pe_y_hot    4     1561.37  1561.37       5902    868.68     55.6%   3.89 (taps)
=========== ===== ======== ============= ======= ========== ======= ==============

Every member lies inside its region. The band's density to the north row is
54.7%, 64.2% in the fullest 10 um bin (limit 65%). The cache channel holds 585
cells (82.49 um2) besides taps, 87 of them (15%) under ``u_icache``, the rest
DM bank and fabric logic that the channel's mouth draws in.

Runs
----

The trial's power table (``make v2-trial-power``) simulates the FIR workload
on the placed netlist and takes the layout tool's power of each instance on
placement parasitics, so its figures are estimates. Its map and bars come from
``make hotspot-bars-trial``. Timing is the layout tool's at placement with ideal
clocks, func at SS.

======================================= ========= ========== =========== ============ ===========
Run                                     Setup     SRAM       PE X peak   PE Y peak    Shares
                                        at place  margin est from centre from centre  X / Y
======================================= ========= ========== =========== ============ ===========
1 regions alone                         +22.0 ps  104.3 ps   11.2 um     50.2 um      22.4 / 17.2%
2 core of cells ranked one by one       -222.6 ps not run    not run     not run      not run
3 core of the hottest bins' cells       +54.2 ps  99.9 ps    11.2 um     14.1 um      29.2 / 28.1%
4 run 3, 1.2's pins, no placer buffers  +43.7 ps  61.3 ps    11.2 um     14.1 um      29.4 / 27.7%
======================================= ========= ========== =========== ============ ===========

Run 1 held each hot set in one region at 59%. The power density of a uniform
region is flat to within a few percent, so its peak bin fell where the placer
happened to pack the densest cells: against the square for PE X, 50.2 um away
for PE Y. A global route of run 1 had no overflow (1,550 gcell edges above the
adjusted capacity, all with free tracks, most of them on M6 east-west) and
+34.2 ps at SS after repair.

Run 2 filled the core with the hot set's cells of highest power per area,
ranked from run 1's table. They are scattered through the multiplier's
compression tree, and pulling them to the square stretched its full-adder
chains: -222.6 ps at placement on ``u_pe_y.u_mul.rows_e2 -> product_e3``.

Run 3 ranked the cells by the 5 um bin of run 1's placement that they lay in,
hottest bin first, and filled each core with whole bins, so that clusters the
placer had built move together. The core's bins then draw about 1.8 times the
power of the rest of the region and hold both peaks. Its placed cells filled
54.5% of the free core area, 2.5 points from the 52% start, because the
placer's own buffering of the longer nets added 117 um2 more than in 1.0.

Run 4 is the layout: run 3 with the signal pins written from the rebuilt 1.2
final DEF shape for shape (run 3 had let the pin placer choose, and sign-off's
frozen check failed 174 pins), and with the placer's own buffering not kept
(``-keep_resize_below_overflow 0``), which left 53.1% at placement. Its worst
paths at placement run from the sequencer's ``ex_instr`` registers, at the
east end, to PE X's ALU (``u_pe_x.u_alu.word_e2[5]``, +43.7 ps); the SRAM
margin's worst pin is ``u_dm.g_bank[0]`` ``wd_in[3]`` (61.3 ps, estimate).

Run 4 at global route: +34.2 ps func setup at SS and +18.0 ps hold at FF after
repair, 1,413 gcell edges above the adjusted capacity by 1,453 tracks, all with
free tracks, no overflow; 7 of those tracks lie within 10 um of the square.
Detailed routing was started from there.

Clock tree
----------

The tree of run 4, built with the regions in the database, clocked the
registers at 318.6 ps at SS on average against 248.9 ps in release 1.0, and
the SRAM clock-skew check then failed on 13 macros at SS (127.0 ps from
``u_dm.g_bank[0]`` to PE X's register file). The tree builder keeps its
buffers out of every region, as the placer keeps other cells out, so the root
buffer stood at the east edge of PE Y's region (104.7, 62.4) and the trunk to
PE X on the band's north edge, and PE X's register file in the west channel
was reached through a gated subtree that doubled back 73 um. The regions have
done their work once the cells are placed, so the 2.0 tree stage takes them
off first (``flow/v2/cts.tcl``). The tree then clocked the registers at
256.5 ps at SS, with its root at (84.3, 64.0) in the band, and both skew
checks passed. The hot sets' cells move only by later legalization.

On run 3's routed layout ``u_pm.g_bank[2]``'s clock pin lay 30.04 ps from
its latest register at FF. Moving its SRAM clock buffer to another tree net
rerouted two leaf nets and left hold at FF at -5.2 ps, and a BUFx2 in front of
the pin delayed the macro's 25 fF clock pin by 84 ps at SS; both were
rejected. A second SRAM clock buffer in front of it mended the pin, and that
is what the ECO stage (``flow/v2/eco.tcl``) does for any early SRAM clock pin
before its setup and hold repair on the extracted wires. On the final layout
no SRAM clock pin needed one.

Choice and share bar
--------------------

Run 4 is the 2.0 floorplan. On its trial both peaks share an edge with the
square: PE X's at (56.50, 70.14) to (61.50, 75.14) um and PE Y's at (61.50,
70.14) to (66.50, 75.14) um, 11.2 um and 14.1 um from the centre. Release 1.2
on the same measure (sign-off's table) has PE X's peak 105.9 um and PE Y's
36.1 um away, with 8.9% and 15.1% of PE power within 20 um.

The share bar is set at 25% of each PE's power within 20 um of the square's
centre (``flow/v2/hotspot.tcl``). The trial gives 29.4% and 27.7%; about
1,000 um2 of placeable area lies within 20 um against about 1,900 um2 of
regions for both hot sets, so not much more is open to a layout that also
keeps the rest of each PE beside its bank ports. The bar leaves 2.7 points for
the difference between the trial's table and sign-off's.

The ranked list of the core (``flow/v2/hot_core.txt``) is generated by
``make v2-hot-core`` from run 1's placement and trial table and committed with
its generator; cells that run 1's placement repair made are absent from the
netlist and skipped (5 of 742 for PE X).

Hot spot at sign-off
--------------------

The bars were then read on sign-off's power of each instance (``make
hotspot-bars``), whose activity covers the whole FIR run of the bench rather
than the kernel alone. On the final layout PE Y's peak bin lies against the
square's east edge, but PE X's lies 10 um west of the bins against the
square:

============================================ ============ ============ ============
Layout, table                                PE X peak    PE Y peak    Shares X / Y
============================================ ============ ============ ============
run 4, trial (placement, estimate)           11.2 um      14.1 um      29.4 / 27.7%
run 4 final, sign-off                        20.0 um      10.0 um      27.4 / 26.0%
run 5 final, sign-off                        11.2 um      20.0 um      28.9 / 25.7%
run 4 final with input buffers at the pins   20.0 um      15.8 um      27.5 / 25.7%
============================================ ============ ============ ============

Under sign-off's activity the core bins draw only about as much as the
densest bins elsewhere in the regions: on run 4's final layout the best bin
against the square reaches 0.96 (PE X) and 0.94 (PE Y) of the PE's peak bin,
against about 1.8 times the region's average at the trial. Which outer bin
wins then moves with any change to the layout.

Run 5 ranked the core again from sign-off's table of run 4's final layout.
PE X's peak then lay against the square, and PE Y's moved 20.0 um away; its
placement read -57.2 ps at first, and the ranking would have to be taken again
after each layout. Moving the input buffers that placement repair leaves
beside far loads to their pins (for the hand-off's timing models) shifted both
peaks off the square. Neither was kept. The first release run (commit
a1b3680, tagged v2.0 at first) used run 4's final layout, with PE X's bar 1 missed (its peak bin lies 10 um west of the bins against
the square) and listed as open; bar 2 passes for both PEs. Its final global
route had 1,094 gcell edges above the adjusted capacity by 1,124 tracks, all
with free tracks, and its detailed route and ECO route ended with no marker.

The clock gates in the trial's table (run 6)
--------------------------------------------

The text above put the gap between the trial and sign-off down to their
activity. It is not: the trial reads the kernel from the rise of
``evt_event[0]`` to the rise of ``evt_event[1]``, 8,460 of the run's 9,003
cycles. Comparing run 4's trial table with sign-off's table of its final
layout cell by cell (the cells that both hold) found the cause. Over PE X the
powers correlate at 0.47; leaving out its 23 clock gates, at 0.96, and at 0.98
over its multiplier. Before the clock tree a clock gate drives its whole gated
clock net, so the layout tool charged that net's switching to the gate: the
two gates of PE X's multiplier drew 113 uW in the trial against 2.6 uW on
sign-off's table, where the tree's buffers, outside the PE, draw it.
``u_pe_x.u_mul.u_gate_e2`` alone drew 97.5 uW, more than the whole peak bin at
sign-off (63 uW), so the trial's hottest bins were those around the gates and
run 3 filled the core with their neighbours, which on sign-off's table are
ordinary multiplier cells.

The trial's power run (``flow/v2/trial_power.tcl``) now leaves the gated net's
switching out of each clock gate's row, keeps the gate's internal and leakage
power, and logs the total (0.429 mW over 112 gates); a design with no clock
gate fails the run. ``make v2-hot-core`` then ranked the core again from run
1's placement, and run 6 is run 4 with that list:

========================================= ========= =========== =========== ============
Run                                       Setup     PE X peak   PE Y peak   Shares
                                          at place  from centre from centre X / Y
========================================= ========= =========== =========== ============
6 run 4, core ranked without the gates'   -24.9 ps  11.2 um     11.2 um     30.0 / 28.6%
  net power
========================================= ========= =========== =========== ============

On run 6's trial table the best bin against the square draws 1.67 (PE X) and
1.41 (PE Y) times the best bin elsewhere, by the bars' own binning. Its worst
path at placement is of run 4's kind, ``u_seq.ex_instr[31]`` to
``u_pe_y.u_alu.word_e2[18]`` (-24.9 ps, ideal clocks); after the tree and its
repair the layout tool read +58.8 ps at SS, and the final layout +63.3 ps.
Its global route had 1,148 gcell edges above the adjusted capacity, all with
free tracks, no overflow, and the detailed and ECO routes ended with no
marker. On its placement ``make v2-check-floorplan`` gives the band 55.0%
from the south row to the north row and 62.0% in its fullest 10 um bin, the
regions ``pe_x_core`` 59.7%, ``pe_x_hot`` 55.6%, ``pe_y_core`` 58.8% and
``pe_y_hot`` 55.5% with every member inside, and 613 cells (83.12 um2) in the
cache channel, 94 of them under ``u_icache``. Its chain trace first stopped at
a clock inverter (CKINVDCx20) that repair had put on ``scan_in[11]`` and read
chain 11 as empty; the trace follows such cells since, and finds 12 chains of
454 to 455 flops. The SRAM margin at placement was not taken; the sign-off
run of the final layout gives it.

Sign-off's table of run 6's final layout (``signoff run --only power`` on a
scratch build of the same commit, whose final DEF has the MD5 of the main
build's):

============================================ ============ ============ ============
Layout, table                                PE X peak    PE Y peak    Shares X / Y
============================================ ============ ============ ============
run 6, trial (placement, estimate)           11.2 um      11.2 um      30.0 / 28.6%
run 6 final, sign-off                        11.2 um      14.1 um      29.0 / 27.2%
run 6 final, pin buffers at five inputs      11.2 um      18.0 um      29.1 / 27.1%
============================================ ============ ============ ============

Both peaks of run 6's final layout share an edge or a corner with the square,
so both bars pass, but the margin is thin: the best bin against the square
draws 1.13 (PE X) and 1.04 (PE Y) times the best bin elsewhere, down from 1.67
and 1.41 on the trial. The cells in PE Y's core bins drew 0.465 mW in the
trial and 0.422 mW on sign-off's table; the rest of the loss comes after
placement. The tree stage takes the regions off, and the legalization after
its buffering and repair moved 204 (PE X) and 193 (PE Y) of the core's
placed cells out, and 88 and 80 cells without the PE's name took their
place, most of them repair and hold buffers, which count as top-level cells. A further change after placement moves a peak: run 6
with a pin buffer at the five inputs that the tree stage's port buffering
passed over (for the hand-off's ``scan_in`` timing-model arcs) moved PE Y's
peak 18.0 um away, and was not kept; its hand-off check was stopped before the
model comparison.

Cores kept through the tree, buffers at far input pins (run 7)
--------------------------------------------------------------

Run 7 is run 6 with two changes after placement, each a stage of its own:

- The tree stage takes off the hot sets' wide regions only; the one-bin cores
  keep theirs (``flow/v2/cts.tcl``). The tree builder and the later repairs
  keep their cells out of the cores, as they kept them out of every region in
  run 4, but the cores are 5 um wide, so the root and the trunks stand where
  they stood, and the cores' cells can no longer be pushed out by
  legalization.
- A stage after the ECO (``make v2-ports``, ``flow/v2/ports.tcl``) puts a
  buffer at the pin of each input whose farthest load lies more than 30 um
  away, moves only the new buffers and routes the touched nets again. On run
  6's final layout the hand-off's timing models of ``scan_in[5]``, whose pin
  drove 86 um of wire to a slew buffer beside its chain's first flop, differed
  from flat timing by 2.9 ps at the slewed point of shift (2 ps allowed). The
  stage alone on that layout (evt_irq[0] and [2], scan_en, scan_in[5])
  brought every model arc within 0.77 ps and left the hot-spot bins as they
  were.

Run 7's figures (the layout tool's after finishing, sign-off's power table
of the final layout from ``signoff run --only power`` on a scratch build):

============================================ ============ ============ ============
Layout, table                                PE X peak    PE Y peak    Shares X / Y
============================================ ============ ============ ============
run 7 final, sign-off                        11.2 um      11.2 um      29.8 / 28.1%
============================================ ============ ============ ============

The best bin against the square draws 1.53 (PE X) and 1.34 (PE Y) times the
best bin elsewhere (1.13 and 1.04 in run 6), and both peaks lie against the
square's west and east edges. Setup after finishing read +56.5 ps at SS
against +63.3 ps in run 6, hold at FF +27.4 ps; its global route had 1,410
gcell edges above the adjusted capacity, all with free tracks, no overflow;
the detailed route, the ECO route and the port stage ended with no marker, and no SRAM clock pin needed the ECO's delay buffer.
The release is run 7's final layout.

