# release 2.1, read after flow/settings.tcl and flow/v2/settings.tcl

# hold margins from measurements on the 2.0 layout, end point by end point at FF in func and shift
# (runs/2026-12-22-v21-hold.rst). Placement estimates do not correlate with routed wires, so the tree
# stage repairs to 0 ps. The ECO aims at the largest loss from the layout tool's extraction to
# sign-off's parasitics (5.9 ps). Global route aims at that plus the 95th percentile of its loss to
# extraction (4.1 ps); the endpoints that lose more are repaired by the ECO on extracted wires.
set cts_hold_margin 0
set route_hold_margin 11
set eco_hold_margin 6

# sizing after routing gives setup slack above this back for power: the 25 ps SRAM margin plus the
# layout tool's largest optimism against sign-off's parasitics at a macro pin on 2.0 (1.4 ps).
# Only cells this far above it are swapped, and those on paths that then end under it go back.
set size_setup_margin 27
set size_swap_reserve 20
# drive sizing in the ECO stage (flow/v21/size_down.tcl): at most this many drive steps down a cell
set size_drive_steps 3

# units gathered in a channel's rows next to the band, and units moved into a box of the band; the
# floorplan trial put PE X's register file in the west channel (pe_x_regfile, -388 ps at placement)
# and the sequencer between PE Y's region and the cache data macro (7% more wire), so neither is kept
set gathered_units {}
set moved_units {}

# hot sets that take a channel's rows next to the band once the band beside the square is full
set hot_set_channels {}

# hot sets whose core takes a second column of 5 um bins beside its column, within the hot-spot
# share radius, filled with the next cells of the ranked list at hot_core_second_density
# (flow/v21/regions.tcl). PE X meets its share with the core alone. PE Y's register file lies
# by the cache, far east of its hot set, and with the core alone PE Y had 23.6% of its power
# within 20 um of the square's centre on the 2.3 trial; a second column at the region density
# gave 27.1% but took the fullest 10 um bin of the band to 65.6%, over its 65% limit.
set hot_core_second_column {pe_y_core}
set hot_core_second_density 0.50

# fill of each hot set's core column and row of 5 um bins against the square. The 10 um bins of
# the band that span PE Y's core and its second column reached 68.3% on a trial with both at the
# region density of 0.62, so the core stays at 0.59 while the regions around it pack at 0.62.
set hot_core_density 0.59
