source $::env(FLOW_DIR)/setup.tcl

# a session of its own, because extraction drops the router's patches from the database
read_db $out/11_route.odb
define_process_corner -ext_model_index 0 $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/11_route.spef
