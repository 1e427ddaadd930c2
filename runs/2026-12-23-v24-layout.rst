Release 2.4 layout runs
=======================

Release 2.3 (commit 2119f87) met every bar that release 2.1 met but drew
10.424 mW of standard-cell power on the FIR workload against 2.1's 10.376 mW.
Among the 2.3 trials (``runs/2026-12-23-v23-layout.rst``), trial R, with the
placer and the regions at 62%, drew 10.257 mW with both hot-spot bars met, but
its fullest 10 um band bin, across PE Y's core and second column, reached
68.3% against the 65% limit. The runs below kept the band within its limit
while packing the rest at 62%.

Each trial started from the release synthesis of ``rtl/`` (the netlist of
release 2.3, MD5 0e86e9888461a268934562985e687c57), the ranked core list of
``flow/v22/hot_core.txt`` as committed, and the 2.3 flow in a copy of the
repository with a build folder of its own. Each changed only the densities
named below. ``make v22-place v22-check-floorplan`` judged the band first;
the trials that kept it within the limit ran ``make v22-finish``, then
``signoff run signoff/dsp_tile_v22.toml --only power`` in its own ``--out``,
``make power-area`` and ``make v22-hotspot-bars`` on that power table. Power
figures are estimates on the fakeram macros' typical-only views.

===== ============================ ====== ===== ======= ===== =========== =========== =====
Trial Densities: placer, regions,  Power  Hold  Wire    Clock PE X        PE Y        Band
      cores, PE Y's second column  mW     cells um      mW
===== ============================ ====== ===== ======= ===== =========== =========== =====
W     0.59, 0.59, 0.59, 0.50 (2.3) 10.424 848   460,447 1.897 1.41, 29.3% 1.05, 25.8% 64.0%
X1    0.62, 0.59, 0.59, 0.50       10.718 965   450,842 2.223 1.32, 27.5% 1.20, 25.2% 64.9%
X2    0.62, 0.62, 0.59, 0.50       10.303 904   442,902 1.887 1.07, 28.8% 1.13, 26.2% 64.7%
X3    0.65, 0.59, 0.59, 0.50       --     --    --      --    --          --          68.8%
===== ============================ ====== ===== ======= ===== =========== =========== =====

PE X and PE Y give each PE's best bin against the square over its best bin
elsewhere and its share of power within 20 um of the square's centre. Band is
the fullest 10 um bin of the band at global placement. X3 was not laid out,
since its band was over the limit.

What the runs showed:

* X2 meets both hot-spot bars for both PEs, the hold-cell, cell, wire, clock
  and logic bars and the band limit, and draws 10.303 mW, 0.073 mW under
  release 2.1 and 0.121 mW under 2.3. Its wire is 17,545 um shorter than
  2.3's, and its registers, clock buffers and PE logic each draw less; its
  setup and slew repair has 619 more cells (0.083 mW more).
* Its fullest band bin, (72.16, 64.16) to (82.16, 74.16) um, lies in PE Y's
  region beside the second column; the bins across the core and the column,
  filled at 59% and 50%, are no longer the fullest.
* X1 packed the placer at 62% in regions sized for 59%. Its tree stage built
  593 clock buffers against 368 for W and 392 for X2, and its clock buffers
  and gates drew 2.223 mW; the cause of the larger tree was not traced.
* X3 packed the placer at 65% in regions sized for 59%: the band's fullest
  bin reached 68.8%, so the placer's density sets the band bins in the
  regions as much as the regions' size does.

X2 is the layout of release 2.4: its densities are committed as the flow
(commit cf19bbb). PE X's lead over its best bin elsewhere is thin in X2
(1.07), where 2.3 had 1.41.

Not run
-------

No trial ranked the core list again at 62%, changed the cores' fill of 59% or
the second column's 50%, or tried a second placement seed. The standard-cell
power bar of 10.20 mW stays missed.
