# Options of the router's repair that keep every placed cell where it stands, for the
# timing rounds of a functional ECO. Without them hold repair shifted 13 cells of the
# release by a site or two to make room for its buffers.
proc frozen_repair_options {} {
  return {-skip_cell_moves -skip_placing_again}
}
