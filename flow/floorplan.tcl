source $::env(FLOW_DIR)/setup.tcl

read_db $out/2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(SITE)] ne "NULL"} {
    set site [$lib findSite $::env(SITE)]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set margin $::env(CORE_MARGIN)

proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

if {$::env(FLOORPLAN_MODE) eq "utilization"} {
  # core from the synthesized area at the target utilization, height set by the macro rows
  set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
  set core_height [snap $::env(CORE_HEIGHT) $row_height]
  set core_width [snap [expr {$core_area / $core_height}] $site_width]
} else {
  # top: the partitions' arrangement sets the core
  set lane [[ord::get_db] findMaster $::env(LANE_MASTER)]
  set filter [[ord::get_db] findMaster $::env(FILTER_MASTER)]
  set lane_width [expr {[$lane getWidth] / double($dbu)}]
  set lane_height [expr {[$lane getHeight] / double($dbu)}]
  set filter_width [expr {[$filter getWidth] / double($dbu)}]
  set filter_height [expr {[$filter getHeight] / double($dbu)}]
  set channel $::env(PARTITION_CHANNEL)
  set stack_height [expr {max(2 * $lane_height + $channel, $filter_height)}]
  # one row and a few sites to spare, because place_macro rounds up onto the tracks
  set core_width [snap [expr {2 * $lane_width + $filter_width + 2 * $channel + 0.54}] $site_width]
  set core_height [snap [expr {$::env(STRIP_HEIGHT) + $stack_height + $row_height}] $row_height]
  set core_area [expr {$core_width * $core_height}]
}

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(SITE)
source $::env(MAKE_TRACKS)

set report [open $out/reports/floorplan.txt w]
puts $report [format "cell area %.1f um2" $cell_area]
puts $report [format "macro area %.1f um2" $macro_area]
puts $report [format "core %.3f x %.3f um" $core_width $core_height]
puts $report [format "die %.3f x %.3f um" $die_width $die_height]
puts $report [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts [format "die %.3f x %.3f um, utilization %.1f%%" $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

save_stage 3_floorplan.odb
