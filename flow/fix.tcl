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
#     partition, are routed again (full pass 16's top: six M6 shorts where M7 wires just
#     inside lane 0's east edge dropped to M6 in its obstruction, and one M2 spacing marker
#     18 nm outside the filter's east edge). While the router runs, M7 and M6 are closed
#     along each partition's whole west and east sides (strips, below), and local boxes
#     stand at edge shapes of other layers; the edge nets' cells and the new cells move off
#     those sides (fix_edge_clear).
# Then hold and setup repair as in an ECO round, legalisation of the new and moved cells
# alone, and detailed routing of the nets that changed or cross a new cell. A second pass,
# in a process of its own after an extraction of that routed database, repairs hold on the
# extracted wires (FIX_PASS = post, below); the Makefile runs the three processes.

set repair_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
if {$::env(ECO_CLOCK_DRIVER)} {
  set ::env(SIGNOFF_MODE) func
}
set report [open $out/reports/fix.txt [expr {[info exists ::env(FIX_ROUTE_RESUME)] || [info exists ::env(FIX_PASS)] ? "a" : "w"}]]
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
proc fix_setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
proc fix_route {block attempt} {
  global out
  set name [fix_setting FIX_NAME fix]
  set output [fix_setting FIX_OUTPUT 16_fix]
  set iterations [expr {$::env(ECO_ROUTE_ITERATIONS) ne "" ? $::env(ECO_ROUTE_ITERATIONS) : $::env(ROUTE_ITERATIONS)}]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  set route_log ""
  set failed [catch {tee -variable route_log [list detailed_route -output_drc $out/reports/${name}_drc.rpt \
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
  set resume ${output}_resume[expr {$attempt + 1}].odb
  save_stage $resume
  note "routing again without the wires at [$inst getName] (no access point at $pin_name), in a new process on $resume"
  close $::report
  file delete -force $out/$output.odb
  exec env FIX_ROUTE_RESUME=$resume FIX_ROUTE_ATTEMPT=[expr {$attempt + 1}] \
    openroad -no_init -no_splash -exit -threads $::env(THREADS) $::env(FLOW_DIR)/fix.tcl >@ stdout 2>@ stderr &
  exit
}

# obstructions off, antennas, the edge check on the new wires, and the pass's database
proc fix_finish {block} {
  global out
  set name [fix_setting FIX_NAME fix]
  set output [fix_setting FIX_OUTPUT 16_fix]
  set dbu [$block getDefUnits]
  set boxes {}
  set file [open $out/reports/fix_obstructions.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line ne ""} {
      lappend boxes $line
    }
  }
  close $file
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[lsearch -exact $boxes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"] >= 0} {
      odb::dbObstruction_destroy $obstruction
      incr found
    }
  }
  if {$found != [llength $boxes]} {
    error "fix: [llength $boxes] edge obstructions were made, $found found again"
  }
  note "edge obstructions removed: $found"
  check_antennas -report_file $out/reports/${name}_antennas.txt
  set left [fix_edge_shapes $block]
  note "edge wires after routing: [llength $left] shapes"
  foreach item $left {
    lassign $item net_name layer_name inst_name edge xl yl xh yh
    note [format "  %s %s at %s's %s edge, (%.3f %.3f) to (%.3f %.3f) um" $net_name $layer_name $inst_name $edge \
      [expr {$xl / double($dbu)}] [expr {$yl / double($dbu)}] [expr {$xh / double($dbu)}] [expr {$yh / double($dbu)}]]
  }
  close $::report
  save_stage $output.odb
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
# legalise new and resized cells alone (flow/eco.tcl)
proc fix_legalize {block before_masters {free {}}} {
  set held {}
  set moved {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[dict exists $before_masters $name] && [fix_layout_name [dict get $before_masters $name]] eq [fix_layout_name $master] &&
          [lsearch -exact $free $name] < 0} {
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
  return $moved
}
# Cells off the partitions' west and east edges. Every net that the router left in a
# partition's obstruction in the stage's runs on full pass 16's top (the first trial and the
# first run with the strips below) had a pin on a cell in the channel within 2 um of lane 0's
# east edge (x 199.53 to 200.9 um, the edge at 198.342), under the core grid's first pair of
# M5 rails (199.50 to 199.81 um): its vias up to M7 then had room only on the partition's
# side. The edge nets' cells and the stage's new cells that stand within FIX_EDGE_CLEAR_UM
# of such an edge, beside the partition, move out to that distance before legalisation.
proc fix_net_cells {block net_names} {
  set names {}
  foreach net_name $net_names {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]
    }
  }
  return $names
}
proc fix_post_hold_names {count} {
  set names {}
  for {set i 1} {$i <= $count} {incr i} {
    lappend names fix_post_hold_$i
  }
  return $names
}
# the global route's incremental end already takes the wires of the nets that it routed
# again, among them those of moved cells
proc fix_destroy_wires {block names} {
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
proc fix_edge_clear {block names} {
  set clear [expr {round($::env(FIX_EDGE_CLEAR_UM) * [$block getDefUnits])}]
  set parts {}
  foreach inst [fix_partitions $block] {
    set box [$inst getBBox]
    lappend parts [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set moved {}
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED}} {
      continue
    }
    set box [$inst getBBox]
    foreach part $parts {
      lassign $part part_name pxl pyl pxh pyh
      if {[$box yMax] <= $pyl || [$box yMin] >= $pyh} {
        continue
      }
      set x ""
      if {[$box xMin] >= $pxh && [$box xMin] < $pxh + $clear} {
        set x [expr {$pxh + $clear}]
        set side east
      } elseif {[$box xMax] <= $pxl && [$box xMax] > $pxl - $clear} {
        set x [expr {$pxl - $clear - [$box getDX]}]
        set side west
      }
      if {$x ne ""} {
        set from [$box xMin]
        $inst setPlacementStatus PLACED
        $inst setLocation $x [lindex [$inst getLocation] 1]
        lappend moved $name
        note [format "  %s: %.3f um from %s's %s edge, moved to %.3f um" $name \
          [expr {abs(($side eq "east" ? $from - $pxh : $pxl - [$box xMax])) / double([$block getDefUnits])}] $part_name $side \
          [expr {$clear / double([$block getDefUnits])}]]
        break
      }
    }
  }
  return $moved
}
# the top's layers as in the global route stage, and the incremental route begins
proc fix_grt_start {} {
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
}
# a new process that only routes again, on the database that the stopped one saved
if {[info exists ::env(FIX_ROUTE_RESUME)]} {
  load_stage $::env(FIX_ROUTE_RESUME)
  file delete $out/$::env(FIX_ROUTE_RESUME)
  fix_route [ord::get_db_block] $::env(FIX_ROUTE_ATTEMPT)
  fix_finish [ord::get_db_block]
  exit
}

# ---------------------------------------------------------------------------------------
# Second pass (FIX_PASS = post), in a process of its own after the extraction of the first
# pass's routed database (FIX_INPUT): the first pass judges its new clock buffers and delay
# buffers on estimates for the nets that it changed, and in its first trial on full pass 16's
# top those read 15 ps early at FF on a clock net of 197 um of wire, which left hold at -4.3 ps at
# sign-off. Here, on extracted wires, each endpoint with less than FIX_POST_HOLD_PS of hold at
# either corner gets a delay buffer at its pin where its setup slack at SS is at least
# FIX_POST_SETUP_PS, for up to three rounds; the port registers' distances from their mean
# are read again. Nets that changed, nets that cross a new cell and wires left at a
# partition's edge are routed again within the first pass's edge obstructions, which then go.
proc fix_restore_obstructions {block} {
  global out
  set tech [ord::get_db_tech]
  set file [open $out/reports/fix_obstructions.txt]
  set made {}
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line name xl yl xh yh
    lappend made [odb::dbObstruction_create $block [$tech findLayer $name] $xl $yl $xh $yh]
  }
  close $file
  return $made
}
# the worst path over all path groups
proc fix_worst {kind corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst eq ""} {
    return "none"
  }
  lassign $worst slack start end
  return "[ps $slack] ps ($start -> $end)"
}
if {[fix_setting FIX_PASS edit] eq "post"} {
  set fix_input $::env(FIX_INPUT)
  load_stage $fix_input.odb
  if {$::env(ECO_SIZING_CELLS) ne ""} {
    unset_dont_use $::env(ECO_SIZING_CELLS)
  }
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  foreach corner $repair_corners {
    read_spef -corner $corner $out/$fix_input.spef
  }
  est::set_parasitics_src placement
  note ""
  note "second pass: $fix_input.odb with its extraction"
  foreach corner $repair_corners {
    note "  extracted, $corner: setup [fix_worst max $corner], hold [fix_worst min $corner]"
  }
  source $::env(FLOW_DIR)/port_trim.tcl
  set groups [dict create]
  dict for {name inst} [port_trim_registers $block $::env(FIX_PORT_SKIP)] {
    dict set groups [port_trim_root $inst] $name $inst
  }
  dict for {root insts} $groups {
    set mean [port_trim_mean [port_trim_arrivals $insts]]
    set worst 0.0
    set worst_name ""
    dict for {name inst} $insts {
      set distance [expr {abs([port_trim_arrival $inst CLK] - $mean)}]
      if {$distance > $worst} {
        set worst $distance
        set worst_name [$inst getName]
      }
    }
    note "  extracted: port registers of $root, mean [ps $mean] ps at SS, farthest [ps $worst] ps from it ($worst_name)"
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
  set edge_shapes [fix_edge_shapes $block]
  set edge_nets [lsort -unique [lmap item $edge_shapes {lindex $item 0}]]
  note "  edge wires of the first pass: [llength $edge_shapes] shapes on [llength $edge_nets] nets"

  fix_grt_start

  set delayed 0
  set skipped [dict create]
  for {set round 1} {$round <= 3} {incr round} {
    # ends and slacks are read out before the setup of each is asked for
    set ends [dict create]
    foreach corner $repair_corners {
      foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
          -endpoint_path_count 1 -slack_max $::env(FIX_POST_HOLD_PS)] {
        set end [get_property $path endpoint]
        if {[get_property $end is_port]} {
          continue
        }
        set end_name [get_full_name $end]
        set slack [get_property $path slack]
        if {![dict exists $ends $end_name] || $slack < [lindex [dict get $ends $end_name] 1]} {
          dict set ends $end_name [list $corner $slack]
        }
      }
    }
    set work {}
    dict for {end_name item} $ends {
      if {[dict exists $skipped $end_name]} {
        continue
      }
      set setup_paths [find_timing_paths -path_delay max -corner slow -to [get_pins $end_name] -group_path_count 1 -endpoint_path_count 1]
      set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 1e9}]
      lappend work [list $end_name {*}$item $setup]
    }
    if {![llength $work]} {
      break
    }
    foreach item $work {
      lassign $item end_name corner slack setup
      if {$setup < $::env(FIX_POST_SETUP_PS)} {
        dict set skipped $end_name 1
        note "  round $round: $end_name, [ps $slack] ps of hold at [string toupper [string index $corner 0]]: left, [ps $setup] ps of setup at SS"
        continue
      }
      set pin [get_pins $end_name]
      set box [[sta::sta_to_db_pin $pin] getBBox]
      incr delayed
      insert_buffer -buffer_cell $::env(FIX_HOLD_BUFFER) -load_pins $pin \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name fix_post_hold_$delayed -net_name fix_post_hold_${delayed}_net
      note "  round $round: $end_name, [ps $slack] ps of hold at [expr {$corner eq "slow" ? "SS" : "FF"}], [ps $setup] ps of setup at SS: fix_post_hold_$delayed"
    }
  }
  note "  delay buffers: $delayed, endpoints left: [dict size $skipped]"
  foreach corner $repair_corners {
    note "  after, on estimates for the new nets, $corner: setup [fix_worst max $corner], hold [fix_worst min $corner]"
  }
  set cleared [fix_edge_clear $block [concat [fix_post_hold_names $delayed] [fix_net_cells $block $edge_nets]]]
  note "  cells moved off partition edges: [llength $cleared]"
  set moved [fix_legalize $block $before_masters $cleared]
  grt_route $out/reports/congestion_fix_post.rpt -end_incremental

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
  foreach name [concat [fix_crossing_nets $block $moved] $edge_nets] {
    dict set reroute $name 1
  }
  if {![dict size $reroute] && !$delayed && ![llength $cleared]} {
    # nothing changed: the first pass's database stands
    note "  nothing to route again"
    check_antennas -report_file $out/reports/fix_post_antennas.txt
    close $::report
    save_stage [fix_setting FIX_OUTPUT 16_fix].odb
    exit
  }
  fix_destroy_wires $block [dict keys $reroute]
  note "  wires of [dict size $reroute] nets go ($changed changed nets still wired, [llength $edge_nets] edge nets, the rest crossing new cells)"
  note "  edge obstructions again while the router runs: [llength [fix_restore_obstructions $block]]"
  fix_route $block 1
  fix_finish $block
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
fix_grt_start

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
# registers of one leaf farther apart than FIX_CLOCK_REACH_UM take buffers of their own.
# A buffer beside that net's driver instead, which loads the net with its pin alone, was
# tried on full pass 16's top: its wire of about 190 um to the registers gave 194 ps of
# clock slew at TT at sign-off (limit 60 ps).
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
    set master [$leaf getMaster]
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
    set buffer [odb::dbInst_create $block $master fix_clock_$moved_clock]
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
    note "  fix_clock_$moved_clock ([$master getName]) from [$parent getName], ahead of $leaf_name, for [join [lmap inst $members {$inst getName}] {, }]"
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

# legalise new and resized cells alone (flow/eco.tcl), with the cells off the edges
set edge_cells [concat $new_cells [fix_net_cells $block $edge_nets]]
set cleared [fix_edge_clear $block $edge_cells]
note "cells moved off partition edges: [llength $cleared]"
set moved [fix_legalize $block $before_masters $cleared]
note "cells new or resized: [llength $moved]"

grt_route $out/reports/congestion_fix.rpt -end_incremental

# wires that go: changed nets, nets whose M1 or M2 shapes cross a new or resized cell
# (fix_crossing_nets), and the edge nets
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
# strips along whole sides: on each partition's highest obstructed layer that has an open
# layer above it within the top's routing layers (M6 under M7 at the top), along the sides
# that run with the layer above's direction (west and east for M7), the layer above is
# closed from FIX_EDGE_INSIDE_UM inside the side, or from the width that ROUTE_EDGE_STRIPS
# gives that layer where it is wider, to twice its spacing and a width outside, and the
# obstructed layer outside alone, over the side's whole length, less windows where a
# supply shape of that layer stands. Full pass 19's top: with 0.4 um inside where the route
# stage and the ECO rounds close M7 from 1.2 um, both passes of this stage left net4101 on
# an M7 track 0.5 um inside lane 0's east edge, dropping by V6 to V4 in the lane's
# obstruction (three shorts), after the route and both ECO rounds had ended clean. The local boxes of the fix stage's first trial on full
# pass 16's top held the edge nets off their old places, and six of them dropped from M7 to
# M6 at the same edge again, at other places along it: with the strips no M7 track within
# reach of the side can drop to M6. Other nets with wires or vias of those layers in a strip
# are routed again too.
proc fix_edge_strips {block} {
  set dbu [$block getDefUnits]
  set tech [ord::get_db_tech]
  set inside [expr {round($::env(FIX_EDGE_INSIDE_UM) * $dbu)}]
  set route_strip_layer ""
  set route_strip_inside 0
  if {[info exists ::env(ROUTE_EDGE_STRIPS)] && $::env(ROUTE_EDGE_STRIPS) ne ""} {
    lassign $::env(ROUTE_EDGE_STRIPS) route_strip_layer route_strip_um
    set route_strip_inside [expr {round($route_strip_um * $dbu)}]
  }
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set strips {}
  foreach inst [fix_partitions $block] {
    set obstructed [dict create]
    foreach item [fix_obstructions $inst] {
      dict set obstructed [lindex $item 0] [lrange $item 2 5]
    }
    set chosen ""
    set chosen_level 0
    dict for {name box} $obstructed {
      set level [[$tech findLayer $name] getRoutingLevel]
      if {$level + 1 > $top_level} {
        continue
      }
      set above [$tech findRoutingLayer [expr {$level + 1}]]
      if {$above eq "NULL" || [dict exists $obstructed [$above getName]] || $level <= $chosen_level} {
        continue
      }
      set chosen $name
      set chosen_level $level
    }
    if {$chosen eq ""} {
      continue
    }
    lassign [dict get $obstructed $chosen] pxl pyl pxh pyh
    set layer [$tech findLayer $chosen]
    set above [$tech findRoutingLayer [expr {$chosen_level + 1}]]
    foreach target [list $above $layer] {
      set out [expr {2 * [$target getSpacing] + [$target getWidth]}]
      set in 0
      if {$target eq $above} {
        set in [expr {[$above getName] eq $route_strip_layer ? max($inside, $route_strip_inside) : $inside}]
      }
      if {[$above getDirection] eq "VERTICAL"} {
        lappend strips [list [$target getName] [$inst getName] west \
          [expr {$pxl - $out}] [expr {$pyl - $out}] [expr {$pxl + $in}] [expr {$pyh + $out}]]
        lappend strips [list [$target getName] [$inst getName] east \
          [expr {$pxh - $in}] [expr {$pyl - $out}] [expr {$pxh + $out}] [expr {$pyh + $out}]]
      } else {
        lappend strips [list [$target getName] [$inst getName] south \
          [expr {$pxl - $out}] [expr {$pyl - $out}] [expr {$pxh + $out}] [expr {$pyl + $in}]]
        lappend strips [list [$target getName] [$inst getName] north \
          [expr {$pxl - $out}] [expr {$pyh - $in}] [expr {$pxh + $out}] [expr {$pyh + $out}]]
      }
    }
  }
  # windows along each strip where a supply shape of its layer meets it
  set windows [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        for {set i 0} {$i < [llength $strips]} {incr i} {
          lassign [lindex $strips $i] name inst_name side sxl syl sxh syh
          if {[lsearch -exact $layers $name] < 0 || [$box xMin] >= $sxh || [$box xMax] <= $sxl ||
              [$box yMin] >= $syh || [$box yMax] <= $syl} {
            continue
          }
          set gap [expr {2 * [[$tech findLayer $name] getSpacing]}]
          if {$side in {west east}} {
            dict lappend windows $i [list [expr {[$box yMin] - $gap}] [expr {[$box yMax] + $gap}]]
          } else {
            dict lappend windows $i [list [expr {[$box xMin] - $gap}] [expr {[$box xMax] + $gap}]]
          }
        }
      }
    }
  }
  set pieces {}
  for {set i 0} {$i < [llength $strips]} {incr i} {
    lassign [lindex $strips $i] name inst_name side sxl syl sxh syh
    set vertical [expr {$side in {west east}}]
    set from [expr {$vertical ? $syl : $sxl}]
    set to [expr {$vertical ? $syh : $sxh}]
    set cuts [expr {[dict exists $windows $i] ? [lsort -integer -index 0 [dict get $windows $i]] : {}}]
    set at $from
    set count 0
    foreach cut [concat $cuts [list [list $to $to]]] {
      lassign $cut lo hi
      if {$lo > $at} {
        set end [expr {min($lo, $to)}]
        if {$vertical} {
          lappend pieces [list $name $inst_name $side $sxl $at $sxh $end]
        } else {
          lappend pieces [list $name $inst_name $side $at $syl $end $syh]
        }
        incr count
      }
      set at [expr {max($at, $hi)}]
      if {$at >= $to} {
        break
      }
    }
    note [format "  strip %s at %s's %s side, (%.3f %.3f) to (%.3f %.3f) um: %d pieces, %d supply windows" \
      $name $inst_name $side [expr {$sxl / double($dbu)}] [expr {$syl / double($dbu)}] \
      [expr {$sxh / double($dbu)}] [expr {$syh / double($dbu)}] $count \
      [expr {[dict exists $windows $i] ? [llength [dict get $windows $i]] : 0}]]
  }
  return $pieces
}
# nets other than supplies with a wire or via of a piece's layer inside it
proc fix_strip_nets {block pieces} {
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
        set layers [fix_shape_layers $shape]
        foreach piece $pieces {
          lassign $piece name inst_name side bxl byl bxh byh
          if {[lsearch -exact $layers $name] >= 0 && [$shape xMin] < $bxh && [$shape xMax] > $bxl &&
              [$shape yMin] < $byh && [$shape yMax] > $byl} {
            set hit 1
            break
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
note "edge strips while the router runs:"
set strip_pieces [fix_edge_strips $block]
set strip_layers [lsort -unique [lmap piece $strip_pieces {lindex $piece 0}]]
set strip_nets [fix_strip_nets $block $strip_pieces]
set added 0
foreach name $strip_nets {
  if {![dict exists $reroute $name]} {
    dict set reroute $name 1
    incr added
  }
}
note "strip pieces: [llength $strip_pieces] on [join $strip_layers {, }]; nets with wires in them: [llength $strip_nets], $added of them not yet routed again"

fix_destroy_wires $block [dict keys $reroute]
# the local boxes now only for edge shapes on layers that the strips leave open
set local_shapes {}
foreach item $edge_shapes {
  if {[lsearch -exact $strip_layers [lindex $item 1]] < 0} {
    lappend local_shapes $item
  }
}
set obstructions [fix_edge_obstructions $block $local_shapes]
foreach piece $strip_pieces {
  lassign $piece name inst_name side bxl byl bxh byh
  lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] $bxl $byl $bxh $byh]
}
note "edge obstructions while the router runs: [llength $obstructions], [llength $strip_pieces] of them strip pieces"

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
