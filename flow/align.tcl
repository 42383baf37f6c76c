# the partitions' pins and the control clock to the registers' mean insertion delay:
# a partition's registers then sit at its pin's arrival plus its own tree, and the
# control registers beside the core ones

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

set target [mean_arrival clk]
set report [open $out/reports/clock_alignment.txt w]
puts $report [format "clk registers of the top: mean arrival %.1f ps at SS" $target]

foreach entry $held_pins {
  set iterm [lindex $entry 0]
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set pin [get_pins $name/$::env(CTS_HELD_PIN)]
  set wanted [expr {$target - [insertion $master]}]
  lassign [$iterm getAvgXY] found x y
  set added 0
  while {[get_property $pin arrival_max_rise] < $wanted - $::env(ALIGN_STEP_PS) / 2.0 && $added < 60} {
    insert_buffer -buffer_cell $::env(ALIGN_BUFFER) -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${name}_clock_delay_$added -net_name ${name}_clock_delay
    estimate_parasitics -placement
    incr added
  }
  puts $report [format "%-10s pin %.1f ps after %d delay buffers, own tree %.1f ps, registers at %.1f ps" \
    $name [get_property $pin arrival_max_rise] $added [insertion $master] [expr {[get_property $pin arrival_max_rise] + [insertion $master]}]]
}

set control_net [[$block findBTerm ctrl_clk] getNet]
set added 0
while {[mean_arrival ctrl_clk] < $target - $::env(ALIGN_STEP_PS) / 2.0 && $added < 60} {
  insert_buffer -buffer_cell $::env(ALIGN_BUFFER) -net [get_nets [$control_net getName]] \
    -buffer_name ctrl_clk_delay_$added -net_name ctrl_clk_delay_$added
  estimate_parasitics -placement
  incr added
}
puts $report [format "ctrl_clk registers: mean arrival %.1f ps after %d delay buffers" [mean_arrival ctrl_clk] $added]
close $report

detailed_placement
save_stage 9_tree.odb
