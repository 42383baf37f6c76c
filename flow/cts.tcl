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

source $::env(FLOW_DIR)/gates.tcl

# the filter stands across the full height, so a branch that the builder balances
# across it detours through the strip. The sinks west and east of it hang on a buffer
# of their own, and the builder makes a tree below each; alignment then delays the
# earlier side. The buffer away from the port stands in the strip below the filter's
# edge, since the wire to it can only cross there.
if {$::env(CTS_SIDES_MASTER) ne ""} {
  set divider ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CTS_SIDES_MASTER)} {
      set divider $inst
    }
  }
  set middle [expr {([[$divider getBBox] xMin] + [[$divider getBBox] xMax]) / 2}]
  set strip_y [expr {[[$divider getBBox] yMin] - 4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set side_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
  foreach clock $::env(CTS_SIDES_CLOCKS) {
    set port [$block findBTerm $clock]
    set port_net [$port getNet]
    set port_side [expr {[[$port getBBox] xMin] < $middle ? "west" : "east"}]
    foreach side {west east} {
      set side_sinks($side) {}
    }
    foreach iterm [$port_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set side [expr {[lindex [sink_location $iterm] 0] < $middle ? "west" : "east"}]
      lappend side_sinks($side) $iterm
    }
    foreach side {west east} {
      if {[llength $side_sinks($side)] == 0} {
        continue
      }
      set buffer [odb::dbInst_create $block $side_master ${clock}_$side]
      set side_net [odb::dbNet_create $block ${clock}_${side}_net]
      $side_net setSigType CLOCK
      set x 0
      set y 0
      foreach iterm $side_sinks($side) {
        lassign [sink_location $iterm] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
        $iterm disconnect
        $iterm connect $side_net
      }
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $side_net
      set x [expr {$x / [llength $side_sinks($side)]}]
      set y [expr {$y / [llength $side_sinks($side)]}]
      if {$side ne $port_side} {
        set y [expr {min($y, $strip_y)}]
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts "clock sides: $clock $side has [llength $side_sinks($side)] sinks"
    }
  }
  detailed_placement
}

# no wider rules on the tree: with them, global routing spends its time disabling them
# one net at a time wherever a gcell overflows
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets -apply_ndr none \
  {*}$::env(CTS_MACRO_CLUSTERING)

if {[llength $held_pins]} {
  # the top's own tree hangs on one buffer at the port, which alignment can delay as a whole
  set port_net [lindex $held_pins 0 1]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PARTITION_CLOCK_BUFFER)] top_clock_root]
  # the net's name differs from the buffer's, since a netlist keeps both in one namespace
  set root_net [odb::dbNet_create $block top_clock_root_net]
  $root_net setSigType CLOCK
  set port_box [[lindex [$port_net getBTerms] 0] getBBox]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $root_net
  $root setLocation [$port_box xMax] [$port_box yMin]
  $root setPlacementStatus PLACED
}

# each partition's pin gets a strong driver just outside its edge, so that the pin sees a
# short wire whatever the distance to the port
foreach entry $held_pins {
  lassign $entry iterm net
  set inst [$iterm getInst]
  set name [$inst getName]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PARTITION_CLOCK_BUFFER)] ${name}_clock_driver]
  set pin_net [odb::dbNet_create $block ${name}_clock]
  $pin_net setSigType CLOCK
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $pin_net
  $iterm connect $pin_net
  set pin [$iterm getBBox]
  set outline [$inst getBBox]
  set gap [expr {2 * [[$driver getMaster] getHeight]}]
  set x [$pin xMin]
  set y [$pin yMin]
  if {$y - [$outline yMin] < $gap} {
    set y [expr {[$outline yMin] - $gap}]
  } elseif {[$outline yMax] - $y < $gap} {
    set y [expr {[$outline yMax] + $gap / 2}]
  } elseif {$x - [$outline xMin] < $gap} {
    set x [expr {[$outline xMin] - $gap - [[$driver getMaster] getWidth]}]
  } else {
    set x [expr {[$outline xMax] + $gap / 2}]
  }
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
}
if {[llength $held_pins]} {
  global_connect
  # the port's wire now runs to every partition: buffer it along its length
  repair_clock_nets
}

# a register that the builder leaves on a branch net far from the net's driver gets a
# buffer of its own beside it (full pass 6: lane_rst_n[3]_reg hung 133 um from a branch
# buffer of the top's tree, 91.9 ps of clock slew at TT)
if {$::env(CTS_SINK_REACH) ne ""} {
  set reach [expr {round($::env(CTS_SINK_REACH) * [$block getDefUnits])}]
  set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
  set far {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [sink_location $clock_pin] sink_x sink_y
    lassign [sink_location $driver] driver_x driver_y
    if {abs($sink_x - $driver_x) + abs($sink_y - $driver_y) > $reach} {
      lappend far [list $clock_pin $sink_x $sink_y]
    }
  }
  foreach entry $far {
    lassign $entry clock_pin sink_x sink_y
    set name [[$clock_pin getInst] getName]
    set net [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $leaf_master clock_reach_[incr reach_count]]
    set leaf_net [odb::dbNet_create $block clock_reach_${reach_count}_net]
    $leaf_net setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf_net
    $clock_pin connect $leaf_net
    $buffer setLocation $sink_x $sink_y
    $buffer setPlacementStatus PLACED
    puts "clock reach: $name gets [$buffer getName]"
  }
  puts "clock reach: [llength $far] registers farther than $::env(CTS_SINK_REACH) um from their clock driver"
}
source $::env(FLOW_DIR)/restitch.tcl

# the chains were rewired in the database behind the timer's back, so repair
# starts in a session of its own. A scan port buffer beside a partition has its
# nearest row far away.
detailed_placement -max_displacement {500 500}
save_stage 9_tree.odb
