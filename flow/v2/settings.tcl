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
