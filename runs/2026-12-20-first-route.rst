First clock tree and route
==========================

The placed design went through ``make finish``: clock tree with setup and hold
repair, global route with repair on its wires, detailed route, fill, final
database, extraction and the merged GDS. Five runs were needed before the
quick sign-off checks (slack, electrical, clocks) had nothing left to fail on.
Every run started from the same placement (+70.8 ps at SS with ideal clocks).

SRAM clock pins
---------------

The SRAM clock pins are taken off ``clk`` before the tree is built and hung on
it afterwards, each through its own BUFx8 beside the pin. The first version fed
each of these buffers from the parent of the nearest leaf buffer. At SS the
registers were clocked between 231 and 277 ps, but the SRAMs between 138 and
307 ps:

.. code-block:: text

   ss u_icache.u_tag.u_sram/clk 122.48 138.05
   ss u_pm.g_bank[0].u_wrap.u_sram/clk 267.94 306.90

The nearest leaf was often a buffer high in the tree that also drives some
registers. The buffer is now fed from the tree net within 80 um whose arrival,
plus the delay measured from that net to the SRAM pin, comes nearest the mean
register arrival (245 ps at SS), in three rounds. The SRAMs then lay between
228 and 269 ps. On the final layout the project's skew check puts every SRAM
within 24 ps of the registers on its paths at both corners.

Hold in shift mode
------------------

The first routed layout met setup and hold in func and bist at both corners,
but sign-off failed hold in shift mode:

.. code-block:: text

   fail hold/shift/SS: -0.052405 ns (at least 0), scan_in[1] to u_pe_y.u_mul.rows_e2[5][43]$_DFF_P_/SI; 5 of 17114 endpoints miss
   fail hold/shift/FF: -0.034475 ns (at least 0), scan_in[1] to u_pe_y.u_mul.rows_e2[5][43]$_DFF_P_/SI; 15 of 17114 endpoints miss

Repair had seen only the func constraints. Shift mode clocks the scan bypass
registers behind the wrappers' scan gates and frees ``scan_en``, so scan paths
between gated and free branches only exist there. Repair now runs with two
modes loaded (func and shift, each at SS and FF). bist times a subset of
func's paths, so it is left out.

With a hold margin of 15 ps, shift mode still missed by 0.8 ps at FF once the
routed layout was extracted, because hold lost about 10 ps between the global
route estimate and extraction. The margin was raised to 25 ps.

Port buffers
------------

The electrical check wants a buffer between each switching port and the logic:

.. code-block:: text

   fail port_buffers: 28 ports meet logic with no buffer or pad between: bist_start, fab_rd_valid, fab_wr_addr[10], ...

``buffer_ports`` now runs before the tree. It passes by ports that case
analysis holds constant in the current mode, which left the 12 ``scan_out``
ports (held at 0 in func by ``scan_mode``, switching in shift):

.. code-block:: text

   fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], scan_out[11], ...

Every output port whose driver is not a buffer now gets a BUFx2 by
``insert_buffer``.

Results
-------

Figures are from the flow's own extraction, except the line of run 1 marked as
sign-off's. Overflow counts gcell edges short of tracks after global routing.
About 1,000 tracks on about 1,000 edges lay over the capacity derated by 25% in
every run, all with tracks left, and detailed routing converged in five
iterations each time.

===================================== ========= ========= ========= ========= =========
Figure                                run 1     run 2     run 3     run 4     run 5
===================================== ========= ========= ========= ========= =========
repair modes                          func      func,     func,     func,     func,
                                                shift     shift     shift     shift
hold margin                           15 ps     15 ps     25 ps     25 ps     25 ps
port buffers                          no        no        no        inputs    all
setup WNS, func, SS                   +91.1 ps  +32.7 ps  +39.1 ps  +53.5 ps  +43.2 ps
hold WNS, func, FF                    +2.8 ps   +10.3 ps  +18.1 ps  +17.8 ps  +21.4 ps
hold WNS, shift, SS / FF              -53.9 /   +7.5 /    not run   +12.1 /   +40.7 /
                                      -34.7 ps  -0.8 ps             +12.7 ps  +16.2 ps
sign-off hold, shift, SS              -52.4 ps
overflow at global route              0         0         0         0         0
router markers                        4         4         4         4         4
cell area at global route             5,716     5,727     5,809     5,782     5,775 um2
===================================== ========= ========= ========= ========= =========

Run 5 has 39,921 standard cells (taps and fill aside), 5.8% of them SLVT. The
tree has 369 buffers on up to six levels. The registers are clocked between 237
and 288 ps at SS and between 134 and 161 ps at FF on the extracted layout. The
quick sign-off of run 1 gave 245 ps of mean latency, 46.7 ps of skew, 23.5 ps
between port registers and the mean, and 51.6 ps of clock slew at TT. Hold
repair added about 3,100 cells, most of them HB1xp67 delay cells. The route
stage gave the same database twice from the same input at 8 threads.

Router markers
--------------

Four markers remain after every detailed route. They are not wires but the M4
obstructions of two 256x64 macros that stand back to back between two pairs,
0.020 um apart where M4 needs 0.024 um:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: inst:u_dm.g_bank\[1\].u_wrap.u_sram inst:u_dm.g_bank\[2\].u_wrap.u_sram
   	bbox = (49.6060, 2.1600) - (49.6260, 44.1600) on Layer M4

The pair pitch in the floorplan rounds the two macro widths and the channel up to
the site width, which leaves 0.020 um. A pitch that adds the M4 spacing before
rounding gives 0.074 um and clears the rule.

Not checked here
----------------

Run 3 was not timed in shift mode. The quick sign-off of run 4 was stopped once
slack (54 of 54 items passed) and electrical had reported, since run 5 followed.
The whole sign-off run of run 5 and the runs after it have a record of their
own.
