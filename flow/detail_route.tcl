set repair_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl

# detailed routing from the global route stage's guides, on the level's own layers (the
# shadow layer above served global routing only and has no guides)
load_stage 10_global_route.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# keep-out strips along the partitions' edges while the router runs (flow/keepout.tcl)
set keepout {}
if {$::env(ROUTE_KEEPOUT) ne ""} {
  source $::env(FLOW_DIR)/keepout.tcl
  set keepout [keepout_add $::env(ROUTE_KEEPOUT)]
}
# strips of one layer along the partitions' west and east sides (flow/keepout.tcl)
if {[info exists ::env(ROUTE_EDGE_STRIPS)] && $::env(ROUTE_EDGE_STRIPS) ne ""} {
  source $::env(FLOW_DIR)/keepout.tcl
  lappend keepout {*}[edge_strips_add {*}$::env(ROUTE_EDGE_STRIPS)]
}

# the kit has no antenna rules, so no diodes are inserted
detailed_route -output_drc $out/reports/route_drc.rpt -output_maze $out/logs/maze.log \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
if {[llength $keepout]} {
  keepout_remove $keepout
}
check_antennas -report_file $out/reports/antennas.txt

tee -variable route_log {check_placement -verbose}
save_stage 11_route.odb
