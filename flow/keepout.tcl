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
