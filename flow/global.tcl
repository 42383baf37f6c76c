source $::env(FLOW_DIR)/setup.tcl

read_db $out/6_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

# constraints must match the netlist
tee -variable sdc_log [list read_sdc $::env(SDC_FILE)]
set unmatched [regexp -all -line {(not found|matched no|no objects? matched)} $sdc_log]
if {$unmatched > 0} {
  lappend failures "$unmatched constraints match nothing"
}
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# legal macros: placed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# every supply pin on its net, and both nets joined to the grid
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  lappend failures "$floating supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

# at the top, no cell within PARTITION_EDGE_CLEAR_UM of a partition's west or east side, by
# placement blockages that the global placer and the legalizer both keep to; each leaves out
# the column of end caps that the tap stage put at the rows' ends beside the halo, which the
# legalizer would otherwise count as placed off the rows. Every top net that a router of full
# pass 16 left with a via stack in lane 0's obstruction had a pin on a channel cell within
# 2 um of its east edge, under the core grid's first pair of M5 rails, whose vias up to M7
# then had room only on the partition's side (runs/routing.rst, Top, fix stage)
if {[info exists ::env(PARTITION_EDGE_CLEAR_UM)] && $::env(PARTITION_EDGE_CLEAR_UM) ne ""} {
  set clear [expr {round($::env(PARTITION_EDGE_CLEAR_UM) * $dbu)}]
  set count 0
  foreach inst $macros {
    set box [$inst getBBox]
    set west [expr {max([$box xMin] - $clear, [$core xMin])}]
    set east [expr {min([$box xMax] + $clear, [$core xMax])}]
    # the end caps beside this partition's sides
    set west_end [$box xMin]
    set east_end [$box xMax]
    foreach other [$block getInsts] {
      if {[[$other getMaster] getName] ne $::env(TAP_CELL)} {
        continue
      }
      set cap [$other getBBox]
      if {[$cap yMax] <= [$box yMin] || [$cap yMin] >= [$box yMax]} {
        continue
      }
      if {[$cap xMax] <= [$box xMin] && [$cap xMax] > $west} {
        set west_end [expr {min($west_end, [$cap xMin])}]
      } elseif {[$cap xMin] >= [$box xMax] && [$cap xMin] < $east} {
        set east_end [expr {max($east_end, [$cap xMax])}]
      }
    }
    if {$west < $west_end} {
      odb::dbBlockage_create $block $west [$box yMin] $west_end [$box yMax]
      incr count
    }
    if {$east > $east_end} {
      odb::dbBlockage_create $block $east_end [$box yMin] $east [$box yMax]
      incr count
    }
  }
  puts "edge clearance: $count blockages beside [llength $macros] partitions, $::env(PARTITION_EDGE_CLEAR_UM) um west and east"
}

if {$::env(PLACE_ROUTABILITY)} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -timing_driven -routability_driven
} else {
  global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -timing_driven
}

source $::env(FLOW_DIR)/stitch.tcl

# legal from here on, halos and the scan inverters included
detailed_placement

# every endpoint constrained once the chains are in
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock}
source $::env(FLOW_DIR)/setup_check.tcl
lappend failures {*}[setup_check_failures $setup_log]

set report [open $out/reports/global_checks.txt w]
foreach failure $failures {
  puts $report $failure
}
close $report
foreach failure $failures {
  puts "FAIL $failure"
}
# a failing database is kept apart for study; CHECKS_FATAL=0 lets the flow go on with it
if {[llength $failures] && $::env(CHECKS_FATAL)} {
  write_db $out/7_global.failed.odb
  exit 1
}
if {[llength $failures] == 0} {
  puts "global placement checks passed"
}

save_stage 7_global.odb
