Release 2.2 layout runs
=======================

Release 2.2 lays the repaired RTL out by the 2.1 flow in the slot of 2.1. The
first runs showed where that flow depended on 2.1's netlist. Each fault below
stopped a stage or failed a check, and its fix went into the next run. All
runs were made in ``build/v22`` with the thread counts of the flow settings
(8 for routing), from the release synthesis of ``rtl/``.

Hot-set core
------------

Flat synthesis numbers cells across the whole design, so the PE cells of the
repaired RTL carry other names than 2.0's although the PE RTL is unchanged. Of
the 4,037 cells of 2.0's ranked core list, 3,980 names exist in the new
netlist, but only 963 of them on a cell of the same type, so the list points
at other cells. ``make v22-hot-core`` ranks the core again from a trial placed
without it (the FIR activity on the trial's netlist, its own power table, an
estimate), as 2.0 did, into ``flow/v22/hot_core.txt``. The list was ranked
again after each change of the RTL below; the last one takes 763 and 759
cells into the two cores, 9 and 7 of the list absent from the placed netlist.

Runs 1 and 2: two-copy loop stack
---------------------------------

The first form of the loop-stack repair kept a second copy of the stack that
counted at issue. Synthesis gave 34,028 cells (2.1: 33,079), u_seq 2,546
against 1,784.

The sizing stage stopped: ``size: setup under 27 ps on paths with no swapped
cell``. It keyed the swapped cells by the database's names and looked up the
timing report's, which escape the brackets of register names, so a path of
swapped registers with brackets found none of them. Both sides now drop the
escapes.

The ECO stage then stopped: ``eco: u_icache.u_tag.u_sram/clk is late, which
a delay cannot mend``. The tree had come out a level deeper than 2.1's (648
buffers and 544 leaves against 415 and 336, 7 levels), and the tree stage
had hung the PM banks and DM banks 0 and 1 on tree nets 40 to 65 ps before
the earliest register of their windows (PM bank 1 at 217.6 ps at SS against
261.1 to 305.3 ps), since no tree net within 80 um arrived later. Those early
pins then pulled the cache tag's window down. A tree built without timing
(``-no_timing``, a probe in a scratch folder) had 631 buffers and 513 leaves,
so the depth did not come from timing-driven clustering, and the builder's
sink clusters were smaller for the same sink spreads (the 530 sinks of PE Y's
multiplier gate took 21 leaves against 10). The tree stage now puts up to
three more buffers in front of an SRAM clock buffer while each brings the pin
nearer its window: 13 buffers, and every SRAM pin within its window at the
tree stage.

Run 2 then finished (layout tool: setup +20.2 ps at SS, hold +13.8 ps at
FF), and its sign-off gave 29 passed and the record missing. Two project
checks failed:

.. code-block:: text

   FAIL utilization: utilization 55.0% lies 3.0 points from the 52% start, beyond the 2 allowed
   FAIL power-area check: no class rule takes max_cap19686 (BUFx2_ASAP7_75t_R)

The second copy cost 782 cells and 103 um2 of synthesized area, most of the
rise from 2.1's 53.2%. The loop stack was written again as one stack that
changes only at issue, with the F1 compare looking past the marked ends in
F2 and D: 33,112 cells and 13,303.8 um2 synthesized (u_seq 1,746 cells). The
power-and-area check now counts repair buffers named ``max_cap`` as setup and
slew repair.

Runs 3 and 4: one stack
-----------------------

The tree came out as 2.1's did (408 buffers), and 3 buffers were chained in
front of SRAM clock buffers. The ECO stage stopped on DM bank 4, late at
153.0 ps at FF against registers from 127.9 to 165.6 ps: a miss of 1.00 of
the ECO's own aim (50 and 25 ps) but 0.84 of the check's 60 and 30 ps. A late
pin within the check's limits is now reported and left (DM banks 4 and 5, at
0.84 and 0.85).

The layout finished with setup +6.8 ps at SS in the layout tool, and its
sign-off failed the slew of one net, a check that the layout tool passed:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst rebuffer18689/A 0.3225 ns (at most 0.32), rebuffer18688/Y 0.3225 ns (at most 0.32)
   FAIL sram_margin: 1 macro pins below 25 ps or untimed, such as u_icache.u_tag.u_sram/rd_out[1] has 23.8 ps

``rebuffer18688`` was an INVx1 that the ECO's drive sizing took to INVxp33,
with its net under the 20% slew guard on the extracted wires; the ECO's route
of that net then gave 322.5 ps at sign-off. The guard is now 30%, and a trial
of the ECO stage with it passed sign-off's electrical check (``--only
electrical``, 19 of 19).

The SRAM margin failed on the cache tag's read path through the hit compare
and ``adv`` into the register files' clock gates, the design's critical path
by the specification. It had 40.3 ps after the sizing stage and 21.0 ps at
the end in the layout tool. The ECO's route of the 17,700 nets that drive
sizing and hold repair changed took 14 to 20 ps from paths against their
estimates: at the end of the ECO stage the layout tool gave +24.2 ps on its
estimates, and +2.9 ps once finished on extracted wires. Returning the
drive-sized cells of macro paths to their drive before that route (13 cells)
did not help (18.1 ps), since the path's gate and buffers had not been drive
sized, and was not kept.

A recovery stage now follows the pin buffers (``flow/v21/recover.tcl``,
``make v22-recover``): it extracts the routed wires, repairs setup to the 27
ps sizing margin in size and threshold voltage only, repairs hold behind it
at the ECO's 6 ps, and routes again only the nets of the cells that changed
or moved.

================================ ============ ============ =============
Layout tool, SS, extracted       run 3        trial        run 4
================================ ============ ============ =============
worst setup after the pin stage  +6.8 ps      +2.9 ps      \-
worst setup after recovery       \-           +26.1 ps     +25.8 ps
cells changed or moved           \-           91           \-
nets routed again                \-           288          \-
cache tag path (SRAM check)      21.0 ps      39.1 ps      \-
SRAM check, worst macro          21.0 ps      29.9 ps      \-
hold cells                       2,157        2,175        2,180
================================ ============ ============ =============

Run 4 is the rebuilt layout with the slew guard and the recovery stage and
without the restore before the ECO's route. Its recording sign-off gave
SIGNOFF PASS (29 passed, the record written), and every project check passed
but two: the hot-spot bars for PE Y and three of the six power-and-area bars.

Hot spot of PE Y
----------------

On run 4 PE X met both bars (peak against the square's west edge, 27.4% of its
power within 20 um), and PE Y missed both:

.. code-block:: text

   FAIL  bar 1 PE Y: peak bin (56.50, 45.14) to (61.50, 50.14) um does not touch the keep-out square, centre 15.8 um from its centre
   FAIL  bar 2 PE Y: 23.8% of PE Y power within 20.0 um of the square's centre, under the bar of 25.0%

PE Y's peak bin lies just south of its south core strip and holds two of its
multiplier's clock leaves (a BUFx12 and a BUFx4, 22.4 uW of the bin's 61.6
uW). The tree stage's bin rule had given PE clock buffers bins against the
square, which are the one-bin core regions, and legalization pushed them out
of those exclusive regions, two into one bin. Two changes of the rule were
laid out from the tree stage on, each judged on sign-off's power table
(``signoff run --only power``) and the bars:

================================ ============ ============ ============
PE Y                             run 4        run 5        run 6
================================ ============ ============ ============
rule                             2.1's        core bins    core bins
                                              taken        taken, the
                                                           ring outside
                                                           the cores
                                                           preferred
best bin against the square /    0.95         0.96         0.86
best elsewhere
peak bin, centre from the        15.8 um      42.7 um      42.7 um
square's centre
share within 20 um               23.8%        23.6%        24.3%
PE X, best against / elsewhere   1.03         1.04         \-
PE X share                       27.4%        27.1%        27.4%
worst setup, layout tool, SS     +25.8 ps     +25.8 ps     +21.5 ps
================================ ============ ============ ============

With the core bins taken, PE Y's peak moved to the bin of the root of its ALU's
gated subtree (a BUFx12 of 17.4 uW beside the ALU registers, 40 um east of the
square), which the rule leaves in place since no bin against the square lies
within two bins of it. PE Y's hot set reaches to x = 104.7 um, and its power
within the 20 um circle stayed between 23.6% and 24.3%. A third change (run 7)
took the roots of gated subtrees to the ring outside the cores from any
distance, so that the ALU's root would leave its bin. The tree then spread the
registers' arrivals over 150 ps (230.4 to 380.3 ps at SS), DM bank 6's clock
pin lay at 351.4 ps, and the ECO stage stopped on it as late beyond the check's
limits, so the layout did not finish. None of the three changes met a PE Y
bar, and each moved PE Y's peak away from the square or broke the tree, so the
release keeps 2.1's rule and run 4's layout. The bars for PE Y stay open.

CI's flow job on a bad input
----------------------------

CI now runs the 2.2 stages through placement. In a clean clone with one line
added to ``constraints/func.sdc`` (``set_input_delay 100 -clock clk
[get_ports no_such_port]``), ``make ci-flow`` synthesized and placed again and
failed in the placement stage, before the floorplan check, the equivalence
and the early sign-off:

.. code-block:: text

   [WARNING STA-0366] port 'no_such_port' not found.
   Error: place.tcl, 6 constraints/func.sdc names something that does not exist
   make: *** [v22.mk:34: build/v22/3_place.odb] Error 1

Not checked
-----------

The hot-spot rule changes of runs 5 and 6 were judged on sign-off's power of
the routed layout of each run; run 7 stopped in the ECO stage. No other change for PE Y (a wider core, a
core ranked on sign-off's power, the roots of PE Y's gated subtrees moved to
the square) was laid out. The probe without timing-driven clustering was run
once and not kept. The
restore of drive-sized cells before the ECO's route was measured on one
trial. The 30% slew guard rests on the one net seen over the limit.
