source [file join [file dirname [info script]] .. flow lib scan_enable.tcl]

# DESIGN
# The layout itself (flat), or the timing model alone, linked under a wrapper
# with the same ports (model). The top's layout reads each tile's netlist and
# parasitics in the tile's place.
set session $::env(MODEL_SESSION)
if {$session eq "model"} {
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(MODEL_WRAPPER)
  link_design $::env(MODEL_TOP)
} elseif {$::env(MODEL_TOP) eq "kse_top"} {
  source [file join [file dirname [info script]] flat_design.tcl]
} else {
  foreach lib $::env(FLAT_LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $::env(FLAT_TILE_NETLIST)
  link_design kse_tile
  read_spef $::env(FLAT_TILE_SPEF)
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  error "the timer's time unit is not 1 ps"
}

# CONSTRAINTS
# The mode's clocks, case analysis, uncertainty, derates and loads, read before
# the tree is marked as built. Every port then gets a delay of 0 from the
# clock edge at clk, so that the two sessions time each port alike. Of the
# exceptions, only the false paths from ports are kept, as the model keeps
# those and leaves out the rest.
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
set clock {}
foreach candidate [all_clocks] {
  foreach source [get_property $candidate sources] {
    if {[get_full_name $source] eq "clk"} {
      set clock $candidate
    }
  }
}
if {$clock eq ""} {
  error "no clock is defined on the port clk"
}

# SHIFT MODE GATES
# In the flat session the test enable's constant goes on the scan flops, and the port
# keeps no path of its own.
set held_enable {}
if {$session eq "flat" && $::env(FLAT_TEST_ENABLE) ne ""} {
  set held_enable [get_ports $::env(FLAT_TEST_ENABLE)]
  hold_scan_enable_at_flops $::env(FLAT_TEST_ENABLE)
}

set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock [all_outputs]
if {$held_enable ne ""} {
  set_false_path -from $held_enable
}
source $::env(MODEL_EXCEPTIONS)

set out [open $::env(MODEL_OUT) w]
proc ps {value} {
  format %.3f $value
}

# The worst path of one port, side and edge, or none.
proc port_path {port direction side edge} {
  set option [expr {$direction eq "in" ? "-${edge}_from" : "-${edge}_to"}]
  lindex [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0
}

# INPUTS
# The slack at the port is the worst of every path that starts there, and costs
# one timing update for all ports, where a path search for each port took five
# minutes at the top. A slack that reads as unconstrained or exactly zero is
# checked by a path search, since the timer gave a constant port a slack of 0.
# A sample of ports is checked the same way.
set sample_step [expr {max(1, [llength $inputs] / 8)}]
set index 0
foreach port $inputs {
  set name [get_full_name $port]
  foreach side {max min} {
    foreach edge {rise fall} {
      set slack [get_property $port slack_${side}_$edge]
      set sampled [expr {$index % $sample_step == 0}]
      if {$slack eq "INF" || $slack == 0.0 || $sampled} {
        set end [port_path $port in $side $edge]
        if {$end eq "" || ![$end is_check]} {
          if {$slack ne "INF" && $slack != 0.0} {
            error "$name $side $edge: a slack of $slack at the port, and no path from it"
          }
          puts $out "$name\tin\t$side\t$edge\tnone"
          continue
        }
        set path_slack [sta::time_sta_ui [$end slack]]
        if {$slack ne "INF" && abs($path_slack - $slack) > 0.01} {
          error "$name $side $edge: a slack of $slack at the port, $path_slack on its worst path"
        }
        set slack $path_slack
      }
      puts $out "$name\tin\t$side\t$edge\t[ps $slack]"
    }
  }
  incr index
}

# OUTPUTS
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach side {max min} {
    foreach edge {rise fall} {
      set end [port_path $port out $side $edge]
      if {$end eq "" || ![$end is_output_delay]} {
        puts $out "$name\tout\t$side\t$edge\tnone"
        continue
      }
      set start [get_full_name [[[$end path] start_path] pin]]
      puts $out "$name\tout\t$side\t$edge\t[ps [sta::time_sta_ui [$end slack]]]\t$start"
    }
  }
}

# CLOCK INSERTION
# The earliest and latest clock arrival at the registers, with the derates
# taken off, since the model's clock tree arcs carry none.
if {$session eq "flat"} {
  set_timing_derate -early -cell_delay -net_delay 1.0
  set_timing_derate -late -cell_delay -net_delay 1.0
  set early {}
  set late {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set rise_min [get_property $pin arrival_min_rise]
    set rise_max [get_property $pin arrival_max_rise]
    if {$rise_min eq "INF" || $rise_max eq "-INF"} {
      continue
    }
    lappend early $rise_min
    lappend late $rise_max
  }
  if {![llength $late]} {
    error "no register clock pin has an arrival"
  }
  puts $out "clk\tinsertion\tmin\trise\t[ps [tcl::mathfunc::min {*}$early]]\t[llength $early] registers"
  puts $out "clk\tinsertion\tmax\trise\t[ps [tcl::mathfunc::max {*}$late]]\t[llength $late] registers"
}
puts $out "end"
close $out
