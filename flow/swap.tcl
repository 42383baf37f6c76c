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
for {set pass 1} {$pass <= 12} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin]
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour]} {
        continue
      }
      set fast [[ord::get_db] findMaster ${stem}SL]
      if {$fast eq "NULL"} {
        continue
      }
      lappend swapped [list $inst $master]
      $inst swapMaster $fast
      incr count
    }
  }
  puts $report "pass $pass: [llength $paths] paths within $margin ps, $count cells swapped"
  if {$count == 0} {
    break
  }
}

# a swap that costs hold is not kept
set hold_after [worst min]
if {$hold_after < min(0.0, $hold_before)} {
  foreach entry [lreverse $swapped] {
    lassign $entry inst master
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  puts $report "hold fell from $hold_before to $hold_after ps, so every swap was undone"
  set swapped {}
}

puts $report "setup $setup_before ps before, [worst max] ps after [llength $swapped] swaps; hold $hold_before ps before, [worst min] ps after"
close $report
save_stage 15_swap.odb
