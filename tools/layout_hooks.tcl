# Settings of the router's own, which the layout scripts apply through the
# hook in flow/lib/common.tcl after reading a design.
proc layout_tool_settings {} {
  # The repairs would buffer every net into or over a hardened block against
  # crosstalk (12,854 nets and 10,728 buffers at the top's routing stage),
  # which no limit of the block asks for and sign-off does not analyse.
  # Slew, capacitance and fanout are still repaired.
  set_signoff_parts -noise_cures 0
}
