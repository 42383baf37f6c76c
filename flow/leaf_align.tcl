# Clock leaves aligned on global-route wires (top level).
#
# The tree builder balances the top's tree on straight-line wire estimates, but no top
# layer crosses the filter east to west, so every branch east of it detours through the
# south strip once routed. On the full pass 2 top, branches that had been balanced after
# the tree stood up to 250 ps apart on global-route wires, and hold repair met 7,004
# endpoints at up to -295 ps. Here each leaf (the cell that drives register clock pins,
# or a partition's clock driver) is measured at SS on global-route wires, and delay
# buffers go ahead of the early ones, so that every leaf's registers reach the latest
# leaf's mean arrival. Sourced by the route stage after global routing, with the
# estimate made from that routing; the caller reroutes the new nets incrementally.
#
# Needs ALIGN_BUFFER, ALIGN_STEP_PS, CTS_HELD_MASTERS, CTS_HELD_PIN, BLOCK_SLOW_LIBS and
# LEAF_ALIGN_MAX_BUFFERS.

# a partition's own insertion delay, from its slow view
proc leaf_align_insertion {master} {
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

proc leaf_align_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return CLK
  }
  return A
}

# groups: driver name -> list of register clock pins; partitions apart
proc leaf_align_groups {} {
  set groups [dict create]
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock_pins -clock $clock] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[lsearch -exact $::env(CTS_HELD_MASTERS) $cell] >= 0} {
        continue
      }
      set net [get_nets -of_objects $pin]
      set driver ""
      foreach candidate [get_pins -of_objects $net -filter "direction == output"] {
        set driver [get_property [get_cells -of_objects $candidate] full_name]
      }
      if {$driver eq ""} {
        continue
      }
      dict lappend groups $driver $pin
    }
  }
  return $groups
}

proc leaf_align_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# arrival of each leaf's registers: register leaves, then partitions at their own view's
# insertion delay behind the pin
proc leaf_align_arrivals {} {
  set arrivals {}
  dict for {driver pins} [leaf_align_groups] {
    lappend arrivals [list $driver [leaf_align_mean $pins] [llength $pins]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $::env(CTS_HELD_MASTERS) $master] < 0} {
      continue
    }
    set name [$inst getName]
    set pin [get_pins $name/$::env(CTS_HELD_PIN)]
    lappend arrivals [list ${name}_clock_driver [expr {[get_property $pin arrival_max_rise] + [leaf_align_insertion $master]}] 1]
  }
  return $arrivals
}

proc leaf_align_spread {arrivals} {
  set values {}
  foreach entry $arrivals {
    lappend values [lindex $entry 1]
  }
  set values [lsort -real $values]
  return [list [lindex $values 0] [lindex $values end]]
}

proc leaf_align {report_file} {
  set block [ord::get_db_block]
  set arrivals [leaf_align_arrivals]
  lassign [leaf_align_spread $arrivals] earliest latest
  set target $latest
  set report [open $report_file w]
  puts $report [format "leaves %d at SS on global-route wires: earliest %.1f ps, latest %.1f ps; target %.1f ps" \
    [llength $arrivals] $earliest $latest $target]
  set step $::env(ALIGN_STEP_PS)
  set buffer_master [[ord::get_db] findMaster $::env(ALIGN_BUFFER)]
  set total 0
  set index 0
  foreach entry [lsort -real -index 1 $arrivals] {
    lassign $entry driver mean count
    set needed [expr {int(floor(($target - $mean) / $step + 0.5))}]
    if {$needed <= 0} {
      continue
    }
    if {$total + $needed > $::env(LEAF_ALIGN_MAX_BUFFERS)} {
      puts $report [format "stopped at %d buffers, the limit; leaf %s at %.1f ps left" $total $driver $mean]
      break
    }
    # the chain is built in the database, since insert_buffer crashed the legalizer in
    # a session that had run pin access and global routing
    # the timer's names drop the database's escapes before brackets
    set inst [$block findInst $driver]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\[ \\[ \] \\]} $driver]]
    }
    if {$inst eq "NULL"} {
      error "leaf_align: no instance $driver in the database"
    }
    set input [$inst findITerm [leaf_align_input $inst]]
    set source [$input getNet]
    set location [$inst getLocation]
    $input disconnect
    set feed $source
    for {set i 0} {$i < $needed} {incr i} {
      set buffer [odb::dbInst_create $block $buffer_master leaf_delay_${index}_$i]
      set net [odb::dbNet_create $block leaf_delay_net_${index}_$i]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $buffer setLocation [lindex $location 0] [lindex $location 1]
      $buffer setPlacementStatus PLACED
      set feed $net
    }
    $input connect $feed
    puts $report [format "%-70s %4d registers at %6.1f ps, %2d delay buffers" $driver $count $mean $needed]
    incr total $needed
    incr index
  }
  puts $report "$total delay buffers ahead of $index leaves"
  global_connect
  close $report
  return $total
}

proc leaf_align_check {report_file} {
  lassign [leaf_align_spread [leaf_align_arrivals]] earliest latest
  set report [open $report_file a]
  puts $report [format "after alignment and global routing again: earliest %.1f ps, latest %.1f ps" $earliest $latest]
  close $report
}
