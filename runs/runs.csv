run,date,stage reached,REG_ENTRIES,cells synthesized,cells placed,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,record
first-synthesis,2026-12-20,synthesis,16,32836,,5,,,,,4539,2026-12-20-first-synthesis.rst
size-check-8-entries,2026-12-20,synthesis,8,29711,,13,,,,,4043,2026-12-20-first-synthesis.rst
first-placement-soft-keepout,2026-12-20,detailed placement,16,32836,36391,48.2,0,-3.4,0.099,,5492,2026-12-20-first-placement.rst
row-end-regions,2026-12-20,detailed placement,16,32836,37765,44.3,0,-3.3,0.099,,5613,2026-12-20-row-end-regions.rst
hard-keepout,2026-12-20,detailed placement,16,32836,36388,70.8,0,-3.4,0.099,,5498,2026-12-20-first-placement.rst
route-func-repair,2026-12-20,quick sign-off,16,32836,,91.1,0,-53.9,0,4,5716,2026-12-20-first-route.rst
route-shift-hold-repair,2026-12-20,finish,16,32836,,32.7,0,-0.8,0,4,5727,2026-12-20-first-route.rst
route-hold-margin-25,2026-12-20,finish,16,32836,,39.1,0,18.1,0,4,5809,2026-12-20-first-route.rst
route-input-port-buffers,2026-12-20,quick sign-off,16,32836,40077,53.5,0,12.1,0,4,5782,2026-12-20-first-route.rst
route-all-port-buffers,2026-12-20,sign-off (fail),16,32836,39921,50.7,0,15.1,0,0,5775,2026-12-20-first-signoff.rst
route-delay-cells-for-hold,2026-12-20,finish,16,32836,39975,44.7,0,21.4,0,4,5781,2026-12-20-first-signoff.rst
route-sram-taps-both-corners,2026-12-20,finish,16,32836,40282,63.3,0,18.3,0,4,5829,2026-12-20-first-signoff.rst
route-sram-taps-best-round,2026-12-20,sign-off (pass),16,32836,40087,68.1,0,20.4,0,0,5773,2026-12-20-first-signoff.rst
macro-pair-m4-spacing,2026-12-20,sign-off (stopped: electrical fail),16,32836,,39.4,0,20.2,0,1,,2026-12-20-macro-spacing.rst
macro-spacing-released-repair,2026-12-20,quick sign-off,16,33061,40255,75.1,0,19.7,0,0,,2026-12-20-closure.rst
keepout-via-spacing,2026-12-20,finish,16,33061,40114,64.7,0,21.2,0,0,,2026-12-20-closure.rst
sram-clock-windows,2026-12-20,quick sign-off,16,33061,40006,49.2,0,19.5,0,0,,2026-12-20-closure.rst
equivalence-replay-default,2026-12-20,synthesis,16,33111,,22,,,,,,2026-12-20-equivalence-replay.rst
release-1.0,2026-12-20,sign-off (pass) and release (pass),16,33047,40006,49.2,0,19.5,0,0,5658,2026-12-20-release.rst
eco-trial-like-synthesis,2026-12-21,ECO finish (flow timing),16,33101,40014,31.3,0,20.9,0,0,,2026-12-21-release-1.1.rst
eco-record,2026-12-21,sign-off (pass; record written),16,33065,40023,49.3,0,19.7,0,0,5660,2026-12-21-release-1.1.rst
release-1.1,2026-12-21,sign-off (pass on both configurations) and release,16,33065,40023,49.3,0,19.7,0,0,5660,2026-12-21-release-1.1.rst
v2-trial-regions,2026-12-21,global route,16,33065,,34.2,0,,0,,,2026-12-21-v2-trial.rst
v2-trial-core-by-cell,2026-12-21,placement,16,33065,,-222.6,-4687.9,,,,,2026-12-21-v2-trial.rst
v2-trial-core-by-bin,2026-12-21,placement,16,33065,,54.2,0,,,,,2026-12-21-v2-trial.rst
v2-final-layout,2026-12-21,sign-off (record written),16,33065,41380,76.9,0,26.1,0,0,5776,2026-12-21-v2-trial.rst
v2-core-from-signoff,2026-12-21,finish and power (not kept),16,33065,,33.3,0,26.8,0,,,2026-12-21-v2-trial.rst
release-2.0,2026-12-21,sign-off (pass) and release (pass); hot-spot bar 1 missed,16,33065,41380,76.9,0,26.1,0,0,5776,2026-12-21-release-2.0.rst
v2-trial-gates-net-left-out,2026-12-21,placement,16,33065,,-24.9,-217.9,-3.6,,,,2026-12-21-v2-trial.rst
v2-run6-final-layout,2026-12-21,sign-off (record written; not kept),16,33065,,70.8,0,26.2,0,0,5774,2026-12-21-v2-trial.rst
v2-run6-pin-buffers-at-tree,2026-12-21,finish and power (not kept),16,33065,,56.1,0,27.0,0,,,2026-12-21-v2-trial.rst
v2-run7-final-layout,2026-12-21,sign-off (record written),16,33065,41691,64.2,0,26.4,0,0,5806,2026-12-21-v2-trial.rst
release-2.0-second,2026-12-22,sign-off (pass) and release (pass); every own check passes,16,33065,41691,64.2,0,26.4,0,0,5806,2026-12-22-release-2.0.rst
v21-trial-margins-sizing,2026-12-22,finish and sign-off power (not kept),16,33065,38923,,,,0,,,2026-12-22-v21-trial.rst
v21-trial-chains-on-leaves,2026-12-22,finish and sign-off power (not kept),16,33065,38252,,,,0,,,2026-12-22-v21-hold.rst
v21-first-layout-roots-spread,2026-12-22,sign-off (pass; record written; hot-spot bar 1 missed; not kept),16,33065,38923,40.3,0,12.9,0,0,5613,2026-12-22-v21-trial.rst
v21-pe-buffers-toward-square,2026-12-22,finish and sign-off power (not kept),16,33065,39327,,,,0,,,2026-12-22-v21-trial.rst
v21-pe-buffers-against-square,2026-12-22,sign-off (pass; record written),16,33065,38525,41.3,0,13.2,0,0,5630,2026-12-22-v21-trial.rst
release-2.1-first,2026-12-22,sign-off (pass) and release (pass); power-area check fails on 3 of 6 bars; superseded,16,33065,38525,41.3,0,13.2,0,0,5630,2026-12-22-release-2.1.rst
v21-drive-one-step,2026-12-22,finish and sign-off power (not kept; 217 slew misses),16,33065,38595,,,,0,,,2026-12-22-v21-trial.rst
v21-drive-one-step-guarded,2026-12-22,finish and sign-off power (not kept),16,33065,38536,,,,0,,,2026-12-22-v21-trial.rst
v21-drive-three-steps,2026-12-22,sign-off (pass; record written),16,33065,38553,27.6,0,13.4,0,0,5520,2026-12-22-v21-trial.rst
release-2.1,2026-12-22,sign-off (pass) and release (pass); power-area check fails on 3 of 6 bars,16,33065,38553,27.6,0,13.4,0,0,5520,2026-12-22-release-2.1.rst
v22-run1,2026-12-22,sizing stage stopped (escaped names) then ECO stopped (cache tag clock pin late),16,34028,,,,,,,,2026-12-22-v22-layout.rst
v22-run2,2026-12-22,sign-off (29 passed; record missing); utilization 55.0% and power-area class rule fail,16,34028,,20.2,0,13.8,0,,,2026-12-22-v22-layout.rst
v22-run3,2026-12-22,sign-off (slew 322.5 ps on one net); SRAM margin 23.8 ps on the cache tag,16,33112,,6.8,0,13.2,0,,,2026-12-22-v22-layout.rst
v22-run4,2026-12-23,sign-off pass (record written); hot-spot bars miss for PE Y; power-area 3 of 6 bars missed,16,33112,39212,25.8,0,13.2,0,0,,2026-12-22-v22-layout.rst
v22-run5,2026-12-23,finish and sign-off power (core bins taken by no clock buffer; not kept),16,33112,,25.8,0,13.4,0,,,2026-12-22-v22-layout.rst
v22-run6,2026-12-23,finish and sign-off power (the ring outside the cores preferred; not kept),16,33112,,21.5,0,13.5,0,,,2026-12-22-v22-layout.rst
v22-run7,2026-12-23,ECO stage stopped (roots of gated subtrees moved to the square; registers spread over 150 ps; not kept),16,33112,,,,,,,,2026-12-22-v22-layout.rst
release-2.2,2026-12-23,sign-off (pass) and release (pass); hot-spot bars missed for PE Y; power-area check fails on 3 of 6 bars,16,33112,39212,36.9,0,12.7,0,0,5555,2026-12-23-release-2.2.rst
release-2.2-confirm,2026-12-23,sign-off (pass) with every project check run; hot-spot bars for PE Y and 3 of 6 power-area bars fail,16,33112,39212,36.9,0,12.7,0,0,5555,2026-12-23-release-2.2.rst
v23-run9,2026-12-23,ECO stage stopped (DM bank 0 clock pin late on a far tap; not kept),16,33227,,,,,,,,2026-12-23-v23-layout.rst
v23-run10,2026-12-23,finish and sign-off power (two rings; chains by mean place; not kept),16,33227,38760,23.1,0,14.2,0,0,,2026-12-23-v23-layout.rst
v23-trial-A,2026-12-23,finish and sign-off power (run 10 without the chain order; not kept),16,33227,39603,22.4,0,13.6,0,0,,2026-12-23-v23-layout.rst
v23-trial-B,2026-12-23,finish and sign-off power (chains nearest first; not kept),16,33227,38926,26.8,0,14.4,0,0,,2026-12-23-v23-layout.rst
v23-trial-C,2026-12-23,finish and sign-off power (tree-stage repair without buffers; not kept),16,33227,38694,27.0,0,14.2,0,0,,2026-12-23-v23-layout.rst
v23-trial-D,2026-12-23,finish and sign-off power (route-stage repair without buffers too; not kept),16,33227,38773,26.1,0,12.7,0,0,,2026-12-23-v23-layout.rst
v23-trial-E,2026-12-23,finish and sign-off power (one-bin cores; PE Y share 23.6%; not kept),16,33227,37416,25.4,0,13.3,0,0,,2026-12-23-v23-layout.rst
v23-trial-F,2026-12-23,finish and sign-off power (second rings as columns only; not kept),16,33227,39000,26.9,0,14.5,0,0,,2026-12-23-v23-layout.rst
v23-trial-G,2026-12-23,finish and sign-off power (PE Y column alone; band 65.6% over the limit; not kept),16,33227,38344,24.9,0,14.9,0,0,,2026-12-23-v23-layout.rst
v23-trial-H,2026-12-23,finish and sign-off power (PE clock buffers drawn inside the radius; not kept),16,33227,37583,24.8,0,13.2,0,0,,2026-12-23-v23-layout.rst
v23-trial-J,2026-12-23,finish and sign-off power (repairs of few cells; not kept),16,33227,36737,26.9,0,14.6,0,0,,2026-12-23-v23-layout.rst
v23-trial-K,2026-12-23,finish and sign-off power (repairs of few cells on B; not kept),16,33227,37415,13.7,0,14.2,0,0,,2026-12-23-v23-layout.rst
v23-trial-M,2026-12-23,finish and sign-off power (PE Y column of three bins; not kept),16,33227,38718,24.8,0,13.5,0,0,,2026-12-23-v23-layout.rst
v23-trial-R,2026-12-23,finish and sign-off power (regions at 62%; band 68.3% over the limit; not kept),16,33227,38489,17.3,0,13.1,0,0,,2026-12-23-v23-layout.rst
v23-trial-S,2026-12-23,finish and sign-off power (buffer search widened; not kept),16,33227,37667,27.2,0,13.4,0,0,,2026-12-23-v23-layout.rst
v23-trial-W,2026-12-23,finish and sign-off power (PE Y column at 50%; kept as release 2.3),16,33227,37889,26.4,0,13.0,0,0,,2026-12-23-v23-layout.rst
v23-trial-W2,2026-12-23,finish and sign-off power (sizing reserve 10 ps; not kept),16,33227,37889,24.9,0,13.1,0,0,,2026-12-23-v23-layout.rst
release-2.3,2026-12-23,sign-off (pass) and release (pass); power-area check misses its power bar (10.424 mW),16,33227,37889,36.4,0,12.8,0,0,5465,2026-12-23-release-2.3.rst
v24-trial-X1,2026-12-23,finish and sign-off power (placer at 62% in regions sized for 59%; 10.718 mW; not kept),16,33227,38899,26.6,0,13.6,0,0,,2026-12-23-v24-layout.rst
v24-trial-X2,2026-12-23,finish and sign-off power (placer and regions at 62% with cores at 59%; 10.303 mW; kept as release 2.4),16,33227,38546,25.2,0,13.2,0,0,,2026-12-23-v24-layout.rst
v24-trial-X3,2026-12-23,placement (placer at 65% in regions sized for 59%; band 68.8% over the limit; not kept),16,33227,,,,,,,,2026-12-23-v24-layout.rst
release-2.4,2026-12-23,sign-off (pass) and release (pass); power-area check misses its power bar (10.303 mW),16,33227,38546,36.9,0,12.6,0,0,5492,2026-12-23-release-2.4.rst
