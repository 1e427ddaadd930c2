Spitfire-DSP design review
==========================

This table keeps the faults found in the Spitfire-DSP plan, each with the
case that shows it. R1 to R13 were found in the plan before design work began.
R14 was found later, in the instruction-cache fill and the ordering rules of
program memory. R15 to R17 are cases that the plan left open and the interface
settles, each checked by a directed test on the RTL as built. R19 was found in
the RTL of release 1.0 after hand-off and is fixed in release 1.1 by an ECO.
R20 to R24 were found in the plan of release 1.2, which opens an access
window over the keep-out for the top's monitor, and in its first layout run.
R25 to R29 were found in the plan of release 2.0, which lays the tile out
again with the PE hot spot under the monitor. R30 to R34 were found in the plan
of release 2.1, which lays 2.0's netlist out again for power and area. R35 to
R39 were found in the RTL of release 2.1 after hand-off, by directed programs
at the tile's ports, and are fixed in the RTL of release 2.2, which is laid out
again. R40 was found in the RTL of release 2.2 after hand-off, in the same way,
and is fixed in the RTL of release 2.3, which is laid out again. The fixes are
carried by ``doc/spec.rst`` and
``doc/interface.rst``, and the last column names the testbench run, flow run
or sign-off check that covers each finding. The bench runs are described in
``doc/verification.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With register interlocks, each PE of the FIR kernel holds 4 samples,
       4 coefficients, 3 products and 2 accumulators in flight, 13 live
       values. At REG_ENTRIES = 8 the best schedule reaches about 1.0 MACs
       per cycle and at 12 about 1.82, and throughput would then depend on
       the sizing parameter.
     - high
     - Results are written after fixed delays counted in issue slots (load 4,
       multiply 3, FP add 2). Earlier reads see the old value, there are no
       interlocks, and a stall freezes the whole pipeline. The kernel then
       needs six registers.
     - fir run at the built REG_ENTRIES, the FIR on a REG_ENTRIES = 8 build,
       and the hazard case of the directed run
   * - R2
     - With samples 2w and 2w+1 packed into DM word w, PE X sees only even
       samples and no output completes.
     - medium
     - PE X computes outputs 0 to 127 and PE Y 128 to 255. DM word m holds
       samples m and m + 128, and each coefficient word holds the coefficient
       twice. The bench writes this layout over the fabric port.
     - fir run, all 256 outputs compared with the model
   * - R3
     - In a loop of one or two instructions the DO is still in D when F1 must
       compare the end of the first pass. The body is then fetched again, and
       the loop cannot be free.
     - medium
     - Zero overhead needs a body of three or more instructions. Shorter
       bodies cost two empty slots once, at loop entry, as the interface
       states.
     - directed run, loops with bodies of one, two and three instructions,
       results and cycle counts
   * - R4
     - The shipped fakeram models OR each write into the old word. March C-
       then fails on all macros, and a store that clears bits is wrong.
     - medium
     - The project writes models of all three macros.
     - bist_pass run, whose March elements write 0 over 1 in all bits
   * - R5
     - ``rst_n`` falls and the synchronized reset acts two edges later, with
       ``fab_wr_ready`` still high, so the write accepted at the next edge is
       cleared. Outstanding reads are dropped too, and the fabric would pair
       its next read with a stale request.
     - high
     - ``fab_wr_ready`` and ``fab_rd_valid`` are gated by the synchronized
       reset, and the interface states what a reset drops.
     - reset run, with valid held across the reset edge, reads held back by
       ``fab_rd_ready``, and an access in the first cycle after reset
   * - R6
     - A packet starts BIST in normal operation, and the BIST select then
       switches at 800 MHz and drives about 1,059 multiplexer selects up to
       120 um away. The func mode held it at 0 and bist at 1, and these paths
       went untimed.
     - medium
     - The func mode holds no case analysis on the select, and the select and
       both inputs of each BIST multiplexer are timed at 1.25 ns.
     - func-mode timing at sign-off, with paths from the select register to
       the wrappers
   * - R7
     - ``scan_en`` was held at 0 in func and bist and at 1 in shift, and the
       scan-enable paths of the capture edge were timed in no mode.
     - medium
     - The shift mode holds only ``scan_mode`` = 1, and ``scan_en`` has its
       4.0 ns input delay to all scan enable and clock-gate test pins.
     - shift-mode timing at sign-off, and the scan shift simulation with a
       capture cycle
   * - R8
     - With the core halted for BIST, a waiting DMA request would win a bank
       cycle that the wrapper gives to BIST, and either return March data or
       disturb the test.
     - medium
     - BIST outranks DMA. A transfer during BIST completes without reaching
       the bank (write dropped, read zero, BISTDMA set), and the DMA wait
       bound applies against the core only.
     - bist_pass run, with a DMA write and read queued behind a BIST start
       and a status read after them
   * - R9
     - Four face-to-face macro pairs with 10 um channels need 173.8 um
       against a 170 um die, and a channel under 14 um gets no taps.
     - high
     - Each row holds three pairs of 47.4 um with 14 um channels. DM 0 to 5
       fill the south row, PM 0 to 3 and DM 6 and 7 the north row, and the
       row ends take the fabric port and the BIST controller.
     - floorplan check (positions, orientations, channel widths) and the tap
       rule of ``signoff run --early``
   * - R10
     - The 47 um band held about 78% of the cells in 58% of the free area,
       about 70 to 76% local density before scan and repair.
     - high
     - The fabric port and ``u_mbist`` move to the row ends, and the channels
       take the wrappers, bank registers, first read-multiplexer level and
       hold buffers. The band is held to 65% at global placement, with two
       six-macro blocks as the fallback. The specification derives the band
       density for each REG_ENTRIES value.
     - floorplan check, density per region at global placement, and global
       routing overflow
   * - R11
     - With 4.0 ns of output delay on the 1.25 ns clock, ``bist_done`` and
       ``scan_out`` fail by about 2.9 ns in func and bist.
     - medium
     - ``scan_out`` is gated by ``scan_mode``, and ``bist_start`` is
       asynchronous through ``sync_2ff``. ``bist_done`` and ``bist_fail``
       carry a four-cycle multicycle path, and a bench assertion checks that
       they change only when a run starts or ends. The 40% budget is timed in
       shift.
     - func and bist timing at sign-off, and the assertion in all bench runs
   * - R12
     - The fakeram Liberty already gives 2.15 mW from each clock pin and
       0.13 mW of leakage, and the added macro power came on top. The macros
       would then count 72 mW against the intended 38 mW.
     - medium
     - Each 256x64 macro gets about 0.7 mW added, to 3.0 mW in all. The small
       macros keep their Liberty figures of 2.3 and 4.4 mW, which lie above
       the 1 mW estimate.
     - ``power/instances.tsv`` of the sign-off run, 3.0 mW for each 256x64
       macro
   * - R13
     - The wrappers need about 4,200 cells rather than 2,000, and the hold
       buffers on 1,059 macro inputs, flop-to-flop hold and the clock tree
       about 6,000 rather than 3,000. The cell budget was about 5,200 cells
       short.
     - medium
     - The specification carries the corrected unit figures, REG_ENTRIES is
       expected below 16, and the outline follows the measured cell area.
     - cells per unit at the first synthesis and at placement, recorded in
       ``runs/``, and the size check at sign-off
   * - R14
     - A missed fetch reads PM word A to fill its line. In the next cycle a
       waiting fabric write to A is performed and clears the valid bit while
       the old word arrives, and the fill sets the bit again. The cache then
       keeps the old instruction. A core store to PM had no invalidation rule
       at all.
     - high
     - Every PM write, by the fabric or by a core store, clears the valid bit
       of its line, and a write to the line between the fill's read and its
       write leaves the line invalid. A core store to PM takes effect for the
       instructions issued four or more slots after it.
     - overlay run, with core stores that rewrite a cached routine and a
       fabric write into cached code between two runs of a routine
   * - R15
     - An endless loop runs with interrupts disabled. In a jump to itself a
       branch lies between fetch and issue in every cycle. A halt that waited
       for IE or for a slot free of control instructions, as an interrupt
       does, would never be taken, and a halt that stopped issue at once would
       drop the results in flight, so a restart at the reported PC would
       repeat or lose work.
     - high
     - The HALT packet and ``evt_halt`` depend on neither IE nor the
       instructions in flight. They stop the fetch, the fetched instructions
       issue, every write in flight lands, and CORE_STATUS.PC then gives the
       first instruction not issued, where RUN continues the program.
     - irq_halt run: a jump to itself under DI stopped by the packet and by
       the pin, and a loop with ALU, multiplier and PM-load results in flight
       stopped 16 times at each PC of its body and restarted there, its DM
       trace compared word for word
   * - R16
     - DM and PM loads in slot i, a multiply in slot i+1 and an ALU operation
       in slot i+2 all write in slot i+4. On four registers this needs four
       write ports in each PE, and on one register the plan named no winner.
     - medium
     - Each register file has one write port per source. Results that reach
       one register in one slot are taken in the order DM load, PM load,
       multiplier, ALU, LDI, and the others are dropped. A false condition
       leaves that PE's multiplier or ALU result out of the comparison.
     - write_priority case of the directed run: all 15 ways of sharing four
       registers among the four results, with an ALU operation or an LDI as
       the last, and conditions that differ between the PEs
   * - R17
     - A multiply into R1 is followed by a taken branch, and the target reads
       R1. Counted in instructions, the target is the second after the
       multiply and would read the old value. Counted in cycles, it reads the
       new one. A loop entry with a body of one or two instructions raises the
       same question.
     - medium
     - Delays count issue slots, and the two empty slots of a taken branch or
       a short loop entry are slots. The target issues four slots after the
       multiply and reads the new value. A branch that is not taken costs
       nothing, so the instructions two and three slots after the multiply
       read the old and the new value.
     - branch_delay case of the directed run: jumps taken and not taken, on
       the flags and with abort, CALL and RETURN, loop entries with bodies of
       one, two and three instructions and loop back edges, with the results
       and the cycle count of the model
   * - R18
     - In scan mode the BIST comparator of each SRAM wrapper read the macro
       output instead of the read data after the scan bypass. On a tester the
       macros hold unknown data, so a capture with the wrapper's check flag
       set and its fail flag clear loads an unknown value into the fail flag.
       The layout before the fix did so at 12 of the 14 fail flags in 32
       captures, and at all 14 in 64.
     - high
     - The comparator of ``sram_256x64``, ``sram_64x64_1r1w`` and
       ``sram_64x21`` compares ``rdata``, the read data after the bypass
       multiplexer, which is the bypass register in scan mode. With
       ``scan_mode`` low ``rdata`` equals the macro output, so functional and
       BIST behaviour is unchanged.
     - scan shift check on the final netlist, with every macro word and read
       output unknown before each of 32 captures, and its bad case of the old
       comparator
   * - R19
     - A RUN packet and a ``bist_start`` edge that meet are not interlocked.
       With the pin's synchronized edge in the cycle in which the RUN acts,
       ``start_go`` in ``mbist`` and ``run_go`` in ``seq`` are both true, so
       the core runs from PM while BIST owns the memories, and BIST still
       reports a pass. With the edge one cycle earlier, ``run_req`` is set
       from a ``run_allowed`` taken before BIST started, the sequencer then
       refuses it, and the RUN is lost without RUNBUSY. The packet path is
       safe because a request behind BIST_START waits a cycle.
     - high
     - A RUN that acts in a cycle refuses the BIST start of that cycle
       (``start_go`` also needs ``run_req`` low), which sets BISTBUSY. A RUN
       performed in the cycle in which BIST starts is refused and sets
       RUNBUSY (in 1.1 one cycle later, see R39). The outcome for each offset
       is given in the interface's Requests on one address or resource.
       Release 1.1 carried the fix as an ECO on the routed 1.0 database, and
       the RTL holds it from release 2.2.
     - bench run ``start_meet`` on the patched RTL, which sweeps the pin edge
       from four cycles before to four after the RUN packet and sends the two
       packets back to back and one cycle apart; it failed on the 1.0 RTL
       (``make eco-bench-release-1.0`` at the release 2.1 commit);
       ``make start-meet-mutants`` in CI
   * - R20
     - A routing blockage over the whole window overlaps the straps and via
       arrays that stay in it, and counts as wide metal, so the router
       reports spacing against it. Wires that pass within 0.072 um of the
       window without entering it are not routed again and become markers.
     - high
     - Each window layer's blockage is the window less every shape that
       stays (straps, their vias and the held clock wires of R22), each
       grown by the wide-metal spacing of 0.072 um. Every signal net with a
       shape within 0.072 um of the window is routed again, 198 nets on the
       1.1 layout. The blockages serve the route only and are removed before
       the final database is written.
     - the window stage, which fails on any router marker; sign-off's
       routing and drc checks on the 1.2 layout; the window check
       (``make window-check``), which fails on the 1.1 layout
   * - R21
     - The abstract writer opened the whole placement blockage on every
       obstructed layer, so the straps and vias inside the window would
       vanish from the abstract and a top could route over them, while a
       route on the abstract alone reports no marker. The abstract check
       still expected the keep-out closed on M5 to M7.
     - high
     - The abstract opens each window layer over the window box only and
       writes every shape that stays inside it as an obstruction of its own
       size. Its check takes the window and allows only obstructions inside
       it no wider than a strap and covering at most a quarter of it. The
       comparison with release 1.1's abstract allows differences only inside
       the window and lists them. A scratch top routes a stand-in monitor's
       16 signals and two supplies from M8, and its wires are checked for
       shorts and spacing against the tile's own shapes in the DEF.
     - ``make handoff-check`` (abstract check, comparison with release 1.1,
       scratch-top route and DEF check on 1.2, the same route failing on
       release 1.1's abstract), and the bad cases of ``make
       handoff-check-bad``
   * - R22
     - A detour adds delay that a metal-only change cannot repair with
       cells. A clock net in the window would move the SRAM clock pins
       against the registers (24.4 ps of the 30 ps limit at FF) and the
       insertion delay that the top balances to, and the frozen clock-tree
       kind compares cells, not wires. On the 1.1 layout 14 clock nets cross
       the square, the root net ``clknet_0_clk`` east to west across all of
       it, so no window of 10 x 10 um avoids the clock wires. An incremental
       route on the 1.1 database rewired 29 clock nets and 602 other nets
       far from the window.
     - high
     - The 14 clock nets are held like the straps: their wires stay, the
       blockages leave them out, and the abstract writes them as
       obstructions. The planned nets are routed in a scratch design in which
       every other net is special wiring that the router cannot move, and
       only their wiring is put into the 1.1 DEF. New wires couple to the
       clock wires that they pass, which moved the SRAM clock arrivals by up to
       5.6 ps in a first run with nothing else changed, so the route keeps
       them off every track beside a clock wire on M4 to M7 that 1.1 leaves
       empty. A trial on a copy lists the planned nets with their slack before
       and at global route.
     - ``make window-changes``, which fails if any clock or held net has new
       wiring (none, and 198 nets rewired); ``make window-skew``, SRAM clock
       arrival and skew at SS and FF against 1.1 within 1 ps; the change's
       record with each net's length and slack before and after
   * - R23
     - The map of power density would name a macro, not the PEs. The
       standard cells draw about 10 mW over about 10,000 um2, about 0.03 mW
       a 5 um bin, while a macro's Liberty figure of about 2.3 mW over its
       area exceeds that many times, from a typical-only estimate.
     - medium
     - The map spreads each standard cell's power over its own box in 5 um
       bins, with the activity of sign-off's power check on the FIR
       workload, gives the peaks of PE X and PE Y and their distances from
       the square's centre, and lists macro power apart as an estimate.
     - ``make hotspot`` and its figures in the integration notes, section
       Hot spot
   * - R24
     - A fixed 10 x 10 um window gives back too little of the square, and a
       window sized without counts can overflow the strips beside it.
     - medium
     - The window is sized before the layout run from the 1.1 routed DEF:
       the nets that cross it on M5, M6 and M7 against the tracks beside it
       that are clear over its span, then a global route of the planned nets
       around the blockages on a copy. It takes the whole square but the
       0.30 um strip west of the M7 VSS strap's gap, 14.70 x 15.00 um.
     - the counts and the choice in the change's record (``make
       window-plan``), the trial's global route (``make window-trial``) and
       the window stage's routes without overflow
   * - R25
     - The hot-spot bins started at the die's corner, so the bins over the
       square's west edge kept 1.5 um of placeable width and a full bin
       further west won. Of the forty bins of a 1,000 um2 region about seven
       lie within 15 um of the square's centre, and the bin beside the
       north-west corner lies 15.15 um from it, so a bar on distance passes
       or fails by chance.
     - high
     - The bins are registered to the square's edges and each bin's power is
       divided by its placeable area (inside the core, less macros and the
       square); a bin with under 5 um2 placeable takes no part in the peak
       search. The bar is that each PE's peak bin shares an edge or a corner
       with the square, and each PE's share of power within 20 um of the
       centre is held to at least 25%, a bar set from the placed trial.
     - ``make hotspot-bars`` on the 2.0 layout with sign-off's power table
       (in ``make signoff``); its cases in CI (``make hotspot-bars-bad``: a
       cluster at the north-west corner passes, 10 um further west fails);
       ``make hotspot-bars-release-1.2``, which fails on release 1.2
   * - R26
     - The first placement gave 56.7% over the band and 61.8% in its fullest
       10 um bin, 1.09 times the average, so a region sized at 65% would
       show about 71%. The floorplan check's density rows stopped at y 74.16
       um, 7 um short of the north macro row, so the band's top was never
       measured.
     - high
     - Each region is sized for 59% of its free area and the placer aims at
       0.59. The floorplan check measures the band up to the north row and
       the east core edge, and reports each region's area, members, density
       and intruders. The wide regions come off before the clock tree; the
       one-bin cores against the square keep theirs to the end, since taken
       off they lost a fifth of their cells to legalization after the tree.
     - ``make v2-check-floorplan`` on the 2.0 placement; ``make
       v2-check-floorplan-bad`` in CI, whose case packed at y 76 to 81 um
       fails and passes the old measure; the cores' lead at sign-off in
       ``make hotspot-bars`` and in runs 6 and 7 of the trial's record
   * - R27
     - East of the square the band held about 950 um2 before the cache data
       macro, 390 um2 of it the cache channel, so a hot set of about 960 um2
       at 59% (about 1,630 um2) did not fit beside PE Y's side of the square.
     - high
     - The cache pair moves under the third north pair, its channel below
       that pair's, which frees the band from the square to x 104.7 um. PE Y
       on the square's south side alone was not taken, since that strip is
       11 um tall.
     - the floorplan trial's record, ``runs/2026-12-21-v2-trial.rst``
       (regions against their cells, the cache channel's cells, SRAM margin
       and worst PE paths at placement); the floorplan check's cache-pair
       rows
   * - R28
     - The hot-spot script stops on an instance of the power table missing
       from the layout, and a placed trial of a new synthesis has neither
       sign-off's table nor 1.2's names, so the share bar to be set before
       routing had nothing to rest on.
     - medium
     - The trial's map uses its own table, the FIR workload simulated on the
       placed netlist with the layout tool's power of each instance, marked
       as an estimate. The release map is made again from sign-off's table.
       Before the tree a clock gate drives its whole gated clock net, whose
       switching the tree's buffers draw at sign-off, so the trial's table
       leaves it out of the gate's row: left in, two multiplier gates drew
       113 uW (2.6 uW at sign-off) and ranked the core around themselves.
     - ``make v2-trial-power`` and ``make hotspot-bars-trial`` on each trial
       placement, both peaks and shares in the trial's record (run 6 for
       the clock gates); ``make v2-trial-power-bad``, which fails on a
       missing, an empty and a clock-only dump
   * - R29
     - The release hashes held only the 1.0 and 1.1 final DEFs, and the 1.2
       DEF only an MD5 in its record. The 1.2 route reads flow settings and
       window scripts that 2.0 touches, so a changed 1.2 rebuild would pass
       unnoticed, and a hash taken later would make the changed DEF its own
       reference.
     - medium
     - The 1.2 final DEF, rebuilt from a clean checkout of v1.2 with the MD5
       that its record gives, joined the release hashes before any 2.0
       change landed, and every 2.0 addition has files and build variables
       of its own.
     - ``make release-defs`` (in ``make signoff`` up to release 2.1), which
       reports the 1.0, 1.1, 1.2 and 2.0 DEFs, and ``make release-defs-bad``,
       where a DEF with one changed byte fails; both run at the release 2.1
       commit, since releases 1.0 to 2.1 need the release 1.0 RTL
   * - R30
     - The band holds 3,125 um2 of cells in 4,929 um2 of free rows, and at
       the 65% limit about 80 um2 more fits, against 368 um2 for PE X's
       register file and 681 um2 for the sequencer and both address
       generators, so the plan's moves could not all be made.
     - high
     - The band is budgeted by area in the regions log before any move, and
       each move is costed at placement: the register file in the west
       channel rows (-388 ps), in its hot set with the channel rows (a bin
       at 68.5%, 0.20 mW more), both register files in their hot sets
       (-127 ps), the sequencer moved in (7% more wire, 0.17 mW more) and a
       power-priced placement (0.12 mW more). None drew less than 2.0's
       placement, so 2.1 keeps 2.0's floorplan, and the moves stay open.
     - the floorplan part of ``runs/2026-12-22-v21-trial.rst`` (slack,
       wire, repair cells, band density and trial power for each choice);
       ``make v22-check-floorplan`` in ``make signoff`` and, on the 2.2
       placement, in CI
   * - R31
     - A 10% power bar does not follow from the levers: register internal
       power and switching into sink pins are fixed, and the rest of the
       reducible power would have to come from the clock tree.
     - medium
     - The bar is 5% (10.20 mW), and a bar per lever was set from the trial
       before the release layout run. The tree's threshold voltage was
       measured as a lever: in RVT the tree drew 0.05 mW more, rose 65 ps in
       latency and spread its arrivals so far that the ECO stage could not
       place two SRAM clock pins, so it stays LVT. The trial reaches about
       10.64 mW, and the power bar stays open.
     - ``make power-area`` in ``make signoff`` (it failed on 2.0 by
       ``make power-area-release-2.0`` at the release 2.1 commit; bad inputs
       in CI by ``make power-area-bad``); the tree part of the trial's record
   * - R32
     - The tree stage repairs hold on placement estimates with the margin
       meant for global route, and every stage uses 25 ps, so most scan
       hops get a cell that sign-off would not need.
     - medium
     - The tree stage repairs to 0 ps. Global route repairs to 11 ps, the
       ECO's margin plus the 95th percentile of its loss to extraction, and
       the ECO to 6 ps, the largest loss from the layout tool's extraction
       to sign-off's parasitics, both measured end point by end point at FF
       on 2.0. Ordering chains along the clock leaves halved the hold cells
       again but cost wire and power, and is not kept.
     - ``runs/2026-12-22-v21-hold.rst`` (both measurements on 2.1, by ``make
       v21-hold-margins`` at the release 2.1 commit; ``make v22-hold-margins``
       makes them on 2.2 and was not run); ``make hold-cells-report``; hold at
       SS and FF in every mode at sign-off
   * - R33
     - Downsizing to the flow's 10 ps setup margin can take macro paths
       under the 25 ps SRAM margin, and sizing after the last hold repair can
       break hold at FF.
     - medium
     - Sizing runs on extracted wires between detailed routing and the ECO,
       whose hold repair follows it, with a 27 ps setup margin on every path
       (25 ps plus the layout tool's 1.4 ps of optimism at a macro pin).
       The layout tool's own power recovery took itself back on extracted
       wires, so the stage swaps LVT and SLVT cells to RVT, which keeps
       footprints and wires, and swaps back the cells of any path that ends
       under the margin. The ECO stage then takes logic cells with the same
       slack down in drive before its hold repair, with a slew guard and the
       same return, and routes their nets again.
     - the ``size:`` lines of the sizing stage's and the ECO stage's logs
       (``runs/2026-12-22-v21-trial.rst``, section Drive sizing); sign-off's
       SRAM margin check (``make checks``) and hold at SS and FF
   * - R34
     - The hot-spot bars counted only cells named after a PE, while the
       hottest bins of 2.0's map held the BUFx12 roots of the register
       files' gated subtrees, 30 and 70 um from the square.
     - medium
     - A clock buffer whose sinks all lie in one PE counts as that PE's
       power, and the map reports its hottest bin over all standard cells.
       2.0 fails bar 1 for both PEs with it. In 2.1 each clock buffer whose
       sinks lie in one PE takes a 5 um bin of its own after the tree is
       built, one against the square where a free one lies within two bins.
     - ``make v22-hotspot-bars`` in ``make signoff``; ``make
       hotspot-bars-release-2.0``, which failed at the release 2.1 commit;
       the clock and shared cases of ``make hotspot-bars-bad`` in CI
   * - R35
     - The loop stack counts an iteration, or pops a finished loop, when the
       end is fetched in F1, up to three instructions before they issue, and
       nothing undoes it when a taken branch, HALT or IDLE discards the
       fetched end. A JUMP with abort in the last iteration pops twice, an
       IDLE one or two before the end loses an iteration, an IDLE at the end
       with iterations left leaves the loop, and a HALT before the end of the
       last iteration drops the loop from CORE_STATUS.
     - high
     - The stack changes only when an end, a JUMP with abort or a DO issues.
       Each fetched end carries a mark through F2 and D, and the F1 compare
       looks past the marked ends still there, so a discard drops the marks
       with the instructions. A JUMP with abort pops the loop open at its
       issue, and nothing more when it is itself the end that closed that
       loop. An IDLE at a loop end with iterations left returns to the loop's
       top.
     - cases ``loop_abort``, ``loop_idle``, ``loop_halt_1``, ``loop_halt_2``,
       ``loop_halt_end`` and ``loop_halt_last`` in the directed run, with
       CORE_STATUS checked after every case; each of the first four fails on
       the 2.1 RTL
   * - R36
     - A halt that enters during the drain of a taken interrupt clears the
       drain before the vector is fetched, while pending, IE and the PC stack
       already show the interrupt taken, so the handler never runs.
     - high
     - pc is loaded with the vector when a halt enters during the drain, so
       the interrupt goes first: the core halts at the vector with IE clear
       and one return address.
     - the halt against interrupt sweep of the irq_halt run (HALT packet and
       ``evt_halt`` at every offset, from a loop and from IDLE), which fails
       on the 2.1 RTL; the sequencer unit bench
   * - R37
     - Circular addressing compares I + M with B and B + L after the 16-bit
       wrap, so a buffer walked downwards through 0, or upwards past 0xFFFF,
       leaves the buffer.
     - high
     - M is sign-extended and the compare is made on the 18-bit sum before
       the wrap.
     - case ``circular_ends`` in the directed run (walks through both ends,
       the abs(M) = L bounds and random buffers at both ends of the space),
       which fails on the 2.1 RTL; the sequencer unit bench
   * - R38
     - A refused BIST start sets BISTBUSY one cycle after the request, and
       the fabric holds the next request behind a BIST_START for one cycle
       only, so an ERROR read right behind the refused packet misses the bit.
     - medium
     - The refusal is flagged in the cycle of the request.
     - the ERROR reads one and two requests behind a refused BIST_START in
       the bist_pass run, which fail on the 2.1 RTL
   * - R39
     - A RUN performed in the cycle in which BIST starts is refused only in
       the next cycle, by ``run_req & bist_running``, so an ERROR read right
       behind the refused RUN packet misses RUNBUSY, the same gap as R38.
     - medium
     - ``run_allowed`` also needs no BIST start in the cycle, so the RUN is
       refused in its own cycle, and the later term goes.
     - the ERROR read right behind the RUN packet in each pin case of the
       start_meet run, which fails at pin -1 on the 2.1 RTL
   * - R40
     - A DM or PM transfer accepted while BIST runs flags BISTDMA through a
       register in the memory controller, a cycle after the request, and ERROR
       takes the flag a cycle later again, while the fabric performs the next
       request in the cycle after a write. An ERROR read accepted right behind
       such a write returns 0; behind a read the bank's data wait hides the
       delay. The same gap as R38 and R39, in the DM and PM controllers.
     - medium
     - The controllers flag a transfer during BIST in the cycle of the
       request (``dma_bist_err = dma_req & bist_sel``), so every ERROR bit
       that a request sets is seen by the request accepted right behind it.
     - the ERROR reads right behind a DM and a PM write during BIST, and
       with one to three requests between, and right behind a DM and a PM
       read, in the csr run, which fail on the 2.2 RTL; the memory unit bench
       checks the flag in the request's own cycle
