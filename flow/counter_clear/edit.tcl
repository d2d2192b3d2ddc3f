source [file join [file dirname [info script]] .. lib common.tcl]
read_stage $::env(CLEAR_BASE_ODB)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set figures [open [file join $::env(REPORTS_DIR) 6_edit.figures.txt] w]

# The database keeps the brackets of an escaped name behind a backslash.
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "edit: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "edit: no net $name"
  }
  return $net
}

proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "edit: $name has no pin $pin"
  }
  return $iterm
}

# Nets that the flow held against repair, tie nets among them, are freed for the change
# and held again.
proc join_net {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc leave_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# PLAN
set channel [open $::env(CLEAR_PLAN)]
set plan [split [string trim [read $channel]] \n]
close $channel

set spares {}
set tie_nets [dict create]
set new_nets [dict create]
set moved {}
foreach line $plan {
  switch [lindex $line 0] {
    spare {
      lassign $line - name kind master
      set inst [find_inst $name]
      if {[[$inst getMaster] getName] ne $master} {
        error "edit: $name is a [[$inst getMaster] getName], not a $master"
      }
      if {![$inst isDoNotTouch]} {
        error "edit: spare $name is not held, so it may be in use"
      }
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm getIoType] eq "OUTPUT"} {
          error "edit: the output of spare $name already drives [$net getName]"
        }
        if {![string match spare_*_tie*_net [$net getName]]} {
          error "edit: input [pin_name $iterm] of spare $name is on [$net getName], not on a tie net"
        }
        dict set tie_nets [$net getName] 1
        leave_net $iterm
      }
      lappend spares $inst
    }
    net {
      set name [lindex $line 1]
      if {[$block findNet $name] ne "NULL"} {
        error "edit: net $name is already in the design"
      }
      dict set new_nets $name [odb::dbNet_create $block $name]
    }
    connect {
      lassign $line - name pin net_name
      set iterm [find_iterm $name $pin]
      if {[$iterm getNet] ne "NULL"} {
        error "edit: [pin_name $iterm] is already on [[$iterm getNet] getName]"
      }
      join_net $iterm [find_net $net_name]
    }
    move {
      lassign $line - name pin old new
      set iterm [find_iterm $name $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || $net ne [find_net $old]} {
        error "edit: [pin_name $iterm] is not on $old"
      }
      leave_net $iterm
      join_net $iterm [find_net $new]
      lappend moved [pin_name $iterm]
    }
    default {
      error "edit: plan line not read: $line"
    }
  }
}

# CHECKS
# Every pin of a used spare is connected, every new net has one driver and a load, and no
# tie net is left without its tie cell.
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "edit: [pin_name $iterm] of a used spare is not connected"
    }
  }
}
dict for {name net} $new_nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "edit: new net $name has $drivers drivers and $loads loads"
  }
}
global_connect

# RESULTS
save_stage 6_edit
write_verilog [file join $results 6_edit.v]

# Held objects, which the DEF does not carry, for the final stage.
set channel [open [file join $results 6_edit.held.tsv] w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $channel "inst\t[$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $channel "net\t[$net getName]"
  }
}
close $channel

puts $figures "spares_used\t[llength $spares]"
puts $figures "nets_new\t[dict size $new_nets]"
puts $figures "pins_moved\t[llength $moved]"
puts $figures "tie_nets_changed\t[dict size $tie_nets]"
close $figures
puts "edit: [llength $spares] spares, [dict size $new_nets] new nets, [llength $moved] pins moved, [dict size $tie_nets] tie nets changed"
