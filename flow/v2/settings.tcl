# release 2.0, read after flow/settings.tcl

# the regions are sized for this density, and the placer aims at it. Releases 2.0 to 2.3 used 0.59;
# release 2.4 packs at 0.62 for shorter wires and a shorter clock tree, and the band's fullest
# 10 um bin stays within its 65% limit (runs/2026-12-23-release-2.4.rst). The hot sets' cores
# keep a fill of their own (hot_core_density, flow/v21/settings.tcl).
set place_density 0.62
set region_density 0.62

# each PE's hot set, from the FIR power of each PE sub-unit on release 1.2, and the side of the
# square that its region holds beside the band's slab
set hot_sets {
  pe_x_hot {u_pe_x.u_mul. u_pe_x.u_alu.} west north
  pe_y_hot {u_pe_y.u_mul. u_pe_y.u_alu.} east south
}

# inputs whose farthest load lies further from the pin than this, in um, get a buffer at the pin
# after the ECO stage, placed this far inside the die edge and then legalized
set port_net_limit 30.0
set port_buffer_inset 2.5
