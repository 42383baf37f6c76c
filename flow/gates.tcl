# the tree builder clocks every gate ahead of its registers by the gate's own subtree, so a
# gate that drives a few hundred flops through buffers sees its enable about 200 ps early.
# Each gate is split into clones of at most GATE_CLUSTER_SIZE nearby registers, which keeps
# that lead to one gate and one leaf buffer. A clone's registers also lie within
# GATE_CLUSTER_SPAN um in each direction: sixteen link FIFO entry flops spread over 47 um
# gave 146 ps of clock slew on one leaf at typical, against the 60 ps limit.

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(GATE_MASTER)]
set macro_gate_master [[ord::get_db] findMaster $::env(GATE_MACRO_MASTER)]
set cluster_size $::env(GATE_CLUSTER_SIZE)
set cluster_span [expr {round($::env(GATE_CLUSTER_SPAN) * [$block getDbUnitsPerMicron])}]

proc sink_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# recursive halves across the wider spread, so clusters stay compact
proc split_sinks {sinks size span} {
  if {[llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set x_spread [expr {[lindex $xs end] - [lindex $xs 0]}]
  set y_spread [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $size && $x_spread <= $span && $y_spread <= $span} {
    return [list $sinks]
  }
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_sinks [lrange $sorted $half end] $size $span]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clones 0
set macro_gates 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set sinks {}
  set macro_pin ""
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[$iterm getInst] eq $gate} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin $iterm
    }
    lappend sinks [concat [list $iterm] [sink_location $iterm]]
  }

  # a macro's gate stands at its clock pin and drives it alone, without a tree
  if {$macro_pin ne ""} {
    $gate swapMaster $macro_gate_master
    set pin_box [$macro_pin getBBox]
    set macro_box [[$macro_pin getInst] getBBox]
    set x [expr {[$pin_box xMin] <= [$macro_box xMin] + 10 ? [$macro_box xMin] - [$gate_master getWidth] * 4 : \
      [$pin_box xMax] + [$gate_master getWidth]}]
    $gate setLocation $x [$pin_box yMin]
    incr macro_gates
    continue
  }

  $gate swapMaster $gate_master
  set clusters [split_sinks $sinks $cluster_size $cluster_span]
  set clk_net [[$gate findITerm CLK] getNet]
  set enable_net [[$gate findITerm ENA] getNet]
  set test_net [[$gate findITerm SE] getNet]
  set index 0
  foreach cluster $clusters {
    set x 0
    set y 0
    foreach sink $cluster {
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    set x [expr {$x / [llength $cluster]}]
    set y [expr {$y / [llength $cluster]}]
    if {$index == 0} {
      $gate setLocation $x $y
    } else {
      set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
      [$clone findITerm CLK] connect $clk_net
      [$clone findITerm ENA] connect $enable_net
      [$clone findITerm SE] connect $test_net
      set net [odb::dbNet_create $block "[$output getName]_clone$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr clones
    }
    incr index
  }
}
global_connect
puts "gates: [llength $gates] clock gates, $clones clones added, $macro_gates macro gates moved to their pins"

detailed_placement
