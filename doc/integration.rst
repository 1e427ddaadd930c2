Spitfire-DSP tile integration notes
===================================

The Spitfire-DSP tile is a flat hard block, placed four times on the chip
beside the host processor and the DMA fabric. Each instance has one clock, one
asynchronous reset, 188 signal pins on its north, west and south edges, supply
pins on M7, and a 15 x 15 um keep-out for the chip's thermal and process
monitor. The outline is planned at 172 x 133 um and is fixed at RTL freeze.
The LEF gives the final outline and pin positions. Port functions are
specified in ``doc/interface.rst`` and port budgets in ``doc/spec.rst``,
section Ports by edge.

Figures marked planned or estimated here are measured by the runs that
``doc/spec.rst`` names. The README states whether the views come from a
signed-off run.


Hand-off views
--------------

``make handoff`` writes the views from the last routed database into
``build/handoff/``.

=========== ========================== ======================================================
View        File                       Contents
=========== ========================== ======================================================
GDS         ``dsp_tile.gds``           the layout, with the 14 macros as empty cells, since
                                       the fakeram macros have no GDS
LEF         ``dsp_tile.lef``           outline, signal pins, supply pins on M7, and
                                       obstructions on M1 to M7 with an opening on M1 to M4
                                       at the keep-out
Liberty     ``dsp_tile_func_ss.lib``,  boundary timing of each mode at SS and FF, written one
            ``dsp_tile_func_ff.lib``,  corner at a time. The bist boundary equals func.
            ``dsp_tile_shift_ss.lib``,
            ``dsp_tile_shift_ff.lib``
netlist     ``dsp_tile.v``             final netlist with scan cells and stitched chains
SPEF        ``dsp_tile_max.spef``,     parasitics extracted from the final layout at maximum
            ``dsp_tile_min.spef``      and minimum RC
SDC         ``dsp_tile_func.sdc``,     the tile's constraints in each mode, as signed off
            ``dsp_tile_bist.sdc``,
            ``dsp_tile_shift.sdc``
scan chains ``dsp_tile_scan.txt``      order, length and polarity of each chain
=========== ========================== ======================================================

The fakeram macros have only abstract views, and the top's DRC and LVS must
treat the 14 macro cells as black boxes. All boundary paths are registered at
their pins and none passes through a macro. The Liberty views therefore do not
rest on the macros' typical-only timing, while paths inside the tile that do
are estimates.


Pin map
-------

====== ====================== ===== ======= ====================================================
Edge   Pins                   Count Layers  Position
====== ====================== ===== ======= ====================================================
north  ``fab_*``              149   M5, M7  from the east end westward, over the north-east row
                                            end and the eastern macro pair as far as needed
north  ``clk``, ``rst_n``     2     M5, M7  centre of the edge
west   ``evt_*``              8     M4, M6  along the band
south  ``scan_*``, ``bist_*`` 29    M5, M7  eastern part, next to ``u_mbist``
east   none
====== ====================== ===== ======= ====================================================

The fabric router abuts the north edge, so
its pins should face the ``fab_*`` pins directly. The event controller sits
across the die, and the 680 ps west budget leaves it the longer wire.

No input reaches an output through logic alone, apart from ``scan_mode`` to
``scan_out``. ``fab_wr_ready`` depends only on the tile's state.


Keep-out
--------

The keep-out is a 15 x 15 um square whose centre lies one third of the width
from the west edge and halfway up. On the frozen outline of 162.00 x 125.28 um
its centre is at (54.0, 62.6) um from the south-west corner of the die, and
it spans x = 46.5 to 61.5 um and y = 55.1 to 70.1 um. The LEF gives the
final position.

========= ================================================================
Layer     Inside the keep-out
========= ================================================================
cells     none from the tile
M1 to M4  free of tile wires and of the tile's power grid, for the monitor
M5 to M7  tile signal wires and power straps may cross
M8, M9    the top's
========= ================================================================

The tile's wires on M5 to M7 may run over the monitor. A connection from the
top down to the monitor therefore needs free tracks on M5 to M7 at the square,
which the tile does not reserve. The tile provides no supply inside the
square.


Power
-----

The supplies are VDD and VSS. Their pins are the tile's M7 straps, which run
north-south over the full height of the tile. The top brings power on M8 and
M9 and connects its M8 straps to the tile's M7 straps with vias at each
crossing.

The IR analysis assumes that the top's M8 straps run east-west with one VDD
and one VSS strap in each 20 um. VDD straps are taken at y = 10 + 20k um and
VSS straps at y = 20 + 20k um from the tile's south edge. For the frozen
height of 125.28 um that gives six VDD rows (y = 10 to 110 um) and six VSS
rows (y = 20 to 120 um). A feed point is placed at each crossing of such a strap
with a tile M7 strap of the same net, and the feed points are listed as power
sources in ``signoff/dsp_tile.toml``. A top with a wider pitch or a different
offset needs new feed points and a new IR run.

The static drop inside the tile must stay within 3% per rail, counted from
these feed points. The top's drop down to its M8 straps adds to it, and the
chip's IR budget must therefore leave the tile its 3%. For the analysis the
macros are taken at 42.7 mW together, an estimate derived in
``doc/spec.rst``. The
standard-cell power is measured by the sign-off power run on the FIR workload.


Clock and reset
---------------

``clk`` enters at the centre of the north edge. It runs at 1.25 ns in func and
bist and at 10 ns in shift, and the fabric is synchronous to it. The tile
builds a clock tree from the pin, with a planned insertion delay of about
300 ps that the Liberty views carry. Port budgets count from the mean clock
arrival at the tile's registers. The chip's clock tree must therefore bring
the tile's registers, the fabric router's registers and the event controller's
registers to the same arrival. The constraints assume ``clk`` and ``rst_n``
driven by BUFx4_ASAP7_75t_R and the other inputs by BUFx2_ASAP7_75t_R, with
4 fF on each output (8 fF on ``evt_*``).

``rst_n`` is asynchronous and active low. Two flip-flops synchronize it, so
the reset acts on the second rising edge of ``clk`` after ``rst_n`` falls and
ends on the second rising edge after it rises. ``rst_n`` must stay low for at
least two clock cycles, and ``clk`` must run during reset. A reset acts on
that tile alone.


Reset at the ports
------------------

============================== ============================================== ==============================================
Port                           While the reset acts                           After the reset ends
============================== ============================================== ==============================================
``fab_wr_ready``               low from the first cycle in which the reset    high while the queue has room, from the first
                               acts                                           cycle
``fab_rd_valid``               low, and reads not yet returned are dropped    high only for reads accepted after the reset
``fab_rd_data``                no meaning                                     valid while ``fab_rd_valid`` is high
``evt_halted``                 high                                           high until a RUN packet starts the core
``evt_event``                  low                                            low until an EVENT instruction
``bist_done``, ``bist_fail``   low                                            low until a BIST run ends
``scan_out``                   low unless ``scan_mode`` is high               low unless ``scan_mode`` is high
``fab_wr_valid``               no transfer is accepted                        a transfer in the first cycle is accepted
``evt_irq``                    pending interrupts are cleared, and edges are  edges set pending bits
                               lost
``bist_start``                 no run starts                                  a rising edge starts a run while the core is
                                                                              halted
============================== ============================================== ==============================================

Requests that were accepted but not yet performed are dropped, and a write
that was performed stays in memory. DM, PM and the register files keep their
contents. The fabric must not wait for read data that was outstanding when
the reset began.


Modes at the boundary
---------------------

====== ======== ============== ======================== ================================================
Mode   ``clk``  ``scan_mode``  ``scan_en``              Use
====== ======== ============== ======================== ================================================
func   1.25 ns  0              0                        normal operation, BIST started by packet or pin
bist   1.25 ns  0              0                        a BIST run in progress
shift  10 ns    1              1 to shift, 0 to capture scan test
====== ======== ============== ======================== ================================================

In func and bist, ``scan_in`` reaches only scan inputs and ``scan_out`` is
low. ``bist_done`` and ``bist_fail`` change only when a run starts or ends,
and are timed as four-cycle paths.


BIST pin map
------------

============== ==== ==================================================== ==========================
Pin            Dir  Function                                             Timing
============== ==== ==================================================== ==========================
``bist_start`` in   a rising edge starts a run while the core is halted  asynchronous in func and
                    and no run is active, through                        bist, 4.0 ns in shift
                    ``u_mbist.u_start_sync``
``bist_done``  out  high when the last run has completed, cleared when a four-cycle path in func
                    run starts                                           and bist, 4.0 ns in shift
``bist_fail``  out  high when the last completed run found a fault       as ``bist_done``
============== ==== ==================================================== ==========================

BIST can also be started by a BIST_START packet (0xF002), and its result read
in BIST_STATUS (0xF005), where fail bit k of the table below lies in bit
16 + k. A run from the pins goes as follows:

1. halt the core with a HALT packet, or hold ``evt_halt`` high until
   ``evt_halted`` rises,
2. raise ``bist_start``,
3. wait for ``bist_done``, which rises fewer than 6,000 cycles after the
   start,
4. read ``bist_fail``, or BIST_STATUS for one fail bit per macro,
5. load PM and DM again, since the run overwrites them, and send RUN.

======== =============== ================================== ================================
Fail bit Macro           Instance                           Place
======== =============== ================================== ================================
0 to 5   DM banks 0 to 5 ``u_dm.g_bank[b].u_wrap.u_sram``   south row, pairs from the west
6, 7     DM banks 6, 7   ``u_dm.g_bank[b].u_wrap.u_sram``   north row, eastern pair
8 to 11  PM banks 0 to 3 ``u_pm.g_bank[b].u_wrap.u_sram``   north row, two western pairs
12       cache words     ``u_icache.u_data.u_sram``         band, under the PM pairs
13       cache tags      ``u_icache.u_tag.u_sram``          band, under the PM pairs
======== =============== ================================== ================================

Here b is the bank number. The wrapper of each bank lies in the channel of
its pair.


Scan pin map
------------

================ ==== ======================================================================
Pin              Dir  Function
================ ==== ======================================================================
``scan_mode``    in   high for the whole scan test. Selects the wrappers' bypass registers
                      in place of the macros' read data and enables ``scan_out``.
``scan_en``      in   high to shift, low to capture. Also the test enable of all clock
                      gates.
``scan_in[i]``   in   input of chain i, for i = 0 to 11
``scan_out[i]``  out  output of chain i, low while ``scan_mode`` is low
================ ==== ======================================================================

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Shift runs at 100 MHz,
and capture uses the same 10 ns clock. Inputs and outputs have 4.0 ns, 40% of
the period, counted from the mean clock arrival at the tile's registers. The
twelve chains have lengths within 5% of each other, and ``dsp_tile_scan.txt``
gives each length. The SDFH cells have only an inverted output, and each cell
inverts the shifted data. The same file gives the resulting polarity of each
chain.

``scan_mode`` must stay high for the whole test, including capture. The
macros are then bypassed, and the logic around each of them is controllable
and observable through the bypass registers. ``rst_n`` is sampled by its
synchronizer in capture cycles like any other input, and no chain ends on the
synchronizer's first flop.
