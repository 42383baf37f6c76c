# Port-register clock trim (ECO stage, where a level sets PORT_TRIM_PS).
#
# Sign-off holds the registers on port paths within a band round their mean clock arrival
# at every corner (5% of the period on ASAP7). The tree builder balances on estimates, and
# on the lane's extracted wires of full pass 9 nine link FIFO entries stood up to 81.5 ps
# after the mean at SS, behind two of the builder's delay buffers (delaybuf_45_clk, 27 ps,
# and delaybuf_46_clk, 20 ps) and an entry gate clone driving its registers at 84 ps of
# slew. Here, on the round's extracted wires at the slow corner:
#  - port registers are the registers that an input port reaches through logic, or that
#    reach an output port, with the ports in PORT_TRIM_SKIP (clocks, and those held by case
#    analysis) left out;
#  - a builder delay buffer above a register later than the mean by more than the band less
#    PORT_TRIM_PS goes, where every port register below it then stays inside the band less
#    PORT_TRIM_PS; its loads move to its input net;
#  - a clock gate that still drives such a register is sized up one step (ICGx1 to x5);
#  - a register earlier than the mean by more than the band less PORT_TRIM_PS gets a delay
#    buffer ahead of the clock cell that drives it, where no port register below that cell
#    then stands late.
# Each clock is judged on its own registers and their own mean, as sign-off judges it: a
# register belongs to the net at the root of its clock path (the clock port's net, or the
# first net whose driver is no clock cell).
# Repair after it sees the new clock arrivals, so hold and setup are repaired against them.

proc port_trim_is_register {master} {
  return [expr {[string match SDF* $master] || [string match DFF* $master] || [string match ASYNC_DFF* $master]}]
}

proc port_trim_is_clock_cell {master} {
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master] ||
                [string match HB* $master]}]
}

# a port that PORT_TRIM_SKIP names, by name or by a pattern such as scan_in*
proc port_trim_skipped {skip_ports name} {
  foreach pattern $skip_ports {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# registers on paths from and to the level's ports, through combinational cells only
proc port_trim_registers {block skip_ports} {
  set registers [dict create]
  set seen [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [port_trim_skipped $skip_ports [$bterm getName]]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend queue [list forward $net]
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      lappend queue [list backward $net]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item direction net
    set key "$direction [$net getName]"
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set name [$master getName]
      if {$direction eq "forward" && [$iterm isInputSignal]} {
        if {[port_trim_is_register $name]} {
          if {[[$iterm getMTerm] getName] ne "CLK"} {
            dict set registers [$inst getName] $inst
          }
        } elseif {![string match ICG* $name]} {
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              lappend queue [list forward [$other getNet]]
            }
          }
        }
      } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
        if {[port_trim_is_register $name]} {
          dict set registers [$inst getName] $inst
        } elseif {![string match ICG* $name]} {
          foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
              lappend queue [list backward [$other getNet]]
            }
          }
        }
      }
    }
  }
  return $registers
}

proc port_trim_arrival {inst pin_name} {
  set pin [sta::find_pin "[$inst getName]/$pin_name"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "port trim: no pin $pin_name on [$inst getName]"
  }
  return [get_property $pin arrival_max_rise]
}

# the clock cells from a register's clock pin up to the root
proc port_trim_clock_path {inst} {
  set path {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![port_trim_is_clock_cell [[$driver getMaster] getName]]} {
      break
    }
    lappend path $driver
    set iterm [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  }
  return $path
}

# the registers that a clock cell drives, through clock cells
proc port_trim_below {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set next [$load getInst]
      set name [[$next getMaster] getName]
      if {[port_trim_is_register $name]} {
        lappend found [$next getName]
      } elseif {[port_trim_is_clock_cell $name]} {
        lappend found {*}[port_trim_below $next]
      }
    }
  }
  return $found
}

# the net at the root of a register's clock path
proc port_trim_root {inst} {
  set iterm [$inst findITerm CLK]
  set root ""
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set root [[$iterm getNet] getName]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![port_trim_is_clock_cell [[$driver getMaster] getName]]} {
      break
    }
    set iterm [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  }
  if {$root eq ""} {
    error "port trim: no clock net at [$inst getName]/CLK"
  }
  return $root
}

proc port_trim_arrivals {registers} {
  set arrivals [dict create]
  dict for {name inst} $registers {
    dict set arrivals $name [port_trim_arrival $inst CLK]
  }
  return $arrivals
}

proc port_trim_mean {arrivals} {
  set sum 0.0
  dict for {name value} $arrivals {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / max(1, [dict size $arrivals])}]
}

proc port_trim {block band_ps margin_ps skip_ports report_file} {
  set report [open $report_file w]
  set groups [dict create]
  dict for {name inst} [port_trim_registers $block $skip_ports] {
    dict set groups [port_trim_root $inst] $name $inst
  }
  set removed 0
  set sized 0
  set delayed 0
  foreach root [lsort [dict keys $groups]] {
    lassign [port_trim_clock $block $root [dict get $groups $root] $band_ps $margin_ps $report] \
      group_removed group_sized group_delayed
    incr removed $group_removed
    incr sized $group_sized
    incr delayed $group_delayed
  }
  close $report
  return [list $removed $sized $delayed]
}

# one clock's port registers
proc port_trim_clock {block root registers band_ps margin_ps report} {
  set arrivals [port_trim_arrivals $registers]
  set mean [port_trim_mean $arrivals]
  set high [expr {$mean + $band_ps - $margin_ps}]
  set low [expr {$mean - $band_ps + $margin_ps}]
  puts $report [format "clock root %s: %d port registers, mean arrival %.1f ps at SS, band %.1f ps, trimmed above %.1f" \
    $root [dict size $registers] $mean $band_ps $high]
  set late {}
  dict for {name value} $arrivals {
    if {$value > $high} {
      lappend late $name
    }
  }
  puts $report "[llength $late] late: [lrange [lsort $late] 0 19]"
  # builder delay buffers above the late registers
  set removed 0
  set candidates [dict create]
  foreach name $late {
    foreach cell [port_trim_clock_path [dict get $registers $name]] {
      if {[string match delaybuf_* [$cell getName]]} {
        dict set candidates [$cell getName] $cell
      }
    }
  }
  # one at a time, the latest first, each judged on the arrivals left by the ones before
  while {[dict size $candidates]} {
    set best ""
    dict for {cell_name cell} $candidates {
      set value [port_trim_arrival $cell Y]
      if {$best eq "" || $value > $best_value} {
        set best $cell_name
        set best_value $value
      }
    }
    set cell [dict get $candidates $best]
    set candidates [dict remove $candidates $best]
    set delay [expr {[port_trim_arrival $cell Y] - [port_trim_arrival $cell A]}]
    set earliest ""
    set latest ""
    foreach below [port_trim_below $cell] {
      if {[dict exists $registers $below]} {
        set value [port_trim_arrival [dict get $registers $below] CLK]
        if {$earliest eq "" || $value < $earliest} {
          set earliest $value
        }
        if {$latest eq "" || $value > $latest} {
          set latest $value
        }
      }
    }
    if {$latest eq "" || $latest <= $high} {
      puts $report [format "kept %s (%.1f ps): no port register below it is late now" $best $delay]
      continue
    }
    if {$earliest - $delay < $low} {
      puts $report [format "kept %s (%.1f ps): its earliest port register would stand at %.1f" $best $delay \
        [expr {$earliest - $delay}]]
      continue
    }
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    incr removed
    puts $report [format "removed %s (%.1f ps), %d loads moved to %s" $best $delay [llength $loads] [$input getName]]
  }
  # gates that still drive late registers, one size up
  set arrivals [port_trim_arrivals $registers]
  set sized 0
  set gates [dict create]
  dict for {name value} $arrivals {
    if {$value <= $high} {
      continue
    }
    set leaf [lindex [port_trim_clock_path [dict get $registers $name]] 0]
    if {$leaf ne "" && [string match ICG* [[$leaf getMaster] getName]]} {
      dict set gates [$leaf getName] $leaf
    }
  }
  set steps {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  dict for {gate_name gate} $gates {
    set master [[$gate getMaster] getName]
    if {![regexp {^(ICGx[0-9]+)(_ASAP7_75t_.*)$} $master -> size suffix]} {
      continue
    }
    set step [lsearch -exact $steps $size]
    if {$step < 0 || $step + 1 >= [llength $steps]} {
      continue
    }
    set larger [[ord::get_db] findMaster [lindex $steps [expr {$step + 1}]]$suffix]
    if {$larger eq "NULL" || ![$gate swapMaster $larger]} {
      continue
    }
    incr sized
    puts $report "sized $gate_name from $master to [$larger getName]"
  }
  set delayed [port_trim_early $registers $band_ps $margin_ps $report]
  set arrivals [port_trim_arrivals $registers]
  set mean [port_trim_mean $arrivals]
  set spread 0.0
  dict for {name value} $arrivals {
    set spread [expr {max($spread, abs($value - $mean))}]
  }
  puts $report [format "after: mean %.1f ps, farthest %.1f ps from it (estimates for the changed nets)" $mean $spread]
  return [list $removed $sized $delayed]
}

# the clock pin of a clock cell
proc port_trim_clock_input {cell} {
  return [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
}

# Early port registers: a delay buffer (ALIGN_BUFFER) goes ahead of the clock cell that
# drives the earliest one, where no port register below that cell then stands later than
# the band less the margin; otherwise it comes out again. Each cell takes up to three, one
# at a time, and the band is the one round the mean before the first.
proc port_trim_early {registers band_ps margin_ps report} {
  set arrivals [port_trim_arrivals $registers]
  set mean [port_trim_mean $arrivals]
  set high [expr {$mean + $band_ps - $margin_ps}]
  set low [expr {$mean - $band_ps + $margin_ps}]
  set early 0
  dict for {name value} $arrivals {
    if {$value < $low} {
      incr early
    }
  }
  puts $report [format "%d early: below %.1f ps" $early $low]
  set delayed 0
  set attempt 0
  set tries [dict create]
  while {1} {
    set pick ""
    dict for {name value} $arrivals {
      if {$value >= $low} {
        continue
      }
      set leaf [lindex [port_trim_clock_path [dict get $registers $name]] 0]
      if {$leaf eq "" || ([dict exists $tries [$leaf getName]] && [dict get $tries [$leaf getName]] >= 3)} {
        continue
      }
      if {$pick eq "" || $value < $pick_value} {
        set pick $leaf
        set pick_value $value
      }
    }
    if {$pick eq ""} {
      break
    }
    set pick_name [$pick getName]
    dict incr tries $pick_name
    incr attempt
    set buffer_name port_trim_delay_$attempt
    lassign [$pick getLocation] x y
    set pin [get_pins $pick_name/[port_trim_clock_input $pick]]
    insert_buffer -buffer_cell $::env(ALIGN_BUFFER) -load_pins $pin \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $buffer_name -net_name ${buffer_name}_net
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set inserted [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {![string match ${buffer_name}* [$inserted getName]]} {
      error "port trim: the buffer before $pick_name is not the one inserted"
    }
    set latest ""
    foreach below [port_trim_below $pick] {
      if {[dict exists $registers $below]} {
        set value [port_trim_arrival [dict get $registers $below] CLK]
        if {$latest eq "" || $value > $latest} {
          set latest $value
        }
      }
    }
    if {$latest ne "" && $latest > $high} {
      set input [[$inserted findITerm A] getNet]
      set output [[$inserted findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inserted} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inserted
      odb::dbNet_destroy $output
      dict set tries $pick_name 3
      puts $report [format "no delay ahead of %s: a port register below it would stand at %.1f ps" $pick_name $latest]
    } else {
      incr delayed
      puts $report [format "delay %s ahead of %s, earliest port register below it was %.1f ps" \
        [$inserted getName] $pick_name $pick_value]
    }
    set arrivals [port_trim_arrivals $registers]
  }
  return $delayed
}
