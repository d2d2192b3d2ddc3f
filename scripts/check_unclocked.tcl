source [file join [file dirname [info script]] .. flow lib common.tcl]

# DESIGN
foreach lef $::env(CHECK_LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# SHIFT CONSTRAINTS AS READ
# With scan_en held at the port the open timer passes no rising edge through the
# kit's clock gates; the count here shows what this timer makes of it.
catch {check_clocked_registers "shift, scan enable at the port"} message
puts "as read: $message"
hold_scan_enable_at_flops scan_en

# PLANTED FAULT
# One scan flop loses its clock pin's net: the count must stop the session and
# name it. With the pin joined again the count must pass.
set block [ord::get_db_block]
set victim ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "no scan flop found"
}
set clock_pin [$victim findITerm CLK]
set clock_net [$clock_pin getNet]
$clock_net setDoNotTouch 0
$clock_pin disconnect
if {![catch {check_clocked_registers "shift, one clock pin cut"} message]} {
  error "check_clocked_registers passed with the clock pin of [$victim getName] cut"
}
if {![string match "*1 registers without a rising clock edge*" $message]} {
  error "check_clocked_registers failed otherwise than on the one cut pin: $message"
}
puts "fault caught: $message"
$clock_pin connect $clock_net
check_clocked_registers "shift, scan enable at the scan flops"
puts "unclocked fault: PASS"
