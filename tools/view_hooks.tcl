# Settings of the router's own for the sessions that write timing models, applied
# after the design is read.
proc view_tool_settings {} {
  # One net on several inputs of a gate is timed one input at a time, as
  # sign-off's timer does, rather than as inputs that switch together.
  set_joint_inputs 0
}
