# Keep-out strips along the partitions' edges for detailed routing at the top.
#
# A partition's abstract obstructs each of its layers with one shape over its whole area.
# Every top marker of full passes 3 to 10 lay at a partition's edge against that shape: in
# full pass 10's top, three M6 shorts 0.04 to 0.09 um inside the filter's edges on nets that
# reach its M4 pins there. Strips of ROUTE_KEEPOUT um outside each edge, on the partition's
# obstructed layers except those with its pins on that edge, keep top wires and vias off the
# edge. They stand only while the detailed router runs: with such strips in the database
# (PARTITION_KEEPOUT, flow/global_route.tcl), full pass 9's global route stopped on
# GRT-0183 and GRT-0228. Needs CTS_HELD_MASTERS, the partitions' masters.

proc keepout_add {width_um} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set width [expr {round($width_um * $dbu)}]
  set strips {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(CTS_HELD_MASTERS) [[$inst getMaster] getName]] < 0} {
      continue
    }
    set box [$inst getBBox]
    set xl [$box xMin]
    set yl [$box yMin]
    set xh [$box xMax]
    set yh [$box yMax]
    set obstructed {}
    foreach obs [[$inst getMaster] getObstructions] {
      set layer [$obs getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend obstructed [$layer getName]
      }
    }
    set pin_layers [dict create west {} east {} south {} north {}]
    foreach iterm [$inst getITerms] {
      if {[lsearch -exact {POWER GROUND} [$iterm getSigType]] >= 0} {
        continue
      }
      set pin_box [$iterm getBBox]
      set edges {}
      if {[$pin_box xMin] <= $xl + $width} { lappend edges west }
      if {[$pin_box xMax] >= $xh - $width} { lappend edges east }
      if {[$pin_box yMin] <= $yl + $width} { lappend edges south }
      if {[$pin_box yMax] >= $yh - $width} { lappend edges north }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          foreach edge $edges {
            dict lappend pin_layers $edge [[$geometry getTechLayer] getName]
          }
        }
      }
    }
    set sides [dict create \
      west [list [expr {$xl - $width}] $yl $xl $yh] \
      east [list $xh $yl [expr {$xh + $width}] $yh] \
      south [list [expr {$xl - $width}] [expr {$yl - $width}] [expr {$xh + $width}] $yl] \
      north [list [expr {$xl - $width}] $yh [expr {$xh + $width}] [expr {$yh + $width}]]]
    foreach edge {west east south north} {
      foreach layer_name [lsort -unique $obstructed] {
        if {[lsearch -exact [dict get $pin_layers $edge] $layer_name] >= 0} {
          continue
        }
        set layer [[ord::get_db_tech] findLayer $layer_name]
        lappend strips [odb::dbObstruction_create $block $layer {*}[dict get $sides $edge]]
      }
    }
  }
  puts "keep-out: [llength $strips] strips of $width_um um along the partitions' edges"
  return $strips
}

proc keepout_remove {strips} {
  foreach strip $strips {
    odb::dbObstruction_destroy $strip
  }
}

# Strips of one layer along the partitions' west and east sides while a detailed router runs
# (ROUTE_EDGE_STRIPS: the layer and the width inside each side in um; empty, none). Each
# strip closes the layer from that width inside the side to twice the layer's spacing and a
# width outside it, over the side's whole length, less windows where a supply shape of that
# layer stands, as the fix stage's strips do (flow/fix.tcl). The global router's band
# (ROUTE_EDGE_BAND) does not bind the detailed router: full pass 17's top route left four M6
# shorts inside lane 0's east edge (x 198.13 to 198.34 um, the edge at 198.342), each from
# an M7 wire on a track on or just inside the edge that dropped by a V6 to an M6 stub whose
# start lay in the lane's obstruction.
proc edge_strips_boxes {layer_name inside_um} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDefUnits]
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "edge strips: no layer $layer_name"
  }
  set inside [expr {round($inside_um * $dbu)}]
  set out [expr {2 * [$layer getSpacing] + [$layer getWidth]}]
  set strips {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(CTS_HELD_MASTERS) [[$inst getMaster] getName]] < 0} {
      continue
    }
    set box [$inst getBBox]
    lappend strips [list [$inst getName] west [expr {[$box xMin] - $out}] [expr {[$box yMin] - $out}] \
      [expr {[$box xMin] + $inside}] [expr {[$box yMax] + $out}]]
    lappend strips [list [$inst getName] east [expr {[$box xMax] - $inside}] [expr {[$box yMin] - $out}] \
      [expr {[$box xMax] + $out}] [expr {[$box yMax] + $out}]]
  }
  if {[llength $strips] == 0} {
    error "edge strips: no instance of $::env(CTS_HELD_MASTERS)"
  }
  # windows where a supply shape of the layer, or a via with a cut next to it, meets a strip
  set gap [expr {2 * [$layer getSpacing]}]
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
        if {[lsearch -exact $layers $layer_name] < 0} {
          continue
        }
        for {set i 0} {$i < [llength $strips]} {incr i} {
          lassign [lindex $strips $i] inst_name side sxl syl sxh syh
          if {[$box xMin] >= $sxh || [$box xMax] <= $sxl || [$box yMin] >= $syh || [$box yMax] <= $syl} {
            continue
          }
          dict lappend windows $i [list [expr {[$box yMin] - $gap}] [expr {[$box yMax] + $gap}]]
        }
      }
    }
  }
  set pieces {}
  for {set i 0} {$i < [llength $strips]} {incr i} {
    lassign [lindex $strips $i] inst_name side sxl syl sxh syh
    set cuts [expr {[dict exists $windows $i] ? [lsort -integer -index 0 [dict get $windows $i]] : {}}]
    set at $syl
    set count 0
    foreach cut [concat $cuts [list [list $syh $syh]]] {
      lassign $cut lo hi
      if {$lo > $at} {
        lappend pieces [list $sxl $at $sxh [expr {min($lo, $syh)}]]
        incr count
      }
      set at [expr {max($at, $hi)}]
      if {$at >= $syh} {
        break
      }
    }
    puts [format "edge strips: %s at %s's %s side, (%.3f %.3f) to (%.3f %.3f) um: %d pieces, %d supply windows" \
      $layer_name $inst_name $side [expr {$sxl / double($dbu)}] [expr {$syl / double($dbu)}] \
      [expr {$sxh / double($dbu)}] [expr {$syh / double($dbu)}] $count \
      [expr {[dict exists $windows $i] ? [llength [dict get $windows $i]] : 0}]]
  }
  return $pieces
}

# nets other than supplies with a wire of the layer, or a via to it, inside one of the boxes
proc edge_strips_nets {layer_name boxes} {
  set block [ord::get_db_block]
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
          if {$via eq "NULL"} {
            error "edge strips: a via of [$net getName] without a definition"
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        if {[lsearch -exact $layers $layer_name] < 0} {
          continue
        }
        foreach box $boxes {
          lassign $box bxl byl bxh byh
          if {[$shape xMin] < $bxh && [$shape xMax] > $bxl && [$shape yMin] < $byh && [$shape yMax] > $byl} {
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

# the strips as obstructions; nets already wired inside them lose those wires first, so that
# the router routes them again outside
proc edge_strips_add {layer_name inside_um} {
  set block [ord::get_db_block]
  set boxes [edge_strips_boxes $layer_name $inside_um]
  set nets [edge_strips_nets $layer_name $boxes]
  foreach name $nets {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  puts "edge strips: [llength $nets] nets wired inside the strips lose their wires[expr {[llength $nets] ? ": [join $nets {, }]" : ""}]"
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set strips {}
  foreach box $boxes {
    lappend strips [odb::dbObstruction_create $block $layer {*}$box]
  }
  puts "edge strips: [llength $strips] obstructions on $layer_name while the router runs"
  return $strips
}
