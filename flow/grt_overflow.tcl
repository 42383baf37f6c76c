# Global-route overflow at partition pin edges (GRT_EDGE_OVERFLOW: the partitions' masters).
#
# At the top the global router gives the gcell edge into a partition only the tracks that
# reach its pins, less the layer adjustment, and rounds down: with pins on M4 every 0.57 um
# gcell row at the filter's west edge holds up to seven of them, and a build against the
# lane's global-route views of full pass 11 stopped with three such edges over by one
# (GRT-0116; capacity 6 for 7 dec_data pins, and 0 for one pin where the 15% adjustment
# took its single track). Setting M4's adjustment to 0 left one such edge over. The detailed
# router enters every pin on its own track, so that overflow is allowed there and nowhere
# else: each global route of a level that names masters here runs with -allow_congestion,
# and then every congested gcell in its report must lie within GRT_EDGE_REACH um of an edge
# of an instance of those masters, inside that edge's span, or the stage stops. With the
# list empty the router runs as before and stops on any overflow.

# the masters named, or none where the level's settings leave the list out
proc grt_edge_masters {} {
  return [expr {[info exists ::env(GRT_EDGE_OVERFLOW)] ? $::env(GRT_EDGE_OVERFLOW) : ""}]
}

proc grt_flags {} {
  return [expr {[grt_edge_masters] ne "" ? "-allow_congestion" : ""}]
}

proc grt_check_overflow {report} {
  if {[grt_edge_masters] eq ""} {
    return
  }
  set result [open [file rootname $report].edges.txt w]
  if {![file exists $report]} {
    puts $result "no congestion report: no overflow"
    close $result
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set reach $::env(GRT_EDGE_REACH)
  set edges {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(GRT_EDGE_OVERFLOW) [[$inst getMaster] getName]] < 0} {
      continue
    }
    set box [$inst getBBox]
    set xl [expr {[$box xMin] / double($dbu)}]
    set yl [expr {[$box yMin] / double($dbu)}]
    set xh [expr {[$box xMax] / double($dbu)}]
    set yh [expr {[$box yMax] / double($dbu)}]
    # a vertical edge: x, and the y span; a horizontal edge: y, and the x span
    lappend edges [list [$inst getName] west x $xl $yl $yh] [list [$inst getName] east x $xh $yl $yh] \
      [list [$inst getName] south y $yl $xl $xh] [list [$inst getName] north y $yh $xl $xh]
  }
  if {![llength $edges]} {
    close $result
    error "grt overflow: no instance of $::env(GRT_EDGE_OVERFLOW) in the design"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set count 0
  set outside 0
  foreach line [split $text "\n"] {
    if {![string match *bbox* $line]} {
      continue
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> bx1 by1 bx2 by2]} {
      close $result
      error "grt overflow: unparsed line in $report: $line"
    }
    incr count
    set at ""
    foreach edge $edges {
      lassign $edge name side axis position low high
      if {$axis eq "x"} {
        set near [expr {$bx2 >= $position - $reach && $bx1 <= $position + $reach && $by2 > $low && $by1 < $high}]
      } else {
        set near [expr {$by2 >= $position - $reach && $by1 <= $position + $reach && $bx2 > $low && $bx1 < $high}]
      }
      if {$near} {
        set at "$name $side edge"
        break
      }
    }
    if {$at eq ""} {
      incr outside
      puts $result "away from every partition edge: $line"
    } else {
      puts $result "at $at: $line"
    }
  }
  # a report whose congestion lines are all missing is not read as clean
  if {$count == 0 && [string match *violation* $text]} {
    close $result
    error "grt overflow: $report names violations but no bbox was read"
  }
  puts $result "$count congested gcells, $outside away from the partitions' edges"
  close $result
  puts "grt overflow: $count congested gcells, $outside away from the partitions' edges ($report)"
  if {$outside} {
    error "grt overflow: $outside congested gcells away from the partitions' edges ([file rootname $report].edges.txt)"
  }
}

# a global route (full, or the end of an incremental one) and its check; the report goes
# first, since the router writes none where nothing is congested
proc grt_route {report args} {
  file delete -force $report [file rootname $report].edges.txt
  global_route {*}$args {*}[grt_flags] -congestion_report_file $report
  grt_check_overflow $report
}
