# DESIGN
foreach lef $::env(SPEF_LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(SPEF_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(SPEF_DEF)
read_sdc $::env(SPEF_SDC)

# PARASITICS
# The kit's wire values, and clock wires on M5, as the layout flow estimates them.
source $::env(SPEF_RC_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
