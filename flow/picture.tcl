source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(DEF)

# no power grid, which would cover the cells, and a fine scale, below which cells are not drawn
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}
save_image -resolution 0.08 -display_option {Nets/* false} -display_option {Layers/* false} \
  -display_option {Layers/M4 true} -display_option {Instances/* true} $::env(IMAGE)
