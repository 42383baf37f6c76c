source $::env(FLOW_DIR)/setup.tcl

load_stage 7_global.odb
set block [ord::get_db_block]

# on-chip variation and the specification's uncertainty, whatever the SDC holds
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_clock_uncertainty -setup $::env(SETUP_UNCERTAINTY_PS) [all_clocks]
set_clock_uncertainty -hold $::env(HOLD_UNCERTAINTY_PS) [all_clocks]
# the macros have a typical view only
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -max_utilization $::env(PLACE_MAX_UTILIZATION) -repair_tns 100
detailed_placement
optimize_mirroring
check_placement

save_stage 8_place.odb
write_verilog $out/8_place.v

estimate_parasitics -placement
set timing $out/reports/place_timing.txt
tee -file $timing {report_worst_slack -max -digits 1}
tee -append -file $timing {report_tns -digits 1}
tee -append -file $timing {report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1}
set design $out/reports/place_design.txt
tee -file $design {report_design_area}
tee -append -file $design {report_check_types -max_slew -max_capacitance -max_fanout}
