# release 2.0, read after flow/settings.tcl

# the regions are sized for this density, and the placer aims at it
set place_density 0.59
set region_density 0.59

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
