# clock leaves over the slew limit on extracted wires: a leaf that the tree clustered over
# a wide span leaves its far registers on a long, loaded wire (full pass 7's lane: registers
# 17 to 25 um from their BUFx8 at 92.8 ps of clock slew at TT against 60 ps, with the
# buffer's own pin at 58 ps at SS). Each such leaf's driver gets a twin of the same cell
# on the same inputs, so that the moved registers keep the tree's depth; the twin stands
# at the middle of the registers over the limit and drives them, or the farther half of
# the leaf where the driver's own pin or half of its loads are over.
proc clock_split {block limit report} {
  set slow [dict create]
  set sta_nets [dict create]
  set pins 0
  foreach pin [get_pins -hierarchical */CLK] {
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      error "clock split: no slew at [get_full_name $pin]"
    }
    if {$slew <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      error "clock split: [get_full_name $pin] not found in the database"
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict lappend slow [$net getName] $iterm
      dict set sta_nets [$net getName] [get_nets -of_objects $pin]
    }
  }
  set fh [open $report w]
  puts $fh [format "clock pins read: %d; over %.1f ps: %d on %d nets" $pins $limit \
    [llength [concat {*}[dict values $slow]]] [dict size $slow]]
  set splits 0
  dict for {net_name slow_loads} $slow {
    set net [$block findNet $net_name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < 2} {
      puts $fh "$net_name: no cell driver or a single load, left"
      continue
    }
    set driver_inst [$driver getInst]
    set driver_slew [get_property [get_pins -of_objects [dict get $sta_nets $net_name] -filter "direction==output"] slew_max]
    set box [$driver_inst getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$driver_slew > $limit || 2 * [llength $slow_loads] >= [llength $loads]} {
      set by_distance {}
      foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $dx) + abs(([$box yMin] + [$box yMax]) / 2 - $dy)}]
        lappend by_distance [list $iterm $distance]
      }
      set by_distance [lsort -integer -decreasing -index 1 $by_distance]
      set moved {}
      foreach item [lrange $by_distance 0 [expr {[llength $loads] / 2 - 1}]] {
        lappend moved [lindex $item 0]
      }
      set why [format "driver at %.1f ps, %d of %d loads over; the farther %d" $driver_slew \
        [llength $slow_loads] [llength $loads] [llength $moved]]
    } else {
      set moved $slow_loads
      set why [format "driver at %.1f ps, %d of %d loads over" $driver_slew [llength $slow_loads] [llength $loads]]
    }
    set x 0
    set y 0
    foreach iterm $moved {
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    incr splits
    set twin [odb::dbInst_create $block [$driver_inst getMaster] ${::split_prefix}clock_split_$splits]
    set twin_net [odb::dbNet_create $block ${::split_prefix}clock_split_${splits}_net]
    if {$twin eq "NULL" || $twin_net eq "NULL"} {
      error "clock split: ${::split_prefix}clock_split_$splits exists"
    }
    $twin_net setSigType CLOCK
    foreach iterm [$driver_inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$twin findITerm $name] connect [$iterm getNet]
      } elseif {$iterm eq $driver} {
        [$twin findITerm $name] connect $twin_net
      }
    }
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
    $twin setPlacementStatus PLACED
    puts $fh "$net_name ([[$driver_inst getMaster] getName] [$driver_inst getName]): $why, moved to [$twin getName]"
  }
  close $fh
  return $splits
}
