# every clk register of the engine and the control registers on one insertion delay:
# a partition's registers sit at its pin's arrival plus its own tree

source $::env(FLOW_DIR)/setup.tcl

load_stage 9_tree.odb
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set held_pins {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(CTS_HELD_MASTERS) [[$inst getMaster] getName]] >= 0} {
    lappend held_pins [list [$inst findITerm $::env(CTS_HELD_PIN)]]
  }
}

proc mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[lsearch -exact $::env(CTS_HELD_MASTERS) $cell] >= 0} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# a partition's own insertion delay, from its slow view
proc insertion {master} {
  foreach lib $::env(BLOCK_SLOW_LIBS) {
    if {[file tail $lib] ne "${master}_slow.lib"} {
      continue
    }
    set file [open $lib]
    set text [read $file]
    close $file
    if {[regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
      return $value
    }
  }
  error "no insertion delay for $master"
}

proc location_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# the latest of the three kinds of sink sets the target, since delay can only be added
set partitions {}
set target [mean_arrival clk]
set top_arrival $target
foreach entry $held_pins {
  set iterm [lindex $entry 0]
  set name [[$iterm getInst] getName]
  set master [[[$iterm getInst] getMaster] getName]
  set pin [get_pins $name/$::env(CTS_HELD_PIN)]
  set registers [expr {[get_property $pin arrival_max_rise] + [insertion $master]}]
  lappend partitions [list $name $master $pin]
  set target [expr {max($target, $registers)}]
}
set target [expr {max($target, [mean_arrival ctrl_clk])}]

set report [open $out/reports/clock_alignment.txt w]
puts $report [format "target %.1f ps at SS: the latest of the sinks below before alignment" $target]

# each side of the divider at its own buffer, the earlier side delayed to the later
if {$::env(CTS_SIDES_MASTER) ne ""} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CTS_SIDES_MASTER)} {
      set box [$inst getBBox]
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  proc side_arrival {clock side middle} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock $clock] {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set west [expr {[lindex [$inst getLocation] 0] < $middle}]
      if {$west == ($side eq "west")} {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
      }
    }
    return [expr {$count ? $sum / $count : -1.0}]
  }
  foreach clock $::env(CTS_SIDES_CLOCKS) {
    set west [side_arrival $clock west $middle]
    set east [side_arrival $clock east $middle]
    if {$west < 0 || $east < 0} {
      continue
    }
    set early [expr {$west < $east ? "west" : "east"}]
    set late [expr {$west < $east ? $east : $west}]
    set added 0
    while {[side_arrival $clock $early $middle] < $late - $::env(ALIGN_STEP_PS) / 2.0 && $added < 20} {
      insert_buffer -buffer_cell $::env(ALIGN_BUFFER) -load_pins [get_pins ${clock}_$early/A] \
        -location [location_of ${clock}_$early] \
        -buffer_name ${clock}_${early}_delay_$added -net_name ${clock}_${early}_delay
      estimate_parasitics -placement
      incr added
    }
    puts $report [format "sides      %s west %.1f ps, east %.1f ps mean; %s %.1f ps after %d delay buffers" \
      $clock $west $east $early [side_arrival $clock $early $middle] $added]
  }
  set target [expr {max($target, [mean_arrival clk], [mean_arrival ctrl_clk])}]
}

# the top's own tree, as a whole, at its root buffer
set added 0
while {[mean_arrival clk] < $target - $::env(ALIGN_STEP_PS) / 2.0 && $added < 60} {
  insert_buffer -buffer_cell $::env(ALIGN_BUFFER) -load_pins [get_pins top_clock_root/A] -location [location_of top_clock_root] \
    -buffer_name top_clock_delay_$added -net_name top_clock_delay
  estimate_parasitics -placement
  incr added
}
puts $report [format "%-10s registers from %.1f to %.1f ps mean after %d delay buffers" clk $top_arrival [mean_arrival clk] $added]

# each partition at its pin's driver
foreach entry $partitions {
  lassign $entry name master pin
  set driver [get_pins ${name}_clock_driver/A]
  set before [get_property $pin arrival_max_rise]
  set added 0
  while {[get_property $pin arrival_max_rise] + [insertion $master] < $target - $::env(ALIGN_STEP_PS) / 2.0 && $added < 60} {
    insert_buffer -buffer_cell $::env(ALIGN_BUFFER) -load_pins $driver -location [location_of ${name}_clock_driver] \
      -buffer_name ${name}_clock_delay_$added -net_name ${name}_clock_delay
    estimate_parasitics -placement
    incr added
  }
  puts $report [format "%-10s pin from %.1f to %.1f ps after %d delay buffers, own tree %.1f ps, registers at %.1f ps" \
    $name $before [get_property $pin arrival_max_rise] $added [insertion $master] [expr {[get_property $pin arrival_max_rise] + [insertion $master]}]]
}

set control_net [[$block findBTerm ctrl_clk] getNet]
set before [mean_arrival ctrl_clk]
set added 0
while {[mean_arrival ctrl_clk] < $target - $::env(ALIGN_STEP_PS) / 2.0 && $added < 60} {
  insert_buffer -buffer_cell $::env(ALIGN_BUFFER) -net [get_nets [$control_net getName]] \
    -buffer_name ctrl_clk_delay_$added -net_name ctrl_clk_delay_$added
  estimate_parasitics -placement
  incr added
}
puts $report [format "%-10s registers from %.1f to %.1f ps mean after %d delay buffers" ctrl_clk $before [mean_arrival ctrl_clk] $added]
close $report

detailed_placement
save_stage 9_tree.odb
