# Fix stage (where a level sets FIX_ROUND = 1): the last scripted ECO on the routed database,
# after the threshold swap and before fill. In one round, on the swap's database and the
# extraction of the repair stage (the swap changes no wire):
#  1. grid vias: where two V8 arrays of one supply net stand on top of each other or closer
#     than the cut spacing, the smaller goes. The top's M8 stripes over the partitions
#     (flow/pdn.tcl) reach out over the channels and overlap the core grid's M8 there, and
#     both carry arrays up to the same M9 strap on grids of their own; full pass 16's top
#     sign-off found 2,309 V8 spacing markers (57 nm) in such pairs. The two M8 shapes
#     overlap wherever their arrays meet, so the one array left joins both to M9.
#  2. port registers: the registers that sign-off's port skew counts, that is, those on
#     paths from and to the level's ports with scan chain heads included (sign-off counts
#     the paths from scan_in in every mode), are judged against their own mean clock
#     arrival at the slow corner; one later than the band less FIX_PORT_MARGIN_PS is moved
#     to a new clock buffer driven from the net ahead of its leaf buffer, beside it.
#     Full pass 16's top had reg_addr[5], reg_addr[2] and reg_wdata[4] (chain heads that the
#     ECO round's port trim left out) 56.7 ps after the mean at sign-off, behind a leaf
#     buffer whose net spans 77 um.
#  3. partition boundaries: the partitions' timing views read some paths across a boundary
#     better than flat timing does (full pass 16: setup into the filter's reg_addr pins by
#     up to 65.6 ps, hold from its slot_data pins by 19.7 ps at SS). A top register that
#     launches into a partition input with less than FIX_BOUNDARY_SETUP_PS of setup slack,
#     and is clocked later than its clock's port-register mean, is moved to an earlier
#     clock as in 2; an endpoint reached from a partition output with less than
#     FIX_BOUNDARY_HOLD_PS of hold slack at the slow corner gets delay buffers ahead of it.
#  4. edge wires: top wires and vias on a layer that a partition obstructs, within twice
#     that layer's spacing of the partition's outline, on nets that do not connect to that
#     partition, are routed again, with obstructions on that layer and on the layer above
#     along that stretch of the edge while the router runs (full pass 16's top: six M6
#     shorts where M7 wires just inside lane 0's east edge dropped to M6 in its obstruction,
#     and one M2 spacing marker 18 nm outside the filter's east edge).
# Then hold and setup repair as in an ECO round, legalisation of the new cells alone, and
# detailed routing of the nets that changed or cross a new cell.

set repair_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
if {$::env(ECO_CLOCK_DRIVER)} {
  set ::env(SIGNOFF_MODE) func
}
set report [open $out/reports/fix.txt [expr {[info exists ::env(FIX_ROUTE_RESUME)] ? "a" : "w"}]]
proc note {text} {
  puts $::report $text
  flush $::report
  puts "fix: $text"
}
proc ps {value} {
  return [format %.1f $value]
}
# Detailed routing. The router can find a pin without access beside a new cell and stop
# (DRT-1231; in the first trial of this stage on full pass 16's top,
# u_output.skid_data[123]_reg/SE, 80% into the first pass); that instance's nets then lose
# their wires, and routing begins again in a new process on the saved database, with the
# obstructions still in it, as the ECO rounds do (flow/eco.tcl).
proc fix_route {block attempt} {
  global out
  set iterations [expr {$::env(ECO_ROUTE_ITERATIONS) ne "" ? $::env(ECO_ROUTE_ITERATIONS) : $::env(ROUTE_ITERATIONS)}]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  set route_log ""
  set failed [catch {tee -variable route_log [list detailed_route -output_drc $out/reports/fix_drc.rpt \
      -droute_end_iter $iterations -verbose 1]} message]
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
  set resume 16_fix_resume[expr {$attempt + 1}].odb
  save_stage $resume
  note "routing again without the wires at [$inst getName] (no access point at $pin_name), in a new process on $resume"
  close $::report
  file delete -force $out/16_fix.odb
  exec env FIX_ROUTE_RESUME=$resume FIX_ROUTE_ATTEMPT=[expr {$attempt + 1}] \
    openroad -no_init -no_splash -exit -threads $::env(THREADS) $::env(FLOW_DIR)/fix.tcl >@ stdout 2>@ stderr &
  exit
}

# obstructions off, antennas, the edge check on the new wires, and the stage's database
proc fix_finish {block} {
  global out
  set dbu [$block getDefUnits]
  set boxes {}
  set file [open $out/reports/fix_obstructions.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line ne ""} {
      lappend boxes $line
    }
  }
  close $file
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[lsearch -exact $boxes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"] >= 0} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed != [llength $boxes]} {
    error "fix: [llength $boxes] edge obstructions were made, $removed found again"
  }
  check_antennas -report_file $out/reports/fix_antennas.txt
  set left [fix_edge_shapes $block]
  note "edge wires after routing: [llength $left] shapes"
  foreach item $left {
    lassign $item net_name layer_name inst_name edge xl yl xh yh
    note [format "  %s %s at %s's %s edge, (%.3f %.3f) to (%.3f %.3f) um" $net_name $layer_name $inst_name $edge \
      [expr {$xl / double($dbu)}] [expr {$yl / double($dbu)}] [expr {$xh / double($dbu)}] [expr {$yh / double($dbu)}]]
  }
  close $::report
  save_stage 16_fix.odb
}

proc fix_partitions {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(CTS_HELD_MASTERS) [[$inst getMaster] getName]] >= 0} {
      lappend found $inst
    }
  }
  return $found
}
proc fix_shape_layers {shape} {
  if {![$shape isVia]} {
    return [list [[$shape getTechLayer] getName]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
# a partition's obstructions on routing layers, in die coordinates
proc fix_obstructions {inst} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x0 y0
  set orient [$inst getOrient]
  set boxes {}
  foreach obs [$master getObstructions] {
    set layer [$obs getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    set xl [$obs xMin]
    set yl [$obs yMin]
    set xh [$obs xMax]
    set yh [$obs yMax]
    switch $orient {
      R0 { set box [list [expr {$x0 + $xl}] [expr {$y0 + $yl}] [expr {$x0 + $xh}] [expr {$y0 + $yh}]] }
      MY { set box [list [expr {$x0 + $width - $xh}] [expr {$y0 + $yl}] [expr {$x0 + $width - $xl}] [expr {$y0 + $yh}]] }
      MX { set box [list [expr {$x0 + $xl}] [expr {$y0 + $height - $yh}] [expr {$x0 + $xh}] [expr {$y0 + $height - $yl}]] }
      R180 { set box [list [expr {$x0 + $width - $xh}] [expr {$y0 + $height - $yh}] [expr {$x0 + $width - $xl}] [expr {$y0 + $height - $yl}]] }
      default { error "fix: [$inst getName] stands in $orient, which the edge check does not read" }
    }
    lappend boxes [list [$layer getName] [expr {2 * [$layer getSpacing]}] {*}$box]
  }
  return $boxes
}
proc fix_edge_shapes {block} {
  set parts {}
  foreach inst [fix_partitions $block] {
    foreach obstruction [fix_obstructions $inst] {
      lappend parts [list $inst {*}$obstruction]
    }
  }
  set found {}
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set connected {}
    foreach iterm [$net getITerms] {
      lappend connected [[$iterm getInst] getName]
    }
    $path_itr begin [$net getWire]
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set xl [$shape xMin]
        set yl [$shape yMin]
        set xh [$shape xMax]
        set yh [$shape yMax]
        set shape_layers [fix_shape_layers $shape]
        foreach part $parts {
          lassign $part inst obstruction_layer reach pxl pyl pxh pyh
          if {[lsearch -exact $shape_layers $obstruction_layer] < 0} {
            continue
          }
          if {[lsearch -exact $connected [$inst getName]] >= 0} {
            continue
          }
          foreach layer_name [list $obstruction_layer] {
            if {$xh + $reach <= $pxl || $xl - $reach >= $pxh || $yh + $reach <= $pyl || $yl - $reach >= $pyh} {
              continue
            }
            # the edge nearest to the shape
            set distances [list west [expr {abs($xh - $pxl)}] east [expr {abs($xl - $pxh)}] \
              south [expr {abs($yh - $pyl)}] north [expr {abs($yl - $pyh)}]]
            set edge west
            set best ""
            foreach {side distance} $distances {
              if {$best eq "" || $distance < $best} {
                set best $distance
                set edge $side
              }
            }
            lappend found [list [$net getName] $layer_name [$inst getName] $edge $xl $yl $xh $yh $pxl $pyl $pxh $pyh]
          }
        }
      }
    }
  }
  return $found
}
# a new process that only routes again, on the database that the stopped one saved
if {[info exists ::env(FIX_ROUTE_RESUME)]} {
  load_stage $::env(FIX_ROUTE_RESUME)
  file delete $out/$::env(FIX_ROUTE_RESUME)
  fix_route [ord::get_db_block] $::env(FIX_ROUTE_ATTEMPT)
  fix_finish [ord::get_db_block]
  exit
}

set fix_input $::env(FIX_INPUT)
set fix_spef $::env(FIX_SPEF)

load_stage $fix_input.odb
if {$::env(ECO_SIZING_CELLS) ne ""} {
  unset_dont_use $::env(ECO_SIZING_CELLS)
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach corner $repair_corners {
  read_spef -corner $corner $out/$fix_spef.spef
}
est::set_parasitics_src placement

note "input $fix_input.odb with $fix_spef.spef"
note "before: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps (both corners)"

# ---------------------------------------------------------------------------------------
# 1. grid vias
proc fix_via_layer {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  if {$via eq "NULL"} {
    return ""
  }
  return [[$via getBottomLayer] getName]
}
proc fix_grid_vias {block bottom_layer gap} {
  set removed 0
  set pairs 0
  foreach net_name {VDD VSS} {
    set arrays {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [fix_via_layer $box] eq $bottom_layer} {
          lappend arrays [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [expr {double([$box getDX]) * [$box getDY]}] $box]
        }
      }
    }
    set arrays [lsort -integer -index 0 $arrays]
    set gone [dict create]
    set count [llength $arrays]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $arrays $i] axl ayl axh ayh aarea abox
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $arrays $j] bxl byl bxh byh barea bbox
        if {$bxl >= $axh + $gap} {
          break
        }
        if {$byl >= $ayh + $gap || $byh + $gap <= $ayl} {
          continue
        }
        incr pairs
        set loser [expr {$aarea < $barea ? $i : $j}]
        dict set gone $loser [lindex $arrays $loser 5]
      }
    }
    dict for {index box} $gone {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  return [list $pairs $removed]
}
lassign [fix_grid_vias $block M8 [expr {round($::env(FIX_VIA_GAP_UM) * $dbu)}]] pairs removed
note "grid vias: $pairs pairs of M8 to M9 arrays of one net within $::env(FIX_VIA_GAP_UM) um; $removed arrays removed"
lassign [fix_grid_vias $block M8 [expr {round($::env(FIX_VIA_GAP_UM) * $dbu)}]] pairs removed
if {$pairs != 0} {
  error "fix: $pairs pairs of M8 to M9 arrays still within $::env(FIX_VIA_GAP_UM) um"
}

# ---------------------------------------------------------------------------------------
# nets and cells before the changes, as in an ECO round (flow/eco.tcl)
proc fix_layout_name {master_name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {_ASAP7_75t} name
  return $name
}
proc fix_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [fix_layout_name [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]"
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
    dict set before [$net getName] [fix_signature $net]
  }
}

# ---------------------------------------------------------------------------------------
# 4 (found first, on the routed wires): edge wires
set edge_shapes [fix_edge_shapes $block]
set edge_nets [lsort -unique [lmap item $edge_shapes {lindex $item 0}]]
note "edge wires: [llength $edge_shapes] shapes on [llength $edge_nets] nets within twice their layer's spacing of a partition that they do not connect to"
foreach item $edge_shapes {
  lassign $item net_name layer_name inst_name edge xl yl xh yh
  note [format "  %s %s at %s's %s edge, (%.3f %.3f) to (%.3f %.3f) um" $net_name $layer_name $inst_name $edge \
    [expr {$xl / double($dbu)}] [expr {$yl / double($dbu)}] [expr {$xh / double($dbu)}] [expr {$yh / double($dbu)}]]
}

# ---------------------------------------------------------------------------------------
# the top's layers as in the global route stage, and the incremental route begins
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
source $::env(FLOW_DIR)/grt_overflow.tcl
global_route -start_incremental {*}[grt_flags]

# ---------------------------------------------------------------------------------------
# 2 and 3: registers to an earlier clock
source $::env(FLOW_DIR)/port_trim.tcl
set band [expr {0.05 * $::env(CLOCK_PERIOD_PS)}]
set port_registers [port_trim_registers $block $::env(FIX_PORT_SKIP)]
set groups [dict create]
dict for {name inst} $port_registers {
  dict set groups [port_trim_root $inst] $name $inst
}
set means [dict create]
set late [dict create]
dict for {root insts} $groups {
  set arrivals [port_trim_arrivals $insts]
  set mean [port_trim_mean $arrivals]
  dict set means $root $mean
  set high [expr {$mean + $band - $::env(FIX_PORT_MARGIN_PS)}]
  set worst 0.0
  dict for {name inst} $insts {
    set arrival [port_trim_arrival $inst CLK]
    set worst [expr {max($worst, abs($arrival - $mean))}]
    if {$arrival > $high} {
      dict set late [$inst getName] [list $inst "port register, [ps [expr {$arrival - $mean}]] ps after the mean of $root"]
    }
  }
  note "port registers of $root: [dict size $insts], mean [ps $mean] ps at SS, farthest [ps $worst] ps from it, moved above [ps $high]"
}
# startpoints of paths into partition inputs with little setup slack
proc fix_partition_pins {block direction} {
  set pins {}
  foreach inst [fix_partitions $block] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}
set partition_inputs [fix_partition_pins $block input]
set partition_outputs [fix_partition_pins $block output]
# the paths' ends are read out before any arrival is asked for, which updates timing under them
set boundary_setup {}
foreach path [find_timing_paths -path_delay max -corner slow -to $partition_inputs -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $::env(FIX_BOUNDARY_SETUP_PS)] {
  set start [get_property $path startpoint]
  if {![get_property $start is_port]} {
    lappend boundary_setup [list [get_full_name $start] [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
foreach item $boundary_setup {
  lassign $item start_name end_name slack
  set start [get_pins $start_name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
  if {[[$inst getMaster] isBlock] || ![port_trim_is_register [[$inst getMaster] getName]]} {
    continue
  }
  set root [port_trim_root $inst]
  if {![dict exists $means $root]} {
    continue
  }
  set arrival [port_trim_arrival $inst CLK]
  if {$arrival > [dict get $means $root] + $::env(FIX_EARLY_MIN_PS) && ![dict exists $late [$inst getName]]} {
    dict set late [$inst getName] [list $inst "launches into $end_name with [ps $slack] ps of setup, clocked [ps [expr {$arrival - [dict get $means $root]}]] ps after the mean of $root"]
  }
}

# a register that moves hangs on a new buffer of its leaf buffer's master, driven from the
# net ahead of that leaf buffer and placed at the middle of the registers that it takes;
# registers of one leaf farther apart than FIX_CLOCK_REACH_UM take buffers of their own
proc fix_leaf_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set clusters [dict create]
set reach [expr {round($::env(FIX_CLOCK_REACH_UM) * $dbu)}]
dict for {name item} $late {
  lassign $item inst why
  set leaf [fix_leaf_driver $inst]
  if {$leaf eq "" || ![port_trim_is_clock_cell [[$leaf getMaster] getName]] || [string match ICG* [[$leaf getMaster] getName]]} {
    note "  $name ($why): its clock comes from no buffer, not moved"
    continue
  }
  lassign [$inst getLocation] x y
  set placed 0
  set key [$leaf getName]
  if {[dict exists $clusters $key]} {
    set list [dict get $clusters $key]
    for {set i 0} {$i < [llength $list]} {incr i} {
      lassign [lindex $list $i] cx cy members
      if {abs($cx - $x) <= $reach && abs($cy - $y) <= $reach} {
        lappend members $inst
        lset list $i [list $cx $cy $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend list [list $x $y [list $inst]]
    }
    dict set clusters $key $list
  } else {
    dict set clusters $key [list [list $x $y [list $inst]]]
  }
  note "  $name: $why; [ps [port_trim_arrival $inst CLK]] ps"
}
set moved_clock 0
set new_cells {}
dict for {leaf_name list} $clusters {
  set leaf [$block findInst $leaf_name]
  set parent [[$leaf findITerm A] getNet]
  foreach cluster $list {
    lassign $cluster cx cy members
    set x 0
    set y 0
    foreach inst $members {
      lassign [$inst getLocation] ix iy
      incr x $ix
      incr y $iy
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    incr moved_clock
    set buffer [odb::dbInst_create $block [$leaf getMaster] fix_clock_$moved_clock]
    set net [odb::dbNet_create $block fix_clock_${moved_clock}_net]
    if {$buffer eq "NULL" || $net eq "NULL"} {
      error "fix: fix_clock_$moved_clock exists"
    }
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach inst $members {
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend new_cells [$buffer getName]
    note "  fix_clock_$moved_clock ([[$leaf getMaster] getName]) from [$parent getName], ahead of $leaf_name, for [join [lmap inst $members {$inst getName}] {, }]"
  }
}
global_connect
note "registers moved to an earlier clock: [dict size $late], on $moved_clock new clock buffers"

# hold from partition outputs
proc fix_boundary_hold {outputs margin} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -corner slow -through $outputs -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set end [get_property $path endpoint]
    if {![get_property $end is_port]} {
      lappend endpoints [list [get_full_name $end] [get_property $path slack]]
    }
  }
  return $endpoints
}
set delayed 0
for {set round 1} {$round <= 3} {incr round} {
  set endpoints [fix_boundary_hold $partition_outputs $::env(FIX_BOUNDARY_HOLD_PS)]
  if {![llength $endpoints]} {
    break
  }
  foreach item $endpoints {
    lassign $item pin_name slack
    set pin [get_pins $pin_name]
    set db_pin [sta::sta_to_db_pin $pin]
    set box [[$db_pin getInst] getBBox]
    incr delayed
    insert_buffer -buffer_cell $::env(FIX_HOLD_BUFFER) -load_pins $pin \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name fix_hold_$delayed -net_name fix_hold_${delayed}_net
    lappend new_cells fix_hold_$delayed
    note "  round $round: $pin_name, [ps $slack] ps of hold at SS from a partition output: fix_hold_$delayed"
  }
}
note "boundary hold: $delayed delay buffers"

# repair as in an ECO round, against the new clock arrivals
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10 {*}$::env(ROUTE_WIRE_LIMIT)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -max_utilization $::env(PLACE_MAX_UTILIZATION) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_utilization $::env(PLACE_MAX_UTILIZATION) \
  -max_buffer_percent 30

# what the boundaries and port registers read now, on estimates for the changed nets
foreach path [find_timing_paths -path_delay max -corner slow -to $partition_inputs -group_path_count 5 -endpoint_path_count 1] {
  note "  after: setup into a partition [ps [get_property $path slack]] ps at SS, [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}
foreach path [find_timing_paths -path_delay min -corner slow -through $partition_outputs -group_path_count 5 -endpoint_path_count 1] {
  note "  after: hold from a partition [ps [get_property $path slack]] ps at SS, [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}
dict for {root insts} $groups {
  set arrivals [port_trim_arrivals $insts]
  set mean [port_trim_mean $arrivals]
  set worst 0.0
  set worst_name ""
  dict for {name inst} $insts {
    set distance [expr {abs([port_trim_arrival $inst CLK] - $mean)}]
    if {$distance > $worst} {
      set worst $distance
      set worst_name [$inst getName]
    }
  }
  note "  after: port registers of $root, mean [ps $mean] ps, farthest [ps $worst] ps from it ($worst_name)"
}

# legalise new and resized cells alone (flow/eco.tcl)
set held {}
set moved {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before_masters $name] && [fix_layout_name [dict get $before_masters $name]] eq [fix_layout_name $master]} {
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
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
note "cells new or resized: [llength $moved]"

grt_route $out/reports/congestion_fix.rpt -end_incremental

# wires that go: changed nets, nets whose M1 or M2 shapes cross a new or resized cell, and
# the edge nets
proc fix_crossing_nets {block moved} {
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
        if {[lindex [fix_shape_layers $shape] 0] ni {M1 M2}} {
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
set reroute [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [fix_signature $net]} {
    dict set reroute $name 1
  }
}
set changed [dict size $reroute]
foreach name [fix_crossing_nets $block $moved] {
  dict set reroute $name 1
}
foreach name $edge_nets {
  dict set reroute $name 1
}
note "wires of [dict size $reroute] nets go ($changed changed nets still wired, [llength $edge_nets] edge nets, the rest crossing new or resized cells)"

# obstructions along the stretches of edge that the edge nets' shapes came near, on their
# layer and the layer above, outside the partition up to twice the layer's spacing and
# inside it up to FIX_EDGE_INSIDE_UM, FIX_EDGE_SPAN_UM along the edge either side; a box
# that would meet another net's wire or via is left out
proc fix_edge_obstructions {block shapes} {
  set dbu [$block getDefUnits]
  set tech [ord::get_db_tech]
  set span [expr {round($::env(FIX_EDGE_SPAN_UM) * $dbu)}]
  set inside [expr {round($::env(FIX_EDGE_INSIDE_UM) * $dbu)}]
  set boxes {}
  foreach item $shapes {
    lassign $item net_name layer_name inst_name edge xl yl xh yh oxl oyl oxh oyh
    set layer [$tech findLayer $layer_name]
    set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
    foreach target [list $layer $above] {
      if {$target eq "NULL"} {
        continue
      }
      set outside [expr {2 * [$target getSpacing] + [$target getWidth]}]
      switch $edge {
        west { set area [list [expr {$oxl - $outside}] [expr {$yl - $span}] [expr {$oxl + $inside}] [expr {$yh + $span}]] }
        east { set area [list [expr {$oxh - $inside}] [expr {$yl - $span}] [expr {$oxh + $outside}] [expr {$yh + $span}]] }
        south { set area [list [expr {$xl - $span}] [expr {$oyl - $outside}] [expr {$xh + $span}] [expr {$oyl + $inside}]] }
        north { set area [list [expr {$xl - $span}] [expr {$oyh - $inside}] [expr {$xh + $span}] [expr {$oyh + $outside}]] }
      }
      lappend boxes [list [$target getName] {*}$area]
    }
  }
  # boxes that meet a remaining wire of another net
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set blocked [dict create]
  if {![llength $boxes]} {
    return {}
  }
  set uxl [lindex $boxes 0 1]
  set uyl [lindex $boxes 0 2]
  set uxh [lindex $boxes 0 3]
  set uyh [lindex $boxes 0 4]
  foreach item $boxes {
    lassign $item name bxl byl bxh byh
    set uxl [expr {min($uxl, $bxl)}]
    set uyl [expr {min($uyl, $byl)}]
    set uxh [expr {max($uxh, $bxh)}]
    set uyh [expr {max($uyh, $byh)}]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    $path_itr begin [$net getWire]
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape xMin] >= $uxh || [$shape xMax] <= $uxl || [$shape yMin] >= $uyh || [$shape yMax] <= $uyl} {
          continue
        }
        set layers [fix_shape_layers $shape]
        for {set i 0} {$i < [llength $boxes]} {incr i} {
          lassign [lindex $boxes $i] name bxl byl bxh byh
          if {[lsearch -exact $layers $name] >= 0 && [$shape xMin] < $bxh && [$shape xMax] > $bxl &&
              [$shape yMin] < $byh && [$shape yMax] > $byl} {
            dict set blocked $i [$net getName]
          }
        }
      }
    }
  }
  set made {}
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes $i] name bxl byl bxh byh
    if {[dict exists $blocked $i]} {
      note [format "  obstruction %s (%.3f %.3f) to (%.3f %.3f) left out: %s has a wire there" $name \
        [expr {$bxl / double($dbu)}] [expr {$byl / double($dbu)}] [expr {$bxh / double($dbu)}] [expr {$byh / double($dbu)}] [dict get $blocked $i]]
      continue
    }
    lappend made [odb::dbObstruction_create $block [$tech findLayer $name] $bxl $byl $bxh $byh]
    note [format "  obstruction %s (%.3f %.3f) to (%.3f %.3f)" $name \
      [expr {$bxl / double($dbu)}] [expr {$byl / double($dbu)}] [expr {$bxh / double($dbu)}] [expr {$byh / double($dbu)}]]
  }
  return $made
}
foreach name [dict keys $reroute] {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
set obstructions [fix_edge_obstructions $block $edge_shapes]
note "edge obstructions while the router runs: [llength $obstructions]"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
# the obstructions' boxes, for a routing process that begins again (below)
set obstruction_file [open $out/reports/fix_obstructions.txt w]
foreach obstruction $obstructions {
  set box [$obstruction getBBox]
  puts $obstruction_file "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $obstruction_file
fix_route $block 1
fix_finish $block
