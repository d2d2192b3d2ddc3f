# ARGUMENTS
array set arg {
  -top "" -rtl {} -blackbox {} -keep {} -parameter {} -define {} -sdc "" -sdc_dir {}
  -lib {} -dont_use {} -leak_price "" -threads 1 -effort medium
  -out "" -stages "" -reports ""
}
foreach {key value} $argv {
  if {![info exists arg($key)]} {
    error "synth.tcl: unknown argument $key"
  }
  set arg($key) $value
}
foreach required {-top -rtl -sdc -lib -out} {
  if {$arg($required) eq ""} {
    error "synth.tcl: $required is required"
  }
}

set_thread_count $arg(-threads)

# LIBRARIES
# The first file gives the units, so the slow LVT set leads.
foreach lib $arg(-lib) {
  read_liberty $lib
}
set_dont_use $arg(-dont_use)

# DESIGN
set read_args [list -top $arg(-top)]
foreach box $arg(-blackbox) {
  lappend read_args -blackbox $box
}
foreach parameter $arg(-parameter) {
  lappend read_args -parameter $parameter
}
foreach define $arg(-define) {
  lappend read_args -define $define
}
read_rtl {*}$read_args {*}$arg(-rtl)

# Kept modules are built in place with the timing of the whole design. The netlist is flat,
# and their cells are named by their instance path, so layout can find a module's cells.
if {[llength $arg(-keep)]} {
  set_keep_hierarchy -in_place {*}$arg(-keep)
}

# Registers keep the names and the polarity of the RTL, so the placed netlist pairs with
# the RTL register by register in the equivalence check and in sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$arg(-leak_price) ne ""} {
  set_layout_estimate -figures [list leak_price $arg(-leak_price)]
}

# CONSTRAINTS
set sdc_args {}
foreach folder $arg(-sdc_dir) {
  lappend sdc_args -read_dir $folder
}
read_sdc {*}$sdc_args $arg(-sdc)

# Instantiated clock gates stay, also those whose enable is constant.
set clock_gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# SYNTHESIS
set synth_args [list -effort $arg(-effort)]
if {$arg(-stages) ne ""} {
  file delete -force $arg(-stages)
  lappend synth_args -stages $arg(-stages)
}
synthesize {*}$synth_args

# RESULTS
write_netlist -flat -paths $arg(-out)
if {$arg(-reports) ne ""} {
  file mkdir $arg(-reports)
  report_results > $arg(-reports)/synth_results.txt
  report_estimate > $arg(-reports)/synth_estimate.txt
  report_cell_usage > $arg(-reports)/synth_cells.txt
  report_checks -path_count 4 > $arg(-reports)/synth_paths.txt
  write_register_record $arg(-reports)/synth_registers.tsv
}
report_results
