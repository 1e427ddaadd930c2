Closure: markers, constant nets, SRAM clocks and the release layout
====================================================================

Layout runs 9 to 11 rebuilt the tile after the SRAM wrappers' BIST comparator
was moved behind the scan bypass (R18), with the fixes below. Run 11 is the
layout that the whole sign-off run and the release run judge. Every run was
made from the committed scripts with ``make finish`` in about six minutes.

Router markers
--------------

Run 8 left four markers on M4 between back-to-back 256 x 64 macros. Their
obstructions cover the whole macro, so they are wide metal, and the technology
LEF's spacing table asks 0.072 um between a wide shape and its neighbour,
three times the 0.024 um minimum that the first spacing attempt used. The
floorplan now reads that spacing from the technology LEF for the macro's
size, adds it to the pair pitch before rounding up to the 0.054 um site
(0.074 um between pairs), and places the cache macros the spacing plus the
rounding to the 0.048 um M4 track below the north row. The floorplan script
refuses closer macros, and the floorplan check holds every pair of macros to
the rule, with a bad case 0.020 um apart.

Run 9 then had no counted marker, but the router still left four uncounted:

.. code-block:: text

   [WARNING DRT-9916] 4 violation(s) among cells, or of supplies at pads, fill and blockages, are not counted (first: Metal Spacing on M4); check_drc lists them.

   violation type: Metal Spacing
       srcs: net:VSS obstruction:
       bbox = (51.0080, 55.0920) - (51.1120, 55.1400) on Layer M4

The grid's M2-to-M5 via stacks on the rails along the keep-out's north and
south edges landed on M4 right against the keep-out's M4 obstruction, which
stands for the top's monitor metal. The floorplan now widens the keep-out's
M3 and M4 obstructions by the same spacing while the grid is built, and takes
the widening off again. From run 10 on the router reports no marker and
leaves none uncounted, and ``drt::check_drc`` on the routed database finds
none.

Slew on constant nets
---------------------

The layout timer gives no transition on nets that case analysis holds
constant. The inverted ``scan_mode`` tree is constant in every mode (0 in func
and bist, 1 in shift), so repair sized its drivers for no load, and sign-off,
which holds every net to the 320 ps limit, failed it in the spacing attempt.
Run 8 itself showed the same nets over the limit once the test pins were
released in the flow's timer:

.. code-block:: text

   rebuffer52/A                          320.00  330.77  -10.77 (VIOLATED)
     <- rebuffer104/Y BUFx2_ASAP7_75t_R value 1 loads 11
     <- _6248_/Y INVx1_ASAP7_75t_R value 1 loads 4
   port scan_mode

Electrical repair after placement, after the tree and at global route now
releases ``scan_en`` and ``scan_mode`` in each mode, runs with a 10% slew
margin and holds the pins again. Finishing reports slew and capacitance with
the pins released, and runs 9 to 11 had none over. Sign-off's electrical
check passed on runs 9 and 11 (19 of 19 items).

SRAM clocks at FF
-----------------

Run 10 failed the project's skew check at FF:

.. code-block:: text

   FAIL clock_skew: at FF, 1 macro clock pins beyond 30 ps or unjudged, such as u_dm.g_bank[2].u_wrap.u_sram/clk is 31.0 ps from u_dm.g_bank[2].u_wrap.fail$_SDFFE_PP0P_/CLK

Each SRAM clock buffer aimed at the mean arrival of all registers, while the
check measures the farthest register on the macro's own paths. The tap is now
chosen to put the macro between the earliest and the latest arrival of those
registers at each corner, against 60 ps allowed at SS and 30 ps at FF. On run
11 the worst macro lies 43.4 ps from its registers at SS and 24.3 ps at FF.

Extraction
----------

The technology LEF gives the cuts no resistance, and the flow's extraction
left them out, while sign-off sets the kit's via resistances. Finishing now
sets them too. The hand-off parasitics are extracted by OpenROAD from the
final DEF, since the read-back session on the layout tool's extraction gave
func setup at SS 10.8 ps below sign-off's (``tools/README.rst``).

Results
-------

Flow figures come from the flow's extraction (run 11 with via resistances),
sign-off figures from ``--only electrical,slack,routing`` (run 9) and
``--only electrical,slack,clocks`` (run 11).

=================================== =========== =========== =========== ===========
Figure                              run 8       run 9       run 10      run 11
=================================== =========== =========== =========== ===========
router markers, counted             4           0           0           0
router markers, uncounted           885         4           0           0
func setup at SS, flow              +61.0 ps    +62.0 ps    +64.7 ps    +31.2 ps
func hold at FF, flow               +21.1 ps    +23.2 ps    +21.2 ps    +20.8 ps
func setup at SS, sign-off          +68.1 ps    +75.1 ps    not run     +49.2 ps
hold, worst, sign-off               +20.4 ps    +19.7 ps    not run     +19.5 ps
slew over 320 ps, test pins free    12          0           0           0
worst SRAM clock skew at FF         22.8 ps     not run     31.0 ps     24.3 ps
=================================== =========== =========== =========== ===========

Run 11's setup at SS is 26 ps below run 9's at sign-off. Its placement equals
run 10's, the tree step differs only in the SRAM taps, and setup at global
route fell from +48.6 ps (run 10) to +26.7 ps. The worst path runs inside PE
Y's ALU (``u_pe_y.u_alu.word_e2[24]`` to ``u_pe_y.flags[1]``), not through an
SRAM, so the change reached it through repair rather than through the SRAM
clocks themselves; that was not traced further, since the path meets the
period with the margin above.

What limits the clock
---------------------

The whole sign-off run on commit 6044bbe (layout run 11) reports these paths
in its timing reports. Func and bist share the constraints of the core clock,
so their setup paths are the same. Launch is the clock arrival at the start
register, and the data time runs from there to the end pin.

=========================================== =========================================== ======== ======= ===========================================
Start                                       End                                         Slack    Cells   Stage that dominates
=========================================== =========================================== ======== ======= ===========================================
``u_pe_y.u_alu.word_e2[24]``                ``u_pe_y.flags[1]``                         +49.2 ps 23      the flag logic after the ALU's stage 2
                                                                                                         register, 1,119 ps of AND and AO32 gates;
                                                                                                         the register's own clock-to-Q is 122 ps
``u_pe_y.u_alu.word_e2[24]``                ``u_pe_y.flags[0]``                         +49.7 ps 24      the same flag logic, 1,109 ps
``u_pe_x.u_mul.rows_e2[0][6]``              ``u_pe_x.u_mul.product_e3[52]``             +57.4 ps 21      the multiplier's carry-save tree, 1,097 ps,
                                                                                                         its slowest full adder 157 ps
``u_pe_x.u_mul.rows_e2[0][6]``              ``u_pe_x.u_mul.product_e3[53]``             +59.6 ps 20      the same tree, 1,096 ps
``u_pe_x.u_mul.rows_e2[0][6]``              ``u_pe_x.u_mul.product_e3[62]``             +63.5 ps 22      the same tree, 1,092 ps
=========================================== =========================================== ======== ======= ===========================================

The SS clock reaches these start registers 259 to 263 ps after the ``clk``
pin, against a mean of 244 ps at the registers. No path through an SRAM is
among the five; the worst macro path keeps 90.7 ps against the 25 ps SRAM
margin (``check-sram_margin``, an estimate on the macros' typical view).

Hold at FF is worst on one scan link in every mode: ``u_pe_x.pm_data_w[30]``
to the scan input of ``u_pm.core_rdata[26]``, +19.5 ps, a single SDFHx1
clock-to-QN of 42 ps between registers whose clocks arrive 132.5 ps and later.
The scan input is timed in func and bist too, because the kit's hold arc on
SI does not depend on the scan enable. The worst hold at SS is +54.1 ps.

=========== ============ ============ ===========================================
Mode        Setup at SS  Hold at FF   Worst hold path at FF
=========== ============ ============ ===========================================
func        +49.2 ps     +19.5 ps     ``u_pe_x.pm_data_w[30]`` to
                                      ``u_pm.core_rdata[26]``/SI
bist        +49.2 ps     +19.5 ps     the same
shift       +1,190.1 ps  +19.5 ps     the same
=========== ============ ============ ===========================================

Tests on the final netlist
--------------------------

Sign-off's gatesim check ran every one of the ten bench runs on the
synthesized and on the final netlist, each from three random starts and from
all ones, and all 80 passed. On the final netlist bist_pass measured 5,124
cycles from the BIST_START packet to ``bist_done`` and 5,125 from the rising
edge on ``bist_start`` in each of its four starts, and bist_fail reported a
stuck bit in each of the 14 macros by its own fail bit, two macros at once and
the transition faults. The project's scan shift check passed on the same
netlist through all 12 chains (454 and 455 flops), with 32 captures each made
with every macro word and read output unknown, and no scan flop captured an
unknown.
