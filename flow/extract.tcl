source $::env(FLOW_DIR)/setup.tcl

# a session of its own, because extraction drops the router's patches from the database
# the first round extracts the routed database, a second ECO round the first round's
set input [expr {[info exists ::env(EXTRACT_INPUT)] ? $::env(EXTRACT_INPUT) : "11_route"}]
read_db $out/$input.odb
define_process_corner -ext_model_index 0 $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$input.spef
