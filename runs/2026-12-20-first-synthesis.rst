First synthesis of the full RTL
===============================

The whole RTL elaborated for the first time and was synthesized with
``tools/synth.tcl`` at the slow corner against ``constraints/func.sdc``, with
REG_ENTRIES = 16. The synthesis estimate met the 1.25 ns clock with 5 ps to
spare, and the latest path ran through the FP ALU of PE X into its
flag register.

Cells by unit
-------------

The wrappers row counts the 14 SRAM wrappers in ``u_dm``, ``u_pm`` and
``u_icache``. The top row holds the cells that optimization across the unit
borders left outside every unit.

============== ======= =================
Unit           Cells   Plan (16 entries)
============== ======= =================
u_pe_x         9,350   15,000
u_pe_y         9,351   15,000
u_seq          1,847   3,500
u_dag_dm       938     1,500
u_dag_pm       932     1,500
u_icache       423     600
u_dm           1,088   2,500
u_pm           964     1,500
u_fab          1,664   1,500
u_mbist        281     1,000
u_reset_sync   3
wrappers       3,415   4,200
top            2,580
total          32,836  about 51,000
============== ======= =================

Register entries
----------------

A second synthesis at REG_ENTRIES = 8 gave 29,711 cells, so each entry costs
about 390 cells over both PEs (the plan assumed 580). The count grows with the
entries, and even 16 entries, the largest allowed value, stays far below the
planned 51,000 cells as placed: 36,391 cells after placement (see the
placement record) and an estimated 40,000 to 43,000 once the clock tree and the
hold buffers are in. REG_ENTRIES = 16 is therefore the value nearest the plan.
It is set once, as the Makefile variable ``REG_ENTRIES``. The planned size
needs correcting, and no logic was added or removed to approach it.

Equivalence
-----------

The first netlist could not be proved against the RTL. The equivalence checker
found the designs different at ``u_dm.g_bank[0].u_wrap.u_sram.we_in`` in frame 8
and named an AND2 cell of ``u_fab`` as the suspect, both from any power-up state
and after four cycles of reset. The suspects lay in the fabric port's write
queue, whose head registers sit behind a clock gate and have no reset. With
synthesis told to leave out the rewrites that are hardest to prove, the same
job was proved equivalent in 24 s.

The option costs about 95 cells and left the estimated slack within a few
picoseconds, so it stays in the script. Whether the first netlist was wrong or
only beyond the checker was not settled.

============================ ============== ==============
Figure                       default        provable
============================ ============== ==============
cells                        32,921         33,016
estimated slack              8 ps           13 ps
equivalence with the RTL     not equivalent equivalent
============================ ============== ==============

These two runs were made on an earlier state of the RTL than the table above,
which other changes have since moved by a few hundred cells.
