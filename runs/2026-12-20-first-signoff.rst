First whole sign-off
====================

The whole sign-off ran twice, on run 5 of the first route and on run 8 below,
each time in 38 minutes with ``-j 4``. The first failed on electrical and
record, the second gave ``SIGNOFF PASS`` with 27 checks passed. Both ran in a
copy of the work tree whose ``build/flow`` pointed at the layout under test,
so the lock check found no lock folder beside the copy and was not applicable.

Slew on the scan_mode tree
--------------------------

The first run failed one net at SS in every mode:

.. code-block:: text

   fail slew/func/SS: 10 pins over; worst rebuffer15/A 0.449 ns (at most 0.32), rebuffer93/A 0.449 ns (at most 0.32)

``rebuffer13`` drives nine loads of the ``scan_mode`` tree and had been sized
down to HB1xp67, a delay cell. The delay cells were free in every repair after
the placement, and ``scan_mode`` is held constant in every mode, so setup
repair saw no timing on that net and took the smallest cell. The flow's own
timer gives no transition on a constant net (39.6 ps at that pin), whereas
sign-off still holds it to the library's 320 ps limit. The delay cells are now
freed for hold repair alone. In run 6 the only HB cells left were 3,073 hold
cells and 3 input buffers that hold repair had resized, and the electrical
check passed on run 8.

SRAM clock skew at FF
---------------------

Run 6 then failed the project's own skew check at FF:

.. code-block:: text

   FAIL clock_skew: at FF, 1 macro clock pins beyond 30 ps or unjudged, such as u_dm.g_bank[2].u_wrap.u_sram/clk is 34.1 ps from u_fab.g_slot[3].word[55]$_DFF_P_/CLK

The tree nets that feed the SRAM clock buffers had been chosen by their
arrival at SS alone, and a net that suits SS can be early at FF. Run 7 chose
them at both corners, with each error taken against the skew allowed there
(60 ps at SS, 30 ps at FF), but the choice swung between taps from one round to
the next and five pins missed at FF by up to 37.1 ps. Run 8 measures each
round and keeps, for each SRAM, the tap of the round that came nearest. Its
SRAMs are within 22.8 ps of their registers at FF and 42.6 ps at SS.

Record
------

The first run also failed the record check, because ``runs/signoff.csv`` had no
row for the tile. The second run was made with ``--record`` and wrote the
figures to that file, which later runs are compared against. ``make signoff
RECORD=1`` passes the option.

Results
-------

Timing figures of runs 6 to 8 come from the flow's extraction, each mode in a
session of its own, and those of the last column from the sign-off run. The
rows of runs 5 and 8 in the run table carry sign-off's figures.

=================================== ========== ========== ========== ==========
Figure                              run 6      run 7      run 8      sign-off,
                                                                     run 8
=================================== ========== ========== ========== ==========
setup WNS, func and bist, SS        +44.7 ps   +63.3 ps   +61.0 ps   +68.1 ps
hold WNS, func and bist, SS / FF    +49.4 /    +50.0 /    +46.9 /    +47.8 /
                                    +22.0 ps   +19.7 ps   +21.1 ps   +20.4 ps
hold WNS, shift, SS / FF            +30.5 /    +41.7 /    +28.2 /    +34.7 /
                                    +21.4 ps   +18.3 ps   +21.1 ps   +20.4 ps
worst SRAM skew, SS / FF            54.9 /     51.0 /     42.6 /
                                    34.1 ps    37.1 ps    22.8 ps
standard cells                      39,975     40,282     40,087     40,087
SLVT share                          4.7%       4.4%       6.1%
router markers                      4          4          4          0
=================================== ========== ========== ========== ==========

On run 8 sign-off reports a mean clock latency of 247.6 ps at SS, 41.4 ps of
skew, 23.1 ps between the port registers and the mean, and 49.6 ps of clock
slew at TT. Static IR drop is 1.35% (9.5 mV), power 52.9 mW, of which the
macros take 42.6 mW. The power, the IR drop and every path through an SRAM
rest on the macros' typical-only Liberty and are estimates. All eight of the
project's own checks passed on run 8. The BIST check read the bench log of the
sign-off run (5,125 cycles at most).

The four markers that the router leaves are the M4 obstructions of back-to-back
macros (see the first-route record). Sign-off's own router check counts none
of them.

Whole run in the project tree
-----------------------------

``make signoff`` in the project tree rebuilt run 8 from the committed scripts
(the same figures: setup +68.1 ps, hold +20.4 ps, IR drop 1.35%) and ran the
whole sign-off and the project's own checks. It passed 28 checks, lock
included, and failed one:

.. code-block:: text

   fail listed: 13 figures are not in runs/signoff.csv (--record writes them): cell_area_um2, core_area_um2, die_area_um2, excepted_endpoints, exceptions and 8 more
   SIGNOFF FAIL dsp_tile (not signed off): 28 passed; failed: record

The record had been written by the run in the scratch copy, which recorded 15
figures. A whole run with ``RECORD=1`` renews the file; it was not run again
in this session. The own checks scan_shift, xprop_reset, sram_margin (94.0 ps
worst, estimate) and slvt_share (6.1%) passed on the rebuilt layout.

