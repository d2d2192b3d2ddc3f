source [file join [file dirname [info script]] common.tcl]

# ROUTED PARASITICS
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
