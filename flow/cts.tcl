set repair_corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl

load_stage 8_place.odb
set block [ord::get_db_block]

# the tree is routed on M4 and above; M5's resistance is nearer the truth than the
# platform's clock estimate
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# the builder would put partitions on a tree of their own, clocked apart from the
# registers; their clock pins stay off the tree and return to the port's net, since the
# partition's own tree matches the top's insertion delay
set held_pins {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(CTS_HELD_MASTERS) [[$inst getMaster] getName]] < 0} {
    continue
  }
  set iterm [$inst findITerm $::env(CTS_HELD_PIN)]
  lappend held_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# no wider rules on the tree: with them, global routing spends its time disabling them
# one net at a time wherever a gcell overflows
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets -apply_ndr none

foreach entry $held_pins {
  lassign $entry iterm net
  $iterm connect $net
}
if {[llength $held_pins]} {
  # the port's wire now runs to every partition: buffer it along its length
  repair_clock_nets
}
source $::env(FLOW_DIR)/restitch.tcl

# the chains were rewired in the database behind the timer's back, so repair
# starts in a session of its own
detailed_placement
save_stage 9_tree.odb
