set repair_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl

# timed as sign-off times the level, with the clock port's driving cell where the SDC has one
set ::env(SIGNOFF_MODE) func
set input [expr {[info exists ::env(SWAP_INPUT)] ? $::env(SWAP_INPUT) : "14_repair"}]
load_stage $input.odb
set_propagated_clock [all_clocks]
foreach corner $repair_corners {
  read_spef -corner $corner $out/$input.spef
}

set report [open $out/reports/swap.txt w]
proc worst {side} {
  return [sta::format_time [sta::worst_slack_cmd $side] 1]
}
set setup_before [worst max]
set hold_before [worst min]

# the last setup misses on the routed wires
# each cell on a path within the margin takes the fastest threshold flavour of its own
# function, whose footprint and pins are the same, so that the routing stands; passes go on
# until one swaps nothing, up to twelve (full pass 9's lane still swapped 4 cells in the
# fourth, the earlier limit, and ended at -6.0 ps)
set margin $::env(SWAP_SETUP_MARGIN_PS)
set swapped {}
set swapped_registers {}
# a cell takes the fastest threshold flavour of its own function, if it has one
proc swap_fast {inst} {
  global swapped
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} {
    return 0
  }
  set fast [[ord::get_db] findMaster ${stem}SL]
  if {$fast eq "NULL"} {
    return 0
  }
  lappend swapped [list $inst $master]
  $inst swapMaster $fast
  return 1
}
for {set pass 1} {$pass <= 12} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin]
  set count 0
  foreach path $paths {
    set index -1
    foreach point [get_property $path points] {
      incr index
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      # a register only where it launches a path that misses: full pass 10's lane ended at
      # -2.8 ps from an SDFHx1 launching into a clock gate clone's enable, with every
      # combinational cell on the path already swapped
      if {[[$inst getMaster] isSequential]} {
        if {[get_property $path slack] >= 0.0 || $index > 1} {
          continue
        }
        if {[swap_fast $inst]} {
          lappend swapped_registers $inst
          incr count
        }
        continue
      }
      incr count [swap_fast $inst]
    }
  }
  puts $report "pass $pass: [llength $paths] paths within $margin ps, $count cells swapped"
  if {$count == 0} {
    break
  }
}

# slew misses on the routed wires: the ECO round's repair sized and buffered their nets on
# placement estimates, and full pass 10's lane ended with 10 load pins at up to 331.2 ps
# against 320 ps at SS. Each net's driver takes its fastest flavour, which drives harder
# with the same footprint and pins.
proc slow_drivers {} {
  set block [ord::get_db_block]
  set drivers [dict create]
  sta::with_output_to_variable slew_report {report_check_types -max_slew -violators}
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    # a load pin by its cell and pin name, as the ECO stage's slew split finds it, or a port
    set net NULL
    set bterm [$block findBTerm $pin_name]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } else {
      set slash [string last / $pin_name]
      set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      if {$inst eq "NULL"} {
        set inst [$block findInst $inst_name]
      }
      if {$inst ne "NULL"} {
        set mterm_name [string range $pin_name [expr {$slash + 1}] end]
        set iterm [$inst findITerm $mterm_name]
        if {$iterm eq "NULL"} {
          set iterm [$inst findITerm [string map {\\[ [ \\] ]} $mterm_name]]
        }
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
    if {$net eq "NULL"} {
      error "swap: no net for the slew miss at $pin_name"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  return [dict values $drivers]
}
for {set pass 1} {$pass <= 3} {incr pass} {
  set drivers [slow_drivers]
  set count 0
  foreach inst $drivers {
    if {![[$inst getMaster] isBlock]} {
      incr count [swap_fast $inst]
    }
  }
  puts $report "slew pass $pass: [llength $drivers] drivers of nets over the slew limit, $count swapped"
  if {$count == 0} {
    break
  }
}

# a swap that costs hold is not kept: the registers' swaps go if the worst hold fell at all,
# since a faster launch shortens every path from the register, then every swap goes if hold
# fell below zero
set hold_after [worst min]
if {$hold_after < $hold_before - 0.5 && [llength $swapped_registers]} {
  set kept {}
  foreach entry [lreverse $swapped] {
    lassign $entry inst master
    if {[lsearch -exact $swapped_registers $inst] >= 0} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    } else {
      lappend kept $entry
    }
  }
  set swapped [lreverse $kept]
  puts $report "hold fell from $hold_before to $hold_after ps, so the [llength $swapped_registers] registers' swaps were undone"
  set swapped_registers {}
  set hold_after [worst min]
}
if {$hold_after < min(0.0, $hold_before)} {
  foreach entry [lreverse $swapped] {
    lassign $entry inst master
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  puts $report "hold fell from $hold_before to $hold_after ps, so every swap was undone"
  set swapped {}
}

puts $report "setup $setup_before ps before, [worst max] ps after [llength $swapped] swaps ([llength $swapped_registers] registers); hold $hold_before ps before, [worst min] ps after"
sta::with_output_to_variable slew_after {report_check_types -max_slew -violators}
puts $report "slew misses left:\n$slew_after"
close $report
save_stage 15_swap.odb
