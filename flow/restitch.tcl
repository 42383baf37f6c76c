# chains again once the tree is built: each stripe keeps its flops, which now follow
# each other by clock leaf, and the leaves run from the latest clock arrival to the
# earliest in bands of SCAN_LATENCY_BAND. Neighbours on one leaf see a few ps of skew
# and a step to an earlier band gains hold, so a shift path needs a hold buffer only
# between leaves of one band.

set block [ord::get_db_block]

# clock arrival at every register before the database is edited
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrival [dict create]
foreach pin [all_registers -clock_pins] {
  dict set arrival [string map {\\ {}} [get_full_name $pin]] [get_property $pin arrival_max_rise]
}

# the registers on port paths, whose clock arrivals sign-off holds near their mean: each
# chain's first and last flop are on port paths too (from scan_in and to scan_out), so where
# SCAN_END_BAND_PS is set they are picked within that band of the mean of the functional
# port registers of their clock, and nearest their port; the rest of the chain runs by band.
# Full pass 16's top began its chains on their latest leaves, and its chain heads were the
# only port registers over sign-off's port skew limit.
set end_band [expr {[info exists ::env(SCAN_END_BAND_PS)] ? $::env(SCAN_END_BAND_PS) : ""}]
set port_registers [dict create]
if {$end_band ne ""} {
  proc skipped {name} {
    foreach pattern $::env(SCAN_END_SKIP) {
      if {[string match $pattern $name]} {
        return 1
      }
    }
    return 0
  }
  set functional_inputs {}
  foreach port [all_inputs] {
    if {![skipped [get_full_name $port]]} {
      lappend functional_inputs $port
    }
  }
  set functional_outputs {}
  foreach port [all_outputs] {
    if {![skipped [get_full_name $port]]} {
      lappend functional_outputs $port
    }
  }
  set port_pins [concat \
    [get_fanout -from $functional_inputs -endpoints_only -flat] \
    [get_fanin -to $functional_outputs -startpoints_only -flat]]
  foreach pin $port_pins {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
      continue
    }
    set name [string map {\\ {}} [get_full_name $pin]]
    dict set port_registers [string range $name 0 [expr {[string last / $name] - 1}]] 1
  }
  puts "restitch: [dict size $port_registers] registers on functional port paths"
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# old chains off: scan inputs, port drivers and whatever drove only them
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    lappend flops $inst
  }
}
# only the chains of this level; at the top the partitions' chains pass through
foreach {clock first_bit last_bit} $::env(SCAN_GROUPS) {
  for {set bit $first_bit} {$bit <= $last_bit} {incr bit} {
    [$block findBTerm "scan_out\[$bit\]"] disconnect
  }
}
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst] && ![string match scan_out_inv_* [$inst getName]]} {
      continue
    }
    set net [output_net $inst]
    if {$net ne "NULL" && [loads $net] > 0} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set changed 1
  }
}
puts "restitch: $removed cells that drove only the old chains removed"

proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the port buffers went with the old chains; each scan port gets its own again
proc port_buffer {net port name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] $name]
  set box [[$block findBTerm $port] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $output
  return $output
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $bterm connect $net
  }
  return $net
}

# flops by clock domain, with the leaf net that clocks each
set domains [dict create]
foreach inst $flops {
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan flop [$inst getName] has no clock port"
  }
  dict lappend domains $clock $inst
}

# the functional port registers' mean clock arrival, by clock
set port_mean [dict create]
if {$end_band ne ""} {
  foreach {clock first_bit last_bit} $::env(SCAN_GROUPS) {
    set members [dict get $domains $clock]
    set sum 0.0
    set count 0
    foreach inst $members {
      set name [string map {\\ {}} [$inst getName]]
      if {[dict exists $port_registers $name]} {
        set sum [expr {$sum + [dict get $arrival $name/CLK]}]
        incr count
      }
    }
    if {$count == 0} {
      error "restitch: no functional port register on $clock"
    }
    dict set port_mean $clock [expr {$sum / $count}]
    puts [format "restitch: %s, %d functional port registers, mean arrival %.1f ps" $clock $count [dict get $port_mean $clock]]
  }
}

# a chain's ends: the flop within the band of the mean nearest its port, or the one nearest
# the mean where none is within it; a synchronizer's first stage ends no chain
proc scan_end {entries target band port skip} {
  global arrival
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  set best ""
  set best_key {}
  foreach entry $entries {
    lassign $entry x y inst
    set name [string map {\\ {}} [$inst getName]]
    if {$inst eq $skip || [string match *sync_stage1* $name]} {
      continue
    }
    set off [expr {abs([dict get $arrival $name/CLK] - $target)}]
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$off <= $band} {
      set key [list 0 $distance]
    } else {
      set key [list 1 $off]
    }
    if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
        ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $entry
      set best_key $key
    }
  }
  return $best
}

proc scan_ends {ordered target band bit} {
  global arrival
  set head [scan_end $ordered $target $band "scan_in\[$bit\]" ""]
  set tail [scan_end $ordered $target $band "scan_out\[$bit\]" [lindex $head 2]]
  set middle {}
  foreach entry $ordered {
    if {[lindex $entry 2] ne [lindex $head 2] && [lindex $entry 2] ne [lindex $tail 2]} {
      lappend middle $entry
    }
  }
  foreach {end entry} [list head $head tail $tail] {
    set name [string map {\\ {}} [[lindex $entry 2] getName]]
    puts [format "restitch: chain %d %s %s at %.1f ps, %+.1f ps from the mean" $bit $end $name \
      [dict get $arrival $name/CLK] [expr {[dict get $arrival $name/CLK] - $target}]]
  }
  return [concat [list $head] $middle [list $tail]]
}

set chain_report [open $out/reports/scan_chains.txt w]
puts $chain_report [format "%-6s %-10s %6s %6s  %s" chain clock flops leaves "first .. last"]
foreach {clock first_bit last_bit} $::env(SCAN_GROUPS) {
  set flops [dict get $domains $clock]
  set chains [expr {$last_bit - $first_bit + 1}]
  set length [expr {int(ceil([llength $flops] / double($chains)))}]

  # the stripes of the first stitch, by x
  set by_x {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend by_x [list $x $y $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bit [expr {$first_bit + $chain}]
    set stripe [lrange $by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

    # leaves by band, latest first, and by mean height in a band; flops in each leaf
    # from south to north
    set leaves [dict create]
    foreach entry $stripe {
      set leaf [[[lindex $entry 2] findITerm CLK] getNet]
      dict lappend leaves [$leaf getName] $entry
    }
    set ranked {}
    set latest 0.0
    dict for {leaf entries} $leaves {
      set height 0
      set latency 0.0
      foreach entry $entries {
        incr height [lindex $entry 1]
        set pin [string map {\\ {}} "[[lindex $entry 2] getName]/CLK"]
        if {![dict exists $arrival $pin]} {
          error "no clock arrival at $pin"
        }
        set latency [expr {$latency + [dict get $arrival $pin]}]
      }
      set latency [expr {$latency / [llength $entries]}]
      set latest [expr {max($latest, $latency)}]
      lappend ranked [list $latency [expr {$height / [llength $entries]}] $leaf]
    }
    puts [format "restitch: chain %d, %d leaves, latest %.1f ps" $bit [dict size $leaves] $latest]
    set banded {}
    foreach item $ranked {
      lassign $item latency height leaf
      lappend banded [list [expr {int(($latest - $latency) / $::env(SCAN_LATENCY_BAND))}] $height $leaf]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $banded]] {
      lappend ordered {*}[lsort -integer -index 1 [dict get $leaves [lindex $item 2]]]
    }

    if {$end_band ne ""} {
      set ordered [scan_ends $ordered [dict get $port_mean $clock] $end_band $bit]
    }

    set net [port_buffer [port_net "scan_in\[$bit\]"] "scan_in\[$bit\]" scan_in_buffer_$bit]
    foreach entry $ordered {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $net
      }
    }

    # an odd chain gets an inverter so that the port shifts true data
    set last [lindex $ordered end 2]
    if {[llength $ordered] % 2} {
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_INVERTER)] scan_out_inv_$bit]
      lassign [$last getLocation] x y
      $inverter setLocation $x $y
      $inverter setPlacementStatus PLACED
      [$inverter findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_out_$bit"]
      [$inverter findITerm Y] connect $net
    }
    [$block findBTerm "scan_out\[$bit\]"] connect [port_buffer $net "scan_out\[$bit\]" scan_out_buffer_$bit]
    puts $chain_report [format "%-6d %-10s %6d %6d  %s .. %s" $bit $clock [llength $ordered] [dict size $leaves] \
      [[lindex $ordered 0 2] getName] [$last getName]]
  }
}
close $chain_report
global_connect
