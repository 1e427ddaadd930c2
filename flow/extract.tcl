source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(DEF)

# the kit's one set of RC rules, with the via resistances that the technology LEF leaves out
dict for {layer ohms} $via_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $rc_rules
write_spef $::env(SPEF)
