Release 2.1 trial
=================

The trial tried each lever of the power and area recovery on 2.0's netlist:
the floorplan, the clock tree, the hold margins and sizing. Placement choices
were judged at placement with the FIR power of the placed netlist (``make
v2-trial-power`` with ``TRIAL_BUILD`` set, the layout tool's power at TT, an
estimate), tree choices at the tree stage with the same activity, and whole
layouts with sign-off's power of each instance (``signoff run ... --only
power``). Every power figure here is an estimate. Trial builds were made in
scratch folders with the 2.1 scripts and an added settings file.

Band budget
-----------

The regions script reports the band's budget before any move::

    regions: band 4929.1 um2 free, 3203.9 um2 at the 65% limit

2.0's band holds 3,125 um2 of cells (``runs/2026-12-22-v21-baseline.rst``),
so about 80 um2 more fits at the limit. PE X's register file alone takes
368 um2, the sequencer 323 um2 and the two address generators 358 um2.

Floorplan
---------

All choices keep 2.0's hot-set regions and cores. "Base" is 2.0's placement,
which 2.1's floorplan and placement scripts rebuild exactly.

================================ ======= ========= ====== ======== =====================
Choice                           Worst   HPWL      Repair Trial    Band density,
                                 setup   (um)      cells  power    fullest 10 um bin
                                 (ps)                     (mW)
================================ ======= ========= ====== ======== =====================
base                              -24.9   401,931   2,650   9.093  55.0%, 62.0%
PE X's register file in the      -388.3       --       --      --  --
west channel rows next to the
band (y 17 to 44 and 81 to 108
um), sequencer moved in
sequencer moved in, between PE    -4.8    431,250   2,370   9.265  55.5%, 63.3%
Y's region and the cache data
macro (x 104.7 to 128.0 um)
PE X's register file in its hot   -16.7   422,535   1,453   9.297  55.1%, 68.5% (fails)
set, the set taking the west
channel rows next to the band
(y 19 to 44 and 81 to 106 um)
both register files in their     -127.5   437,858   3,167   9.340  55.4%, 62.8%
hot sets, PE Y's slab to x 124.7
power test in placement           +44.0   409,400   1,296   9.213  55.0%, 62.7%
(the FIR ports' activity priced,
registers lined up for clocks)
================================ ======= ========= ====== ======== =====================

Every move drew more power than 2.0's placement. The register file in the
hot set pulled the multiplier into the channel rows (its centroid from y
60.3 to 53.1 um) and filled one bin beside the square to 68.5%; the sequencer
moved in pushed PE Y's register file from x 110 to 137 um out to the east row
end; the power-priced placement met timing with 1,354 fewer repair cells but
more PE power. The first choice was stopped at placement, so no more was
measured. On each table of the trial the hot-spot bars passed at placement, as
no clock buffer exists there. None was routed, so no global-route overflow was
read. The 2.1 floorplan is 2.0's, and the moves stay listed as open items.

Clock tree
----------

On 2.0's placement, with the 2.1 hold margins, the FIR power of the tree-stage
database (tree buffers without the 14 SRAM clock buffers; the clock-buffer
power includes them):

===================================== ======== ======= ========= ========= ====
Tree                                  Tree     Clock   Standard  Latency   Hold
                                      buffers  buffer  cells     SS (ps)   cells
                                               (mW)    (mW)
===================================== ======== ======= ========= ========= ====
2.0's: BUFx4, x8, x12 LVT, 60 ps slew      415   1.407    10.541     260.1  281
the same in RVT                            436   1.456    10.585     324.7  326
BUFx4 and x8 LVT, BUFx12 root              484   1.477    10.616     321.6  324
slew aim 70 ps                             378   1.416    10.489     291.5  231
slew aim 75 ps                             412   1.342    10.580     252.3  221
slew aim 80 ps                             341   1.283    10.431     252.3  220
2.0's, PE gated-subtree roots spread       415   1.407    10.504     263.0  282
===================================== ======== ======= ========= ========= ====

The RVT tree draws more, not less: it needs more buffers and more delay, and
its wider spread of arrivals left one SRAM's clock pin 8 ps after the latest
of its registers at SS after routing (``u_dm.g_bank[0]``, registers from 302.7
to 343.1 ps), and in a second run the cache tag's registers 100 ps apart at SS,
which the ECO stage cannot mend with a delay; both RVT layouts stopped there.
A larger slew aim saves up to 0.12 mW, but 80 ps at SS leaves about 60 ps at
TT, the limit of sign-off's clock check, and the saving does not follow the
aim. The tree stays 2.0's.

Hot spot with the PE clock buffers counted
------------------------------------------

With each clock buffer whose sinks all lie in one PE counted in that PE, 2.0
misses bar 1 for both PEs (``make hotspot-bars-release-2.0``). Moving the
roots of those gated subtrees into the cores against the square was tried
first at the tree stage and dropped: PE Y's register-file roots moved 54 um,
the tree's skew rose to 245 ps, and a repair of the tree did not recover it.
The layouts below spread the PE clock buffers in 5 um bins after the tree is
built, with sign-off's power of each instance:

=============================== ======= ========= ========= ======= ====== ====== ========
Rule                            Moved   PE X      PE Y      Power   Hold   Clock  Wire
                                        peak,     peak,     (mW)    cells  (mW)   (um)
                                        lead      lead
=============================== ======= ========= ========= ======= ====== ====== ========
roots of gated subtrees, one    29/46   18.0 um,  20.6 um,  10.661  1,790  1.919  460,806
per bin, nearest free bin               1.00      0.95
every PE clock buffer, one per  94/165  --        --        --      --     --     --
bin, cores filled to 63%
every PE clock buffer, the free 171/181 15.0 um,  11.2 um,  10.650  2,084  1.975  454,614
bin nearest the square within           0.92      1.08
two bins
every PE clock buffer, a free   117/181 11.2 um,  14.1 um,  10.691  1,811  1.963  462,694
bin against the square within           1.08      1.27
two bins, else the nearest
=============================== ======= ========= ========= ======= ====== ====== ========

The lead is the best bin against the square over the best bin elsewhere, and
the peak's distance is from the square's centre; a peak at 11.2 or 14.1 um
touches the square. With the roots alone spread the first 2.1 layout signed
off (SIGNOFF PASS, 29 passed) but missed bar 1 by two multiplier leaves in one
bin for PE X and one BUFx12 leaf beside PE Y's hot set. Filling the cores to
63% put 68.5% in the fullest 10 um bin, over the 65% limit, and its ECO stage
stopped on the cache data macro's ``rclk``, 28.1 ps after its earliest
register at FF. Pulling every buffer toward the square crowded the second
ring north of it. The last rule passes both bars and is the one kept; it
costs about 0.03 mW and 1,900 um of wire against the roots alone, so the
clock and wire bars set from the trial are missed (below).

Sizing
------

The layout tool's power recovery (``repair_timing -recover_power 100`` with a
27 ps setup margin) on the extracted wires of 2.0's routed database resized
3,197 cells and then took itself back whole, since the nets of the cells that
it sized lost their wires and their estimates ended 2 ps under its aim. Aims
of 27 to 35 ps, a matching footprint, a kept slack band of 45 and 60 ps, and a
setup target under the margin all ended the same. At global route it changed
nothing. The sizing stage therefore swaps LVT and SLVT cells whose slack lies
20 ps over the margin to RVT, which keeps footprints and wires, and swaps back
the cells on any path that ends under the margin: on 2.0's routed database
5,895 cells were swapped and 2,637 kept, for about 0.2 mW at SS with the
layout tool's default activity.

Drive sizing
------------

After the release runs of commit 19e0f6c had confirmed the miss of the power
bar at 10.691 mW, a fourth lever was tried: drive strength. 10,914 timed
logic cells of that layout had setup slack at SS over 47 ps and a smaller
master of the same family, threshold voltage and pins, no wider. Drive
sizing runs in the ECO stage after the stage has recorded every cell's master
and started incremental global routing, so that the nets of the sized cells
are routed again, and before its repairs (``flow/v21/size_down.tcl``). Each
trial was built from the release layout's routed database in the first
release clone and measured with ``signoff run ... --only power`` in its own
folder and ``scripts/power_area/check.py`` on that table:

==================================== ======== ========= ======== ===========
Trial                                Standard Setup SS  Sized    Slew or cap
                                     cells                       misses at
                                     (mW)                        the finish
==================================== ======== ========= ======== ===========
release layout (no drive sizing)       10.691  +28.2 ps        0           0
one step                               10.430  +19.3 ps    9,681         217
one step, untimed cells kept, nets     10.422  +20.1 ps    9,333           0
within 80% of the slew limit
up to three steps, the same guards     10.376  +18.4 ps    9,069           0
==================================== ======== ========= ======== ===========

Setup is the layout tool's figure at the finish stage. The 217 misses of the
first trial lay on the scan_mode tree and the scan gates' enables, which case
analysis holds and the timer leaves untimed; those cells now keep their
drive. The last row is kept: it gives 0.315 mW, 3% of the standard-cell
power, and leaves the bar missed by 0.18 mW. With those guards the
setup-driven return left paths under the 27 ps aim that hold no sized cell
(the worst at 18.7 ps, into ``u_dag_dm``), which the ECO's setup repair at its
own margin takes; the SRAM margin is checked at sign-off.

Whole layouts
-------------

Sign-off power of each instance, FIR workload, on trial layouts of the 2.1
flow:

=================================== ======== ======= ======= ====== ========
Layout                              Standard Cells   Hold    Repair Wire
                                    cells                    cells  (um)
                                    (mW)
=================================== ======== ======= ======= ====== ========
2.0 release                           10.734  41,691   4,443  3,593  460,932
2.1 margins and sizing                10.649  38,923   1,731  3,366  460,309
the same, chains along clock leaves   10.669  38,252     779  4,007  464,614
the same, power recovery at global    10.665  38,254     781  4,007  464,730
route (no change)
2.1 margins and sizing, power         10.636  38,919   1,727  3,366  460,813
recovery at global route (no
change)
=================================== ======== ======= ======= ====== ========

Bars set from the trial
-----------------------

The lever bars in ``flow/v21/power_area.tcl`` were set from these runs before
the release layout run: wire at most 461,000 um (the floorplan is 2.0's),
clock buffers and gates at most 1.91 mW (no tree that was tried drew less
within the clock-slew limit), hold cells at most 2,000, and logic and repair
power at most 5.25 mW (the threshold-voltage swap). They were set before the
hot-spot rule above, which spends clock power and wire on the PE clock
buffers' places; the release layout misses the clock and wire bars, and they
stay open rather than being set again.

What limits the power bar
-------------------------

The trial reaches about 10.64 mW against the bar of 10.20 mW. Register
internal power (3.00 mW) and switching into register clock pins do not move
with the same netlist and activity. Data switching over PE logic and repair
buffers is the same in 1.2 and 2.0 (3.19 and 3.20 mW), so the extra wire of
2.0 cost no data power, and each floorplan move raised it. The hold cells
gave 0.06 mW, sizing 0.05 mW, and the tree settings that were tried nothing
that holds within the clock-slew limit. Drive sizing, tried after the first
release runs (section Drive sizing), took the release layout from 10.691 to
10.376 mW, still 0.18 mW over the bar; what is left of the logic's power is
mostly data switching on the wires.
