set repair_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl

# timed as sign-off times the level, with the clock port's driving cell where the SDC has one
if {$::env(ECO_CLOCK_DRIVER)} {
  set ::env(SIGNOFF_MODE) func
}

# a round reads a routed database and its extraction; the second round reads the first's
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "11_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "12_eco"}]
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}]
# cells that a round adds are named after it from the second round on, since a second
# round meets the first one's cells
set split_prefix [expr {$eco_name eq "eco" ? "" : "${eco_name}_"}]
# The router can find a pin of a net whose wires stand without access, and then stops
# (DRT-1231); that instance's nets lose their wires too, and the router starts again, in a
# new process on the saved database. In the same session the second attempt began with the
# first one's markers: the lane's second round of full pass 9 stopped 30% into its first
# pass with 4,339 markers, began again with those 4,339 and stood at 4,378 after 12 passes
# (its first round stopped before any marker and converged).
proc eco_detailed_route {block attempt} {
  global out eco_name eco_output
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  # keep-out strips along the partitions' edges while the router runs (flow/keepout.tcl)
  set keepout {}
  if {$::env(ROUTE_KEEPOUT) ne ""} {
    source $::env(FLOW_DIR)/keepout.tcl
    set keepout [keepout_add $::env(ROUTE_KEEPOUT)]
  }
  # strips of one layer along the partitions' west and east sides (flow/keepout.tcl)
  if {[info exists ::env(ROUTE_EDGE_STRIPS)] && $::env(ROUTE_EDGE_STRIPS) ne ""} {
    source $::env(FLOW_DIR)/keepout.tcl
    lappend keepout {*}[edge_strips_add {*}$::env(ROUTE_EDGE_STRIPS)]
  }
  set iterations [expr {$::env(ECO_ROUTE_ITERATIONS) ne "" ? $::env(ECO_ROUTE_ITERATIONS) : $::env(ROUTE_ITERATIONS)}]
  set route_log ""
  set failed [catch {tee -variable route_log [list detailed_route -output_drc $out/reports/${eco_name}_drc.rpt \
      -droute_end_iter $iterations -verbose 1]} message]
  if {[llength $keepout]} {
    keepout_remove $keepout
  }
  if {!$failed} {
    return
  }
  if {$attempt >= 10 || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} "$route_log $message" -> inst_name pin_name]} {
    error $message
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error $message
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set resume ${eco_output}_resume[expr {$attempt + 1}].odb
  save_stage $resume
  puts "eco: routing again without the wires at [$inst getName], in a new process on $resume"
  # This process leaves as soon as the new one starts: waiting, it held its 11.7 GB beside
  # the new one's and was killed for memory. The new one writes to the same log, which
  # keeps the stage open until it ends, and it alone writes the round's database.
  file delete -force $out/$eco_output.odb
  exec env ECO_ROUTE_RESUME=$resume ECO_ROUTE_ATTEMPT=[expr {$attempt + 1}] \
    openroad -no_init -no_splash -exit -threads $::env(THREADS) $::env(FLOW_DIR)/eco.tcl >@ stdout 2>@ stderr &
  exit
}

# a new process that only routes again, on the database that the stopped one saved
if {[info exists ::env(ECO_ROUTE_RESUME)]} {
  load_stage $::env(ECO_ROUTE_RESUME)
  file delete $out/$::env(ECO_ROUTE_RESUME)
  eco_detailed_route [ord::get_db_block] $::env(ECO_ROUTE_ATTEMPT)
  check_antennas -report_file $out/reports/${eco_name}_antennas.txt
  save_stage $eco_output.odb
  exit
}

load_stage $eco_input.odb
# cells that the stages before keep out of use and the ECO may size to (a level that sizes
# them from the tree on has them in LATE_SIZING_CELLS)
if {$::env(ECO_SIZING_CELLS) ne ""} {
  unset_dont_use $::env(ECO_SIZING_CELLS)
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner $repair_corners {
  read_spef -corner $corner $out/$eco_input.spef
}
# nets that repair changes get placement estimates: with no source named, the tool timed
# them with no wire at all (EST-0027), and repair's estimate came out optimistic
est::set_parasitics_src placement

set timing $out/reports/${eco_name}_timing.txt
tee -file $timing {puts "extracted, before repair"}
tee -append -file $timing {report_worst_slack -max -digits 1}
tee -append -file $timing {report_worst_slack -min -digits 1}
tee -append -file $timing {report_tns -digits 1}
tee -append -file $timing {report_check_types -max_slew -max_capacitance -max_fanout}

# each net's pins, their cells and places, to find what repair and legalization touch
# a master's layout: its name without the threshold flavour, since the kit's flavours of a
# cell share footprint and pins and differ only in their implant layers, so that a cell
# that repair only swaps to another flavour keeps its place and its wires (where
# ECO_KEEP_FLAVOUR is 1; with 0 such a cell moves and its nets are routed again)
proc layout_name {master_name} {
  if {$::env(ECO_KEEP_FLAVOUR) == 0} {
    return $master_name
  }
  if {$::env(ECO_KEEP_FLAVOUR) != 1} {
    error "ECO_KEEP_FLAVOUR is '$::env(ECO_KEEP_FLAVOUR)', not 0 or 1"
  }
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {_ASAP7_75t} name
  return $name
}
proc signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [layout_name [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_masters [dict create]
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [signature $net]
  }
}

# the top's layers as in the global route stage
if {$::env(ROUTE_SHADOW_LAYER) ne ""} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ROUTE_SHADOW_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(ROUTE_SHADOW_LAYER)
  foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_global_routing_layer_adjustment $::env(ROUTE_SHADOW_LAYER) 1.0
}
source $::env(FLOW_DIR)/edge_band.tcl
edge_band_apply

# repair on the extracted wires
source $::env(FLOW_DIR)/grt_overflow.tcl
global_route -start_incremental {*}[grt_flags]
# the side trim and the port trim come after the incremental route has started, so that
# the nets that they add get guides (full pass 13: a port trim ahead of it left a delay
# net of the lane with neither guides nor wires)
# clock sides again, on the extracted wires
# the tree stage aligns the two sides of the divider on placement estimates, and routing can
# turn the order round (full pass 7: the west side 20 ps early at placement got a delay
# buffer and came out 35 ps late on its wires), so the first round removes the side delay
# buffers and delays the earlier side again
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
proc unbuffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
if {$eco_name eq "eco" && $::env(CTS_SIDES_MASTER) ne ""} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CTS_SIDES_MASTER)} {
      set box [$inst getBBox]
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set sides_report [open $out/reports/${eco_name}_clock_sides.txt w]
  foreach clock $::env(CTS_SIDES_CLOCKS) {
    set west [side_arrival $clock west $middle]
    set east [side_arrival $clock east $middle]
    if {$west < 0 || $east < 0} {
      continue
    }
    set delays {}
    foreach inst [$block getInsts] {
      if {[string match ${clock}_west_delay_* [$inst getName]] || [string match ${clock}_east_delay_* [$inst getName]]} {
        lappend delays $inst
      }
    }
    foreach inst $delays {
      unbuffer $inst
    }
    set west_bare [side_arrival $clock west $middle]
    set east_bare [side_arrival $clock east $middle]
    set early [expr {$west_bare < $east_bare ? "west" : "east"}]
    set late [expr {max($west_bare, $east_bare)}]
    set box [[$block findInst ${clock}_$early] getBBox]
    # a buffer that leaves the sides farther apart than before comes out again
    set added 0
    while {$added < 20} {
      set gap [expr {$late - [side_arrival $clock $early $middle]}]
      if {$gap <= $::env(ALIGN_STEP_PS) / 2.0} {
        break
      }
      insert_buffer -buffer_cell $::env(ALIGN_BUFFER) -load_pins [get_pins ${clock}_$early/A] \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
        -buffer_name ${clock}_${early}_trim_$added -net_name ${clock}_${early}_trim_$added
      if {abs($late - [side_arrival $clock $early $middle]) > $gap} {
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins ${clock}_$early/A]] -filter "direction==output"]
        set inserted [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {![string match ${clock}_${early}_trim_* [$inserted getName]]} {
          error "side trim: the buffer before ${clock}_$early is not the one inserted"
        }
        unbuffer $inserted
        break
      }
      incr added
    }
    puts $sides_report [format "%s west %.1f ps, east %.1f ps mean with %d side delay buffers; %.1f and %.1f without; %s delayed by %d buffers to %.1f ps" \
      $clock $west $east [llength $delays] $west_bare $east_bare $early $added [side_arrival $clock $early $middle]]
  }
  close $sides_report
}

# port registers' clock arrivals pulled into sign-off's band (5% of the period on ASAP7), in
# the round that a level names (flow/port_trim.tcl)
if {[info exists ::env(PORT_TRIM_ROUND)] && $::env(PORT_TRIM_ROUND) eq $eco_name} {
  source $::env(FLOW_DIR)/port_trim.tcl
  lassign [port_trim $block [expr {0.05 * $::env(CLOCK_PERIOD_PS)}] $::env(PORT_TRIM_PS) $::env(PORT_TRIM_SKIP) \
    $out/reports/${eco_name}_port_trim.txt] removed sized delayed
  puts "port trim: $removed delay buffers removed, $sized clock gates sized up, $delayed delay buffers added"
}

# the tree's clock gate clones load scan_en, which repair leaves alone under case analysis
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10 {*}$::env(ROUTE_WIRE_LIMIT)

# split nets still over the slew limit
# repair rebuilds a net on a Steiner estimate, which can be far shorter than its route, so
# a net that stays over the limit on its extracted wire gets a buffer halfway from its
# driver to the loads over the limit, or beside the driver for all its loads when the
# driver's own pin is over
proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc split_slow_nets {block master first beside_driver} {
  set splits $first
  sta::with_output_to_variable slew_report {report_check_types -max_slew -violators}
  set slow_pins [dict create]
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set slash [string last / $pin_name]
    set inst_name [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    }
    if {$inst eq "NULL"} {
      puts "slew split: $pin_name not found"
      continue
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
      # a bus pin of a macro comes escaped in the report (full pass 9's lane, second round)
      set iterm [$inst findITerm [string map {\\[ [ \\] ]} [string range $pin_name [expr {$slash + 1}] end]]]
    }
    if {$iterm eq "NULL"} {
      error "slew split: no pin [string range $pin_name [expr {$slash + 1}] end] on [$inst getName]"
    }
    if {[$iterm getNet] ne "NULL"} {
      dict lappend slow_pins [[$iterm getNet] getName] $iterm
    }
  }
  dict for {net_name iterms} $slow_pins {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      puts "slew split: $net_name has no cell driver"
      continue
    }
    lassign [pin_location $driver] driver_x driver_y
    set loads {}
    foreach iterm [lsort -unique $iterms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$beside_driver || [lsearch -exact $iterms $driver] >= 0} {
      set loads {}
    }
    if {[llength $loads]} {
      set x 0
      set y 0
      foreach iterm $loads {
        lassign [pin_location $iterm] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      set x [expr {($driver_x + $x / [llength $loads]) / 2}]
      set y [expr {($driver_y + $y / [llength $loads]) / 2}]
    } else {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      set x $driver_x
      set y $driver_y
    }
    incr splits
    set buffer [odb::dbInst_create $block $master ${::split_prefix}slew_split_$splits]
    set split_net [odb::dbNet_create $block ${::split_prefix}slew_split_${splits}_net]
    if {$buffer eq "NULL" || $split_net eq "NULL"} {
      error "slew split: ${::split_prefix}slew_split_$splits exists"
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $split_net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $split_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "slew split: $net_name, [llength $loads] loads on [$buffer getName]"
  }
  return $splits
}
set split_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
# a net still over after the first pass has a driver too weak for its wire, so the second
# pass puts its buffer beside the driver
set splits [split_slow_nets $block $split_master 0 0]
set splits [split_slow_nets $block $split_master $splits 1]
puts "slew split: $splits nets"
if {$::env(ECO_CLOCK_SLEW_PS) ne ""} {
  source $::env(FLOW_DIR)/clock_split.tcl
  puts "clock split: [clock_split $block $::env(ECO_CLOCK_SLEW_PS) $out/reports/${eco_name}_clock_split.txt] leaves"
}
global_connect
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -max_utilization $::env(PLACE_MAX_UTILIZATION) -repair_tns 100
if {$::env(ROUTE_HOLD_REPAIR)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_utilization $::env(PLACE_MAX_UTILIZATION) \
    -max_buffer_percent 30
} else {
  puts "hold repair skipped (ROUTE_HOLD_REPAIR = 0)"
}
# only new and resized cells move while the rest, and cells that only changed flavour, stay
# where they were routed; the moved ones
# keep a site from their neighbours, whose pins the router reached with the old
# neighbours in place and can find without access otherwise
set held {}
set moved {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before_masters $name] && [layout_name [dict get $before_masters $name]] eq [layout_name $master]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    } else {
      lappend moved $name
    }
  }
}
if {[llength $moved]} {
  set_placement_padding -instances [get_cells $moved] -left 1 -right 1
}
detailed_placement {*}$::env(LEGALIZE_ARGS)
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# nets whose pins, cells or places changed
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [signature $net]} {
    incr rerouted
  }
}
puts "eco: $rerouted nets changed"
if {$rerouted == 0} {
  # the input's routing stands, and so do its markers, which the repair stage reads
  file copy -force $out/reports/[dict get {11_route route 12_eco eco} $eco_input]_drc.rpt \
    $out/reports/${eco_name}_drc.rpt
  save_stage $eco_output.odb
  exit
}

# the router works from the updated guides; with ECO_REROUTE = all every signal wire
# goes and the router starts again (full pass 8: 80 minutes for the lane's round); with
# touched, the wires of changed nets go, and so do the wires of any net whose M1 or M2
# shapes or V1 and V2 vias cross a new or resized cell, since the router did not clear
# the shorts where new cells landed on routed wires (the first full pass: 54 to 249 shorts
# after 20 passes when only changed nets were routed again)
grt_route $out/reports/congestion_$eco_name.rpt -end_incremental
proc crossing_nets {block moved} {
  set bin 4000
  set margin 40
  set cells [dict create]
  foreach name $moved {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set xl [expr {[$box xMin] - $margin}]
    set yl [expr {[$box yMin] - $margin}]
    set xh [expr {[$box xMax] + $margin}]
    set yh [expr {[$box yMax] + $margin}]
    for {set bx [expr {$xl / $bin}]} {$bx <= $xh / $bin} {incr bx} {
      for {set by [expr {$yl / $bin}]} {$by <= $yh / $bin} {incr by} {
        dict lappend cells "$bx,$by" [list $xl $yl $xh $yh]
      }
    }
  }
  set layers {M1 M2}
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set hit 0
    $path_itr begin [$net getWire]
    while {!$hit && [$path_itr getNextPath $path]} {
      while {!$hit && [$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {$via eq "NULL" || [lsearch -exact $layers [[$via getBottomLayer] getName]] < 0} {
            continue
          }
        } elseif {[lsearch -exact $layers [[$shape getTechLayer] getName]] < 0} {
          continue
        }
        set xl [$shape xMin]
        set yl [$shape yMin]
        set xh [$shape xMax]
        set yh [$shape yMax]
        for {set bx [expr {$xl / $bin}]} {!$hit && $bx <= $xh / $bin} {incr bx} {
          for {set by [expr {$yl / $bin}]} {!$hit && $by <= $yh / $bin} {incr by} {
            if {![dict exists $cells "$bx,$by"]} {
              continue
            }
            foreach cell [dict get $cells "$bx,$by"] {
              lassign $cell cxl cyl cxh cyh
              if {$xl < $cxh && $xh > $cxl && $yl < $cyh && $yh > $cyl} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  return $found
}
# the incremental global route has already taken the wires of the nets that it routed again
set reroute [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {$::env(ECO_REROUTE) eq "all" || ![dict exists $before $name] || [dict get $before $name] ne [signature $net]} {
    dict set reroute $name 1
  }
}
if {$::env(ECO_REROUTE) eq "touched"} {
  set changed_wires [dict size $reroute]
  foreach name [crossing_nets $block $moved] {
    dict set reroute $name 1
  }
  puts "eco: wires of [dict size $reroute] nets go ($changed_wires changed nets still wired, the rest crossing [llength $moved] new or resized cells)"
} elseif {$::env(ECO_REROUTE) ne "all"} {
  error "ECO_REROUTE is '$::env(ECO_REROUTE)', not all or touched"
}
foreach name [dict keys $reroute] {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
eco_detailed_route $block 1
check_antennas -report_file $out/reports/${eco_name}_antennas.txt

save_stage $eco_output.odb
