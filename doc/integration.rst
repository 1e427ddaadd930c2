Spitfire-DSP tile integration notes
===================================

The Spitfire-DSP tile is a flat hard block, placed four times on the chip
beside the host processor and the DMA fabric. Each instance has one clock
(``clk``), one asynchronous reset (``rst_n``), 188 signal pins on its north,
west and south edges, supply pins on M7, and a 15 x 15 um keep-out for the
chip's thermal and process monitor. Port functions are specified in the
Spitfire-DSP tile interface, section Ports, and the port budgets in the
Spitfire-DSP tile specification, section Ports by edge.

Figures that rest on the fakeram macros' typical-only Liberty (SRAM timing,
IR drop and power) are estimates and are marked as such.


Outline
-------

The outline was fixed with the RTL (Spitfire-DSP tile specification, section
RTL freeze). Coordinates in this document are in um from the south-west
corner of the die.

================ ==================================================
Item             Value
================ ==================================================
die              162.00 x 125.28 um (20,295 um2), aspect 1.293:1
core             157.68 x 120.96 um, 2.16 um inside the die
core origin      (2.16, 2.16)
signal routing   M2 to M7
top layers       M8 and M9, which the tile leaves free
================ ==================================================


Pin map
-------

The table below is generated from the abstract LEF of the final layout and
gives the edge, layer and position range of each port. The fabric pins lie
over the north-east row end, ``clk`` and ``rst_n`` at the centre of the north
edge, the event pins on the west edge beside the band, and the scan and BIST
pins in the south-east next to ``u_mbist``. The east edge carries no pin.
Pins on the north and south edges are on M5 and M7, and pins on the west edge
on M4 and M6.

.. include:: pin_map.rst

The fabric router abuts the north edge, so its pins should face the ``fab_*``
pins directly. The event controller sits across the die and has the longer
wire, which the 680 ps budget of the west edge allows for. The constraints
assume ``clk`` and ``rst_n`` driven by BUFx4_ASAP7_75t_R and the other inputs
by BUFx2_ASAP7_75t_R, with 4 fF on each output and 8 fF on ``evt_*``.

All north and west inputs are registered next to their pins. All outputs
leave from registers through at most one gate (the reset gate of
``fab_wr_ready`` and ``fab_rd_valid``, the AND gate of ``scan_out``). The only
combinational path from an input to an output is from ``scan_mode`` to
``scan_out``. ``fab_wr_ready`` depends on internal
state alone. No boundary path passes through a macro, so the timing model at
the boundary does not rest on the macros' typical-only timing.


Keep-out
--------

The keep-out is a 15 x 15 um square centred one third of the width from the
west edge and halfway up. It spans x = 46.50 to 61.50 um and y = 55.14 to
70.14 um, with its centre at (54.00, 62.64). The top places the chip's
thermal and process monitor in it. From release 2.0 on the whole square carries
no tile signal or clock wire and no signal via on M5, M6 and M7, so the top
can reach the monitor from M8 anywhere between the straps. Release 1.2 kept a
window of x = 46.80 to 61.50 um free of signal wires and held 14 clock wires
in it (``runs/2026-12-21-window.rst``).

=============== ================================ ==============================
Layer           In the layout                    In the abstract LEF
=============== ================================ ==============================
placement       no tile cells, rows cut at the   not applicable
                edge of the square
implants        none from the tile               open
M1 to M4        no tile wires and no power grid  open
M5 to M7        only the straps and their vias   open over the square but for
                                                 those shapes, each written as
                                                 an obstruction of its own size
M8, M9          free for the top                 not obstructed
=============== ================================ ==============================

The monitor as the tile assumes it has up to 16 signal pins and VDD and VSS,
all on M4 or below and inside the square. Its signals and its supplies come
from the top's own M8 down through the square, so the tile provides no supply
pin in it. The straps inside the square are the tile's own M5 to M7 grid,
which carries the PEs' current and noise, and a monitor fed from them would
draw through the tile's grid behind the top's feed points, while the top's M8
straps run directly above the square. The straps there stay obstructions,
and the abstract's supply pins are the M7 straps as in release 1.1.

Access window
~~~~~~~~~~~~~

From release 2.0 on the window is the whole square. From the floorplan on, each of
M5, M6 and M7 carries a routing blockage over the square less the straps and
their via arrays, each grown by the wide-metal spacing of 0.072 um, so the
clock tree and every route were built around it. These shapes stay inside:

=========== ===================================================================
Layer       Shapes kept in the square
=========== ===================================================================
M5          VSS and VDD straps at x = 51.00 to 51.31 um and 56.40 to 56.71 um,
            0.12 um wide
M6          VSS and VDD straps at y = 56.53 to 57.20, 61.93 to 62.60 and
            67.33 to 68.00 um, 0.288 um wide
M7          the east 0.13 um of the VSS strap that straddles the west edge (to
            x = 46.63 um), a VDD strap at x = 47.11 to 47.66 um and a VSS and
            VDD pair at 56.89 to 58.46 um, 0.544 um wide
V5, V6      the straps' via arrays where M5 meets M6 and M6 meets M7
=========== ===================================================================

The abstract gives every kept shape, and the top must keep the layer's
spacing from it (0.072 um from the straps, which are wide metal).

=========== ============================== ================================
Layer       Open to the top in the square  Tracks clear across the square
=========== ============================== ================================
M5          211.3 um2                      293 of 312 (vertical, 0.048 um)
M6          188.3 um2                      195 of 234 (horizontal, 0.064 um)
M7          191.0 um2                      198 of 234 (vertical, 0.064 um)
M5 to M7    148.4 um2 open on all three,   not applicable
            in 24 rectangles
=========== ============================== ================================

The open area counts the square less each kept shape grown by 0.072 um. A via
stack from M8 down to the monitor's M4 pins may stand anywhere in the area
open on all three layers. Its rectangles are written by ``make v22-floorplan``
to ``build/v22/window_plan/open.txt``, and the abstract's obstructions give the
same area. The scratch-top check of the hand-off routes a stand-in monitor of
8 x 8 um at (49.5, 55.5) um, with 16 signal pins and VDD and VSS on M4, from
M8 ports above its pins, with no router marker, no short and no spacing
violation against the tile's real shapes.

Hot spot
~~~~~~~~

The monitor is meant to sit over the PE hot spot. The map below spreads each
standard cell's power on the FIR workload over the cell's own box, in 5 um
bins registered to the square's edges, and divides each bin's power by its
placeable area (inside the core, less macros and the square), with the
activity that sign-off's power check reads (``make v22-hotspot-bars``, on the
2.4 sign-off's power of each instance). A clock buffer whose sinks all lie in
one PE counts as that PE's power. Bins with under 5 um2 placeable take no part
in the peak search. Macro power is left out of the map, because its figures
are estimates on typical-only views and a macro's 2.3 mW would outweigh any
bin of standard cells.

.. image:: images/dsp_tile_hotspot_v22.png
   :width: 700
   :alt: standard-cell power per um2 in 5 um bins registered to the keep-out,
         with the macros, the keep-out, the 20 um circle and both PE peaks

================================================ =========================
Figure (release 2.4, estimates)                  Value
================================================ =========================
standard-cell power, FIR workload, TT            10.30 mW
PE X and PE Y, their clock buffers counted       6.37 mW (62% of it)
PE X peak bin                                    (41.50, 70.14) to (46.50,
                                                 75.14) um, 0.0636 mW,
                                                 14.1 um from the centre,
                                                 at the north-west corner
PE Y peak bin                                    (61.50, 50.14) to (66.50,
                                                 55.14) um, 0.0734 mW,
                                                 14.1 um from the centre,
                                                 at the south-east corner
best bin against the square / best elsewhere     PE X 1.07, PE Y 1.13
PE power within 20 um of the square's centre     PE X 28.8%, PE Y 26.2%
macros, Liberty figures                          34.1 mW
================================================ =========================

Both PEs' peaks lie against the square: PE X's at its north-west corner, PE
Y's at its south-east corner, each where a core's column meets its row. Each
PE's multiplier and ALU fill the band beside the square, the bins against the
square hold the cells that were hottest in a placement trial of the 2.3
netlist, and PE Y's core has a second column of the next hottest cells beside
the first. Both leads over the best bin elsewhere are thin (PE X 1.07, PE Y
1.13), so a monitor in the square reads each PE's hot spot only a little more
strongly than that PE's next hottest bin.

Power
-----

The supplies are VDD and VSS. Their pins are the tile's M7 straps, which run
north-south over the core height.

===== ====== ============================ ======== ======== ===================
Net   Straps x of the first centre, um    Pitch    Width    y extent, um
===== ====== ============================ ======== ======== ===================
VDD   15     4.184                        10.8 um  0.544 um 2.151 to 123.129
VSS   15     3.160                        10.8 um  0.544 um 2.151 to 123.129
===== ====== ============================ ======== ======== ===================

The top brings power on M8 and M9 and connects its M8 straps to the tile's M7
straps with vias at each crossing. The IR analysis assumes that the top's M8
straps run east-west with one VDD and one VSS strap in each 20 um, VDD at
y = 10 + 20k um and VSS at y = 20 + 20k um. On the frozen height this gives
six VDD rows (y = 10 to 110 um) and six VSS rows (y = 20 to 120 um), and 90
feed points for each net where such a strap crosses a tile M7 strap of the
same net. The feed points are generated from the placed layout (``make
power-sources``) and read by sign-off as the power sources. A top with a
wider pitch or a different offset needs new feed points and a new IR run.

The static drop inside the tile must stay within 3% of the supply on each
rail, counted from these feed points, and sign-off holds the tile to that
limit. The top's drop down to its M8 straps adds to it, so the chip's IR
budget must leave the tile its 3%. The macro power in the analysis is an
estimate derived in the Spitfire-DSP tile specification, section IR estimate
inputs. The measured drop and power are given under Figures of the release run.


Clock
-----

``clk`` enters at the centre of the north edge. It runs at 1.25 ns in func and
bist and at 10 ns in shift, and the fabric is synchronous to it. The tile
contains a clock tree from the pin, with the SRAM clock pins balanced on the
same tree as the registers.

The hand-off timing models are written with the tile's clock tree
propagated, so their setup, hold and clock-to-output values count from the
``clk`` pin and include the insertion delay to the registers. Each model also
carries the minimum and maximum clock-tree path of ``clk``, which the top's
clock tree builder reads as the pin's insertion delay. The clock-to-output
delays and the clock-tree paths carry no derate, so the top's derates apply to
them once, while the setup and hold values already hold the tile's derates.
The models give ``rst_n`` and ``bist_start`` no arc: their bound is a maximum
delay that ignores clock latency, which a model could only turn into a setup
check against the synchronizer's clock, about 200 ps optimistic at SS. The
top must bound the wires to these two pins with its own maximum delay, as the
hand-off SDC does inside the tile. Port budgets count from the mean clock arrival at the tile's
registers, so the chip's clock tree must bring the tile's registers, the
fabric router's registers and the event controller's registers to the same
arrival. The insertion delay and skew that the layout reached are given
under Figures of the release run.


Figures of the release run
--------------------------

These figures were measured by the release 2.4 sign-off run on its layout
(commit cf19bbb), and the SRAM clock figures by the project's clock-skew check
on the same layout. Release 2.3's are in ``runs/2026-12-23-release-2.3.rst``,
and the two are compared in ``runs/2026-12-23-release-2.4.rst``. The clock
tree is built again, so a top balanced to release 2.3's insertion delay must
balance again: the mean arrival is 12.1 ps later at SS and 8.6 ps later at
FF.

======================================================== ==========================
Figure                                                   Value
======================================================== ==========================
clock insertion delay, mean arrival at the registers, SS 265.2 ps (2.3: 253.1 ps)
clock insertion delay, FF                                151.3 ps (2.3: 142.7 ps)
clock skew                                               50.5 ps
port registers against the mean arrival, func and bist   13.2 ps (SS)
port registers against the mean arrival, shift           30.3 ps (SS)
SRAM clock pins against their registers, SS and FF       52.3 ps and 25.4 ps
static IR drop, worst rail                               1.17% (8.16 mV), estimate
power on the FIR workload, TT                            52.8 mW, estimate
part of that power in the macros                         42.5 mW, estimate
standard-cell power on the FIR workload, TT              10.30 mW, estimate
======================================================== ==========================


Reset
-----

``rst_n`` is asynchronous and active low. ``u_reset_sync`` synchronizes it
with two flip-flops, so the reset acts on the second rising edge of ``clk``
after ``rst_n`` falls and ends on the second rising edge after it rises.
``rst_n`` must stay low for at least two clock cycles, and ``clk`` must run
during reset. A reset acts on that tile alone. The wire from the pin to the
first synchronizer flop is bounded at 1.25 ns, and no hold check applies.

The state of each output during and after reset, and what a reset clears and
keeps, are given in the Spitfire-DSP tile interface, section Reset. The
fabric must not wait for read data that was outstanding when the reset began.


Modes at the boundary
---------------------

The tile has three timing modes. The shift mode covers both phases of scan
test, scan shift and scan capture, at the same 10 ns clock.

=========================== ============== ============== ============== ==============
Pin                         func           bist           scan shift     scan capture
=========================== ============== ============== ============== ==============
``clk`` period              1.25 ns        1.25 ns        10 ns          10 ns
``scan_mode``               0              0              1              1
``scan_en``                 0              0              1              0
clock-gate test enable      0              0              1              0
``bist_start``              0, or a rising as func        any            set by the
                            edge to start                                pattern
``rst_n``                   1, 0 to reset  1              any            set by the
                                                                         pattern
=========================== ============== ============== ============== ==============

The bist mode is func with a BIST run in progress, and its pin settings are
those of func. The test enable of the clock gates (``test_en`` in the RTL) is
not a pin. It is driven from ``scan_en`` through a separate buffer tree, so the
gates are forced open while shifting and follow their functional enables in
capture. In func and bist, ``scan_in`` reaches only scan inputs and
``scan_out`` is held low. ``rst_n`` and ``bist_start`` reach only the first
flip-flops of their synchronizers, which lie on the scan chains, so in scan
capture they are sampled like any other input.


BIST pin map
------------

The memory BIST runs March C- on all 14 macros with a solid and a
checkerboard background. A run can be started from a pin or by a packet on
the fabric port, and it can be read on the pins or in a status register.

============== ==== ================================================ ===============================
Pin            Dir  Function                                         Timing
============== ==== ================================================ ===============================
``bist_start`` in   a rising edge starts a run while the core is     asynchronous, wire to
                    halted and no run is active, through             ``u_mbist.u_start_sync``
                    ``u_mbist.u_start_sync``. It must stay high for  bounded at 1.25 ns in every
                    at least two clock cycles. From release 1.1 an   mode
                    edge that meets a RUN packet is refused with
                    BISTBUSY, or refuses the RUN with RUNBUSY, as
                    the interface's Requests on one address or
                    resource gives.
``bist_done``  out  high when the last run has completed, cleared    four-cycle path in func and
                    when a run starts                                bist, 4.0 ns of 10 ns in shift
``bist_fail``  out  high when the last completed run found a fault   as ``bist_done``
============== ==== ================================================ ===============================

======= ============= ====== ======================================================
Address Packet        Access Use for BIST
======= ============= ====== ======================================================
0xF001  HALT          W      halts the core before a run (any data)
0xF002  BIST_START    W      starts a run (any data)
0xF004  CORE_STATUS   R      bit 0 shows that the core is halted
0xF005  BIST_STATUS   R      result of the last run, see below
0xF006  ERROR         R/W    BISTBUSY (bit 3) records a refused start, BISTDMA
                             (bit 0) a DM or PM transfer during a run, RUNBUSY
                             (bit 2) a refused RUN
0xF000  RUN           W      restarts the core at PM address data[9:0]
======= ============= ====== ======================================================

======== =============================== ===================================== ===========================
Bits     Field                           Macro instance                        Place
======== =============================== ===================================== ===========================
0        done, cleared when a run starts
1        running
2        fail, any fail bit set
21:16    fail, DM banks 0 to 5           ``u_dm.g_bank[b].u_wrap.u_sram``      south row, pairs from the
                                                                               west
23:22    fail, DM banks 6 and 7          ``u_dm.g_bank[b].u_wrap.u_sram``      north row, eastern pair
27:24    fail, PM banks 0 to 3           ``u_pm.g_bank[b].u_wrap.u_sram``      north row, two western
                                                                               pairs
28       fail, cache data array          ``u_icache.u_data.u_sram``            band, under the second PM
                                                                               pair
29       fail, cache tag array           ``u_icache.u_tag.u_sram``             band, under the second PM
                                                                               pair
47:32    cycles taken by the last run
======== =============================== ===================================== ===========================

Here b is the bank number, and fail bit 16 + b belongs to DM bank b and
24 + b to PM bank b. The fail bits are valid when done is set. The wrapper of
each bank lies in the channel of its pair. A run from the pins goes as
follows:

1. halt the core with a HALT packet, or hold ``evt_halt`` high until
   ``evt_halted`` rises,
2. raise ``bist_start``,
3. wait for ``bist_done``,
4. read ``bist_fail``, or BIST_STATUS for the failing macro,
5. load PM and DM again, since the run overwrites them, and send RUN.

The bench run bist_pass measured 5,124 cycles from the BIST_START packet to
``bist_done`` and 5,125 cycles from the rising edge on ``bist_start``, which
includes the synchronizer, on the RTL and on the final netlist alike. The limit on the length of a run is given in the
Spitfire-DSP tile interface, section Memory BIST, and what becomes of a DM or
PM transfer during a run in section Fabric transfers.


Scan pin map
------------

The design uses full scan with twelve chains, and every flip-flop is a scan
cell. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Pin settings for
shift and capture are given under Modes at the boundary.

================ ==== ========================================================== ==================
Pin              Dir  Function                                                   Timing, shift
================ ==== ========================================================== ==================
``scan_mode``    in   high for the whole test, capture included. It selects the  4.0 ns of 10 ns
                      wrappers' bypass registers in place of the macros' read
                      data and enables ``scan_out``.
``scan_en``      in   high to shift, low to capture. It is also the test enable  4.0 ns of 10 ns
                      of all clock gates.
``scan_in[i]``   in   input of chain i                                           4.0 ns of 10 ns
``scan_out[i]``  out  output of chain i, the AND of ``scan_mode`` and the last   4.0 ns of 10 ns
                      cell, low while ``scan_mode`` is low
================ ==== ========================================================== ==================

Budgets count from the mean clock arrival at the tile's registers. With
``scan_mode`` high the macros are bypassed, and the logic around each of them
is controllable and observable through the bypass registers.

The chains below were read from the hand-off chain file of release 2.4.
Release 2.4 has 5,457 flops, as 2.3, and the same lengths and polarities per
chain. Each chain keeps the flops that the stitch gave it by location, and
after the clock tree its flops are ordered by the tree net that clocks them,
so the members and order of each chain's flops differ from 2.3's. The SDFH
scan cells have only an inverted output, so each cell inverts the shifted
data, and a chain of odd length delivers its input inverted at its output. The hand-off chain file gives the order of the flops
and the polarity of each cell.

===== ================ ================= ===== ==========================
Chain Input            Output            Flops Output against input
===== ================ ================= ===== ==========================
0     ``scan_in[0]``   ``scan_out[0]``   454   true
1     ``scan_in[1]``   ``scan_out[1]``   455   inverted
2     ``scan_in[2]``   ``scan_out[2]``   455   inverted
3     ``scan_in[3]``   ``scan_out[3]``   455   inverted
4     ``scan_in[4]``   ``scan_out[4]``   454   true
5     ``scan_in[5]``   ``scan_out[5]``   455   inverted
6     ``scan_in[6]``   ``scan_out[6]``   455   inverted
7     ``scan_in[7]``   ``scan_out[7]``   455   inverted
8     ``scan_in[8]``   ``scan_out[8]``   454   true
9     ``scan_in[9]``   ``scan_out[9]``   455   inverted
10    ``scan_in[10]``  ``scan_out[10]``  455   inverted
11    ``scan_in[11]``  ``scan_out[11]``  455   inverted
===== ================ ================= ===== ==========================

The first flops of both synchronizers lie inside chains, and no chain ends on
one.


Hand-off views
--------------

``make handoff`` writes the views from the final database of the layout,
which for release 2.4 is its own new layout of the RTL with the repair of R40
in 2.1's slot. Its abstract equals release 2.1's in outline, all 190 pins and
every obstruction, and over the square it holds only the straps and their
vias on M5 to M7, so a top built against the 2.1, 2.2 or 2.3 abstract needs
no change to its floorplan. ``make handoff-check`` lists each difference. The
timing models, netlist, parasitics and scan chains are new, and the top must
take all of them again. Each timing model is written in a session of its own,
one mode and corner at a time, so that the fast model carries the fast
corner's delays alone.

================= ==========================================================================
View              Contents
================= ==========================================================================
GDS               the layout, with the 14 macros placed as empty cells of their masters,
                  since the fakeram macros have no GDS, so the top's DRC and LVS must
                  treat them as black boxes
abstract LEF      outline, signal pins, VDD and VSS pins on M7, and obstructions over the
                  die on M1 to M7 and the implants, open at the keep-out on M1 to M4 and
                  the implants, and open over the square on M5 to M7 but for the
                  straps and their vias, each an obstruction
Liberty           timing models of func and of shift at SS and at FF, with the insertion
                  delay in their arcs and no driving cells at the inputs (the boundary
                  of bist equals that of func)
netlist           final netlist with the scan cells and the stitched chains
SPEF              parasitics of the final layout at maximum and minimum RC, which are the
                  same extraction because the kit has one set of RC rules
SDC               the constraints of func, bist and shift as signed off, self-contained,
                  with the port budgets counted from the mean clock arrival at the
                  registers through one register clock pin whose offset from the mean
                  each file states (under 0.3 ps at both corners)
scan chain file   for each chain its pins, the order of its flops, its length and the
                  polarity of each cell and of the chain
================= ==========================================================================

``make handoff-check`` reads the views back as a top would. It checks the LEF
outline, pins, supply pins and obstructions against the pin map, the window
against its rule and the DEF's shapes and against release 1.2's abstract,
routes the stand-in
monitor from a scratch top and checks those wires against the tile's DEF, the GDS top
cell, die box and macro cells, the chain file against the netlist, loads each
SDC alone in a timing session, compares each timing model's port arcs with
flat timing of the hand-off netlist and parasitics, and rebuilds sign-off's
setup and hold slack of each mode and corner from the hand-off files alone.
The kit's sequential Liberty gives the clock gates' CLK to GCLK arc a
condition on ENA and SE, under which OpenSTA passes no rising edge through a
gate whose enable is held high, so the registers behind the scan clock gates
go untimed in shift mode. The read-back session, like sign-off, reads a copy
of that Liberty without the condition, and a top that times the tile flat in
OpenSTA needs the same.
