set repair_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl

load_stage [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "12_eco"}].odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# fill, decaps first
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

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
