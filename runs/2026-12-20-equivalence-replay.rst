Equivalence of the default synthesis
====================================

The first synthesis record left open whether the netlist built without the
provable mode was wrong, or only beyond the equivalence checker. That netlist
was reported different from the RTL at ``u_dm.g_bank[0].u_wrap.u_sram.we_in``
in frame 8, with the suspects in the fabric write queue. To settle it, the
committed RTL (commit db781d1, REG_ENTRIES = 16) was synthesized again with the
committed script and only the provable mode taken out. The netlist was then
checked against the RTL with the job of the project's equivalence rule, which
holds scan off, leaves registers free and lets the netlist power up in any
state.

The default netlist was proved equivalent, so there was no counterexample to
replay. Other job settings, three more seeds and a build at REG_ENTRIES = 8
gave the same result. The netlist of the first record came from an earlier
state of the RTL that was not kept, and it could not be rebuilt. Nothing
points to a synthesis fault, and the provable mode stays because the
signed-off layout was built with it.

================================= ================= ================= =================
Figure                            first record,     default,          provable,
                                  default           committed RTL     committed RTL
================================= ================= ================= =================
cells                             32,921            33,111            32,836
estimated slack                   8 ps              22 ps             5 ps
equivalence with the RTL          not equivalent    equivalent, 26 s  equivalent, 21 s
================================= ================= ================= =================

The provable column is the committed flow, whose placed netlist the
equivalence rule proves. Every other job below ended equivalent:

=========================================================== =========== =======
Default netlist and job                                     cells       time
=========================================================== =========== =======
seed 0, reset held for 4 cycles, compared after it          33,111      29 s
seed 0, the RTL from reset, the netlist from any state      33,111      43 s
seed 0, netlist equal for every value of an RTL unknown     33,111      27 s
seed 0, without the synthesis stages as hints               33,111      28 s
seed 1                                                      33,699      37 s
seed 2                                                      33,430      39 s
seed 3                                                      33,549      32 s
REG_ENTRIES = 8, seed 0 (1,433 compare points)              30,468      29 s
=========================================================== =========== =======

Every job at 16 entries compared 1,481 points (71 outputs, 1,074 macro input
pins and the three input pins of each of the 112 clock gates). To show that a difference
would be found, ``we_in`` of DM bank 0 was tied high in a copy of the default
netlist. The checker reported a difference at exactly that pin after 85 s,
with an 8-frame witness. The planted fault also surfaced in frame 8, so the
frame alone does not single out the queue.

Four-state replay
-----------------

Without a counterexample, the RTL and the default netlist were run side by
side in the four-state simulator, with the kit's cell models and the project's
macro models. Both started from an unknown state, with ``rst_n`` low for 4
cycles and then 20,000 cycles of random fabric traffic to DM, PM and the CSRs.
RUN was left out, because the core would execute unwritten PM and carry
unknowns into both designs. The bench compared the pins of the twelve
256 x 64 macros and the 71 outputs at every falling edge, wherever the RTL had
a value. Seed 1 gave:

.. code-block:: text

   cycle  5 rst_n 1  bank 0 RTL ce 0 we 1  netlist ce 0 we x  RTL head_valid 0 head_read 0
   cycle  6 rst_n 1  bank 0 RTL ce 0 we 1  netlist ce 0 we x  RTL head_valid 0 head_read 0
   cycle  7 rst_n 1  bank 0 RTL ce 0 we 0  netlist ce 0 we 0  RTL head_valid 1 head_read 1
   cycle  8 rst_n 1  bank 0 RTL ce 0 we 1  netlist ce 0 we 1  RTL head_valid 1 head_read 0
   replay: 20000 cycles after 4 of reset, 13153 packets accepted
   replay: 0 bit differences where the RTL has a value (first in cycle -1)
   replay: 3488 netlist x where the RTL has a value (cycles 3 to 6), 0 of them at an output or a bank with ce_in not 0

Seeds 1 to 6 gave no difference, on the default netlist and on the provable
one alike, with the same counts of unknowns. The netlist with ``we_in`` tied
high failed in cycle 7, so the bench does see a difference.

The netlist shows an unknown only on banks whose ``ce_in`` is 0, until the
first request reaches the queue head. The RTL shows a value there because its
simulation takes the else arm of ``if (tail_valid)`` while ``tail_valid`` is
still unknown, and loads ``head_read`` from the port before the reset acts.

Unreset head registers
----------------------

In ``dm_ctrl`` a bank that the core does not select takes ``we`` from
``dma_we``, which is ``!head_read`` of the fabric queue. ``head_read`` has no
reset, so after power-up ``we_in`` of every idle bank is unknown until the
first request is loaded. ``ce_in`` is 0 in all those cycles, because
``dma_req`` needs ``head_valid``, which the reset clears, and the macro ignores
``we_in`` while ``ce_in`` is 0. The Reset section of the interface specification
requires queued requests to be dropped, which clearing ``head_valid`` does, and
sets nothing on the pins of a bank that is not enabled. The RTL is therefore
within the specification and needs no change.

Multiplier rows in the equivalence rule
---------------------------------------

The sign-off rtl check left 398 register points of the multiplier rows
(``u_pe_x.u_mul.rows_e2`` and ``u_pe_y.u_mul.rows_e2``, 199 in each PE) to
20,000 random cycles. The project's equivalence rule proves the placed netlist
with registers free, so no register of either design is a compare point, and
none of the 398 is proved one to one. All 1,481 compare points were proved,
with 0 open and 0 skipped, and the proof holds from every power-up state of
the netlist. Whatever the rows feed into the outputs, the macro pins or the
clock gates is therefore proved in full, with scan held off. The log of the
committed run and a new run on the work tree, whose SRAM wrappers had since
changed (5,454 registers), both give 1,481 of 1,481 points compared, in 21 s
and 24 s.

Not run
-------

The netlist of the first record was not rebuilt, so its difference was never
replayed. The replay bench drove the fabric port only and kept the core
halted, so the PEs and the sequencer were not exercised. Its start state was
unknown in both designs, not a set of chosen register values. The bench is
kept in the build folder and not in the project. The equivalence jobs cover
the synthesized default netlists, not a placed or routed one.
