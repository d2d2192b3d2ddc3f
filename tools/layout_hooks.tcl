# Settings of the router's own, which the layout scripts apply through the
# hook in flow/lib/common.tcl after reading a design.
proc layout_tool_settings {} {
  # The repairs would buffer every net into or over a hardened block against
  # crosstalk (12,854 nets and 10,728 buffers at the top's routing stage),
  # which no limit of the block asks for and sign-off does not analyse.
  # Slew, capacitance and fanout are still repaired.
  set_signoff_parts -noise_cures 0
}

# By default the router's hold repair also pads ends that already meet the margin.
# At the top's routing stage it put 651 buffers in for 2 failing ends, many of
# them on the particle port's inputs, which then held by 40 ps at sign-off.
proc hold_repair_options {} {
  return {-hold_missed_only}
}
