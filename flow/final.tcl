set repair_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl

load_stage [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "12_eco"}].odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# at the top, fill covers the partitions' edge clearances too: fill keeps out of placement
# blockages, so the clearances' blockages (flow/global.tcl) are removed first, and each row of
# a channel is then filled without a gap between the tap cells at its ends, so that every
# n-well reaches a tap. The halos' blockages, which overlap their partitions, stay.
if {[info exists ::env(PARTITION_EDGE_CLEAR_UM)] && $::env(PARTITION_EDGE_CLEAR_UM) ne ""} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions [$inst getBBox]
    }
  }
  set cleared 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    set inside 0
    foreach box $partitions {
      if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] \
            && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      odb::dbBlockage_destroy $blockage
      incr cleared
    }
  }
  puts "final: $cleared edge clearance blockages removed before fill"
  if {$cleared == 0} {
    error "final: PARTITION_EDGE_CLEAR_UM is set and no edge clearance blockage was found"
  }
}

# fill, decaps first
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# a net that still has a port's name after the port moved to another net is written as
# that port, and its driver then fights the port's own: full pass 7's filter kept the net
# scan_out[3], which also fed logic, after restitching gave the port a new buffer, and 56
# registers of its netlist differed from synthesis
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || $net eq [$bterm getNet]} {
    continue
  }
  set stem "[string map {\[ _ \] _} [$bterm getName]]internal"
  set name $stem
  for {set index 1} {[$block findNet $name] ne "NULL"} {incr index} {
    set name ${stem}_$index
  }
  puts "final: net [$net getName] renamed $name, since port [$bterm getName] has another net"
  $net rename $name
  incr renamed
}
puts "final: $renamed nets renamed off port names"

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $out/final.v

# extraction with the platform's rules, read for each corner
define_process_corner -ext_model_index 0 $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/final.spef
foreach corner $repair_corners {
  read_spef -corner $corner $out/final.spef
}

set timing $out/reports/final_timing.txt
tee -file $timing {report_worst_slack -max -digits 1}
tee -append -file $timing {report_worst_slack -min -digits 1}
tee -append -file $timing {report_tns -digits 1}
tee -append -file $timing {report_clock_skew -digits 1}
tee -append -file $timing {report_checks -path_delay max -group_path_count 10 -digits 1 -fields {slew cap}}
tee -append -file $timing {report_checks -path_delay min -group_path_count 10 -digits 1}
tee -append -file $timing {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $out/reports/final_design.txt {report_design_area}
