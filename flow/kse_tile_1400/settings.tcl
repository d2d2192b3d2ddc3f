# OUTLINE
# The grade is a drop-in for the 1.2 GHz tile and keeps its outline, 55.404 by 80.190 um:
# a core of 986 sites by 289 rows. Sized from its own cells at 60%, the grade's core would
# be 999 by 293, since synthesis at 714 ps gives 3% more cell area.
set core_size {986 289}

# FINAL REPAIR
# At 714 ps the routed tile misses setup by about 6 ps with LVT repairs alone. The
# rounds of the final stage may swap cells to SLVT. Freed from the clock tree stage on,
# the repairs left 27% of the cells SLVT, over the limit of 25%; freed in the final
# rounds alone, 6.7%.
if {[info exists stage_input] && [file tail $stage_input] eq "6_fill.odb"} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $::env(DONT_USE)
}
