run,date,stage reached,REG_ENTRIES,cells synthesized,cells placed,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,record
first-synthesis,2026-12-20,synthesis,16,32836,,5,,,,,4539,2026-12-20-first-synthesis.rst
size-check-8-entries,2026-12-20,synthesis,8,29711,,13,,,,,4043,2026-12-20-first-synthesis.rst
first-placement-soft-keepout,2026-12-20,detailed placement,16,32836,36391,48.2,0,-3.4,0.099,,5492,2026-12-20-first-placement.rst
row-end-regions,2026-12-20,detailed placement,16,32836,37765,44.3,0,-3.3,0.099,,5613,2026-12-20-row-end-regions.rst
hard-keepout,2026-12-20,detailed placement,16,32836,36388,70.8,0,-3.4,0.099,,5498,2026-12-20-first-placement.rst
