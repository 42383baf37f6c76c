set repair_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl

load_stage 9_cts.odb
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# the global router takes the top routing layer as unreachable above a partition whose
# obstruction reaches the layer below, so top-level wires would cross partitions on
# blocked layers. One more layer, with no capacity, keeps the top layer open there.
if {$::env(ROUTE_SHADOW_LAYER) ne ""} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ROUTE_SHADOW_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(ROUTE_SHADOW_LAYER)
  set_global_routing_layer_adjustment $::env(ROUTE_SHADOW_LAYER) 1.0
}
# the top layer closed along the partitions' west and east edges (flow/edge_band.tcl)
source $::env(FLOW_DIR)/edge_band.tcl
edge_band_apply
# at the top, a partition's obstruction is one wide shape on each of its layers, which asks
# 0.072 um of its neighbours on M4 to M6 where a minimum wire asks 0.032; the router left such
# markers at partition edges in every top run of full passes 3 to 7. Strips of
# PARTITION_KEEPOUT um along each edge, on the partition's obstructed layers except those
# with its pins on that edge, keep top wires off them.
if {$::env(PARTITION_KEEPOUT) ne ""} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set width [expr {round($::env(PARTITION_KEEPOUT) * $dbu)}]
  set strips 0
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
        odb::dbObstruction_create $block $layer {*}[dict get $sides $edge]
        incr strips
      }
    }
    puts "keep-out: [$inst getName] obstructs [lsort -unique $obstructed]; pins on the west [lsort -unique [dict get $pin_layers west]], east [lsort -unique [dict get $pin_layers east]], south [lsort -unique [dict get $pin_layers south]], north [lsort -unique [dict get $pin_layers north]]"
  }
  puts "keep-out: $strips strips of $::env(PARTITION_KEEPOUT) um"
}
pin_access
source $::env(FLOW_DIR)/grt_overflow.tcl
grt_route $out/reports/congestion.rpt

# at the top, clock leaves are aligned on the routed wires before any repair
# (buffers inserted during an incremental global route crash the legalizer, so the whole
# design is routed again)
if {$::env(LEAF_ALIGN)} {
  estimate_parasitics -global_routing
  source $::env(FLOW_DIR)/leaf_align.tcl
  leaf_align $out/reports/leaf_align.txt
  detailed_placement -max_displacement {500 500}
  grt_route $out/reports/congestion_leaf_align.rpt
  estimate_parasitics -global_routing
  leaf_align_check $out/reports/leaf_align.txt
}

# repair on global-route parasitics; moved cells are rerouted incrementally
# extracted wires come out slower than the global-route estimate, so repair here keeps
# wider margins than after the tree and leaves the routed database little to mend
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN) {*}$::env(ROUTE_WIRE_LIMIT)
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental {*}[grt_flags]
detailed_placement {*}$::env(LEGALIZE_ARGS)
grt_route $out/reports/congestion_repair.rpt -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN_PS) -max_utilization $::env(PLACE_MAX_UTILIZATION) -repair_tns 100
# hold repair that runs out of buffers leaves its misses for the reports and sign-off
if {!$::env(ROUTE_HOLD_REPAIR)} {
  puts "hold repair skipped (ROUTE_HOLD_REPAIR = 0)"
} elseif {[catch {repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN_PS) -max_utilization $::env(PLACE_MAX_UTILIZATION) \
    -max_buffer_percent 30} message]} {
  puts "hold repair stopped: $message"
  set file [open $out/reports/hold_repair_stopped.txt a]
  puts $file "[file rootname [file tail [info script]]]: $message"
  close $file
}
global_route -start_incremental {*}[grt_flags]
detailed_placement {*}$::env(LEGALIZE_ARGS)
grt_route $out/reports/congestion_timing.rpt -end_incremental

estimate_parasitics -global_routing
set timing $out/reports/global_route_timing.txt
tee -file $timing {report_worst_slack -max -digits 1}
tee -append -file $timing {report_worst_slack -min -digits 1}
tee -append -file $timing {report_tns -digits 1}
tee -append -file $timing {report_checks -path_delay max -group_path_count 5 -digits 1}
tee -append -file $timing {report_checks -path_delay min -group_path_count 5 -digits 1}
save_stage 10_global_route.odb

