set repair_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl

load_stage 9_tree.odb
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
tee -file $out/reports/cts_hold_before.txt {report_worst_slack -min -digits 1}
tee -append -file $out/reports/cts_hold_before.txt {report_tns -min -digits 1}
# the tree's clock gate clones load scan_en, which repair leaves alone under case analysis
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10 {*}$::env(REPAIR_WIRE_LIMIT)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -max_utilization $::env(PLACE_MAX_UTILIZATION) -repair_tns 100
# hold repair that runs out of buffers leaves its misses for the reports and sign-off
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(PLACE_MAX_UTILIZATION) \
    -max_buffer_percent 30} message]} {
  puts "hold repair stopped: $message"
  set file [open $out/reports/hold_repair_stopped.txt a]
  puts $file "[file rootname [file tail [info script]]]: $message"
  close $file
}
detailed_placement {*}$::env(LEGALIZE_ARGS)
optimize_mirroring
check_placement

save_stage 9_cts.odb

estimate_parasitics -placement
set timing $out/reports/cts_timing.txt
tee -file $timing {report_worst_slack -max -digits 1}
tee -append -file $timing {report_worst_slack -min -digits 1}
tee -append -file $timing {report_tns -digits 1}
tee -append -file $timing {report_clock_skew -digits 1}
tee -append -file $timing {report_checks -path_delay max -group_path_count 5 -digits 1}
tee -append -file $timing {report_checks -path_delay min -group_path_count 5 -digits 1}
