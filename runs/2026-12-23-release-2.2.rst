Release 2.2
===========

Release 2.2 repairs five faults found in the RTL of release 2.1 (R35 to R39
in the design review) and lays the repaired RTL out by the 2.1 flow in 2.1's
slot of the top. The layout runs that shaped the flow for the new netlist are
in ``runs/2026-12-22-v22-layout.rst``.

Repairs and their tests
-----------------------

Each repair has a test in the project's bench that fails on the 2.1 RTL (the
release 1.0 RTL with the patch of release 1.1) and passes on the 2.2 RTL. The
tests were run in the four-state simulator with the bench of commit 96c7f86
on both RTLs (a single case by ``+test=case +case=NAME``).

============== ==================== ============================================================ =========
Fault          Test                 On the 2.1 RTL                                               2.2
============== ==================== ============================================================ =========
R35 loop stack case loop_abort      8 errors; read of 0100: read 0000000100000001, expected      pass
                                    0000000300000003
R35            case loop_idle       11 errors; read of 0105: read xxxxxxxxxxxxxxxx, expected     pass
                                    0000000600000006
R35            case loop_halt_1     CORE_STATUS after the run: read 0000000004570001, expected   pass
                                    0000000008570001
R35            case loop_halt_2     CORE_STATUS after the run: read 0000000004560001, expected   pass
                                    0000000008560001
R36 halt and   irq_halt sweep       16 errors; HALT packet at offsets -2 to 10 against an        pass
interrupt                           interrupt from a loop gave hhh???rrrrrrr
R37 circular   case circular_ends   stopped at the 40-error cap; read of 0404: read              pass
addressing                          e10003efe00003ef, expected e100000fe000000f
R38 BISTBUSY   bist_pass            2 errors; BIST_START while running, ERROR read 1 behind it:  pass
                                    read 0000000000000000, expected 0000000000000008
R39 RUNBUSY    start_meet           pin -1: ERROR read right behind the RUN packet returned      pass
                                    0000000000000000, RUNBUSY expected
============== ==================== ============================================================ =========

The cases ``loop_halt_end`` and ``loop_halt_last`` pass on both RTLs and stay
as regression cases. The sequencer unit bench's two checks of the old
behaviour (a halt during the drain, a buffer crossing 0xFFFF) were rewritten,
and fail on the 2.1 RTL too. The reference model gives the new outcomes, and
its 138 tests pass.

The recording sign-off of the layout left one control mutant alive in the
repaired stack, ``depth > 3'd1`` stuck at 1 in the compare of a JUMP with
abort's target with the enclosing loop's end. The irq_halt run now jumps with
abort out of a single loop to the end of a loop that a halt left open before
the last RUN; it passes on the RTL and fails on the mutant. The other
survivor, in ``rtl/pe_mul.sv`` line 222, lies on an arm that no product of two
24-bit significands reaches, which the new binade-edge products of the
arith_fp case show.

Release runs
------------

The release runs were made on commit 96c7f86 in clean clones of the
repository, each with an empty ``build/`` folder and the locked limits beside
it: ``make signoff``, then ``make handoff handoff-check``, then the release run
(``--release``, its own ``--out``) and ``make image-v22`` in one clone, and
``make ci`` through ``.ci/run`` with an empty HOME in a second, beside the
first. Only one whole sign-off ran at a time.

========================================== =============== =====================================
Run                                        Time            Result
========================================== =============== =====================================
``make signoff``                           21 min          synthesis and the 2.2 layout from the
                                                           RTL; SIGNOFF PASS on ``dsp_tile_v22``
                                                           (30 passed, lock, frozen against the
                                                           2.1 frame and record included); the
                                                           project's checks pass but the
                                                           hot-spot bars for PE Y; the
                                                           floorplan, window and IR checks pass;
                                                           netlist equal to the RTL; exit
                                                           status 2
``make power-area``                        1 min           3 of 6 bars missed (power, clock,
                                                           hold cells), run by hand on the same
                                                           build
``make handoff handoff-check``             6 min           every read-back passes: model arcs
                                                           within 0.80 ps, slack rebuilt within
                                                           0.04 ps; the abstract equals 2.1's in
                                                           outline, all 190 pins and every
                                                           layer's obstructions; the stand-in
                                                           monitor routes on the 2.2 abstract
                                                           (18 nets, 0 markers) and fails on
                                                           release 1.1's
``signoff run signoff/dsp_tile_v22``       17 min          SIGNOFF PASS, 30 passed, release
``.toml --release``                                        bars, nothing open (``not_run``
                                                           empty)
``make ci`` (``.ci/run``, empty HOME)      7 min (447 s)   passed
========================================== =============== =====================================

The final DEF of the release clone has the MD5
ab0e7c06486e69fd11480ed9b04e1bb5. The recording run's DEF was not kept, and
the record check found all 17 figures within their tolerance of that run's.

In ``make signoff`` the line that runs the floorplan, window, IR, hot-spot
and power-and-area checks stopped at the hot-spot failure, so the
power-and-area check did not run there; it was run by hand on the same build,
and the target now runs those checks with ``make -k``, so that each runs
whatever an earlier one gave.

A confirmation run on commit f239f05, which adds only that ``make -k`` and
the documents and records, in a third clean clone: ``make signoff`` took 20
min, rebuilt the final DEF with the same MD5, gave SIGNOFF PASS (30 passed,
record included), and ran every project check; the hot-spot bars for PE Y
and three power-and-area bars (10.408 mW, 1.933 mW, 2,180 hold cells) failed
as above, every other check passed, and the final netlist was proved equal to
the RTL. ``make ci`` through ``.ci/run`` with an empty HOME passed in 7 min
(416 s) in a fourth clone.

The configuration's verdict and the project's checks (excerpt in
``runs/2026-12-23-release-2.2-signoff.txt``):

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  crossings    9 of 9 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dsp_tile_v22: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS sram_margin: 14 macros, worst slack 28.0 ps against 25 ps (estimate)
   PASS utilization: 53.7%, within 2 points of 52%
   FAIL  bar 1 PE Y: peak bin (56.50, 45.14) to (61.50, 50.14) um does not touch the keep-out square, centre 15.8 um from its centre
   FAIL  bar 2 PE Y: 23.8% of PE Y power within 20.0 um of the square's centre, under the bar of 25.0%
   FAIL power_area_power_bar: standard-cell power 10.408 mW, bar 10.200 mW

Release 2.1 against release 2.2
-------------------------------

Both from their release sign-off runs and project checks; power and every
path through an SRAM are estimates.

==================================== ============= =============
Figure                               2.1           2.2
==================================== ============= =============
cells synthesized                    33,079        33,112
standard cells as placed             38,553        39,212
utilization at placement             53.2%         53.7%
setup slack, SS                      +27.6 ps      +36.9 ps
hold slack, FF                       +13.4 ps      +12.7 ps
SRAM setup margin                    42.4 ps       28.0 ps
SRAM clock pins to registers, SS/FF  58.0/27.3 ps  55.8/27.9 ps
clock latency, SS/FF                 266.2/149.3   250.2/139.4
clock skew                           48.9 ps       65.9 ps
port registers, func/shift           13.0/30.3 ps  18.3/44.6 ps
clock slew at the registers          51.7 ps       56.2 ps
power, FIR workload                  52.9 mW       53.0 mW
standard-cell power                  10.376 mW     10.408 mW
clock buffers and gates              1.967 mW      1.933 mW
hold cells                           1,839         2,180
routed wire                          462,953 um    455,092 um
IR drop, VDD/VSS                     1.15/1.06%    1.15/1.06%
hot spot, best bin against the       1.02 / 1.31   1.03 / 0.95
square, PE X / PE Y
share within 20 um, PE X / PE Y      27.6 / 26.6%  27.4 / 23.8%
mutants, all / control               29/30, 20/20  29/30, 20/20
==================================== ============= =============

Not checked
-----------

``make v22-hold-margins`` was not run, so the hold margins of the route and
ECO stages rest on their measurement on 2.0. The sign-offs of releases 1.0 to
2.1 were not run again; they run at the release 2.1 commit. The hand-off views
were read back by the project's scripts, not by a chip top.
