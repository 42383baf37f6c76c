# A layer closed to the global router along the partitions' west and east edges, inside
# them (ROUTE_EDGE_BAND: the layer and the band's width in um; empty, nothing changes).
#
# The top's markers of full passes 10 and 11, and one of full pass 9's two, were M6 shorts
# 0.04 to 0.09 um inside the filter's west and east edges, on nets to its edge pins. Each came from a via between an
# M7 wire on a track just inside the edge (x 204.688 um against the edge at 204.624) and M6,
# whose landing lies in the partition's obstruction: the global router counts M7 over a
# partition as open, and its guides brought such nets down from M7 in the gcell column just
# inside the edge. Rerouting those nets alone on the same guides (flow/repair.tcl, full pass
# 11's top trial, 49 iterations) left four of them there again. With the layer's capacity
# taken away in a band along each west and east edge, the guides bring M7 down in the
# channels. M7 runs north to south, so the bands close no crossing of a partition.
proc edge_band_apply {} {
  if {![info exists ::env(ROUTE_EDGE_BAND)] || $::env(ROUTE_EDGE_BAND) eq ""} {
    return
  }
  lassign $::env(ROUTE_EDGE_BAND) layer width
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set bands 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(CTS_HELD_MASTERS) [[$inst getMaster] getName]] < 0} {
      continue
    }
    set box [$inst getBBox]
    set xl [expr {[$box xMin] / $dbu}]
    set xh [expr {[$box xMax] / $dbu}]
    set yl [expr {[$box yMin] / $dbu}]
    set yh [expr {[$box yMax] / $dbu}]
    set_global_routing_region_adjustment [list $xl $yl [expr {$xl + $width}] $yh] -layer $layer -adjustment 1.0
    set_global_routing_region_adjustment [list [expr {$xh - $width}] $yl $xh $yh] -layer $layer -adjustment 1.0
    incr bands 2
  }
  if {$bands == 0} {
    error "edge band: no instance of $::env(CTS_HELD_MASTERS)"
  }
  puts "edge band: $layer closed within $width um of $bands partition edges"
}
