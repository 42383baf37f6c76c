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

# one tie a load beside it, because a single tie across the block has a long net and
# concentrates its current in one spot of the grid
foreach {tie port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
  set tie_lib [get_name [get_property [lindex [get_lib_cells */$tie] 0] library]]
  repair_tie_fanout -separation 0.5 $tie_lib/$tie/$port
}

# repair leaves nets under case analysis alone, so scan_en is freed for repair_design and
# gets its tree, which the shift mode needs
unset_case_analysis [get_ports scan_en]

# the filter stands across the full height, and a net reaches its far side only through the
# strip, which the placement estimate does not see: scan_en ran 200 um round it to
# register-bus flops east of the filter, with 750 ps of slew (full pass 4). The sinks
# beyond the filter hang on a buffer in the strip just past its edge, and repair then
# buffers each side.
if {$::env(CTS_SIDES_MASTER) ne ""} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CTS_SIDES_MASTER)} {
      set divider [$inst getBBox]
    }
  }
  set middle [expr {([$divider xMin] + [$divider xMax]) / 2}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach name $::env(SIDES_NETS) {
    set port [$block findBTerm $name]
    set net [$port getNet]
    set port_west [expr {[[$port getBBox] xMin] < $middle}]
    set far {}
    foreach iterm [$net getITerms] {
      set west [expr {[lindex [[$iterm getInst] getLocation] 0] < $middle}]
      if {[$iterm isInputSignal] && $west != $port_west} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] ${name}_far]
    set far_net [odb::dbNet_create $block ${name}_far_net]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    set x [expr {$port_west ? [$divider xMax] + 4 * $row_height : [$divider xMin] - 4 * $row_height}]
    $buffer setLocation $x [expr {[$divider yMin] - 4 * $row_height}]
    $buffer setPlacementStatus PLACED
    puts "sides: $name has [llength $far] sinks beyond $::env(CTS_SIDES_MASTER)"
  }
}
estimate_parasitics -placement

# a buffer at every port, so that a port's load and slew are the buffer's alone. With
# PORT_BUFFERS = needed, only ports whose net meets logic get one; a port that meets
# only registers, or one buffer, keeps its net. The filter's 466 south pins lie within
# 29 um, and a buffer on each of its 817 ports kept detailed routing at over 60
# violations on M3 there (full pass 2).
proc port_register {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[string match DFF* $master] || [string match SDF* $master]}]
}
proc port_has_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    return 1
  }
  foreach iterm $iterms {
    if {![port_register $iterm]} {
      return 0
    }
  }
  return [expr {[llength $iterms] > 0}]
}
if {$::env(PORT_BUFFERS) eq "all"} {
  buffer_ports -inputs -outputs -max_utilization $::env(PLACE_MAX_UTILIZATION)
} else {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_property $source full_name]
    }
  }
  set port_buffer_count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [port_has_buffer $bterm]} {
      continue
    }
    set name [$bterm getName]
    if {[lsearch -exact $clock_ports $name] >= 0} {
      continue
    }
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [[$bterm getNet] getName]] \
      -buffer_name port_buffer_$port_buffer_count -net_name port_buffer_net_$port_buffer_count
    incr port_buffer_count
  }
  puts "ports: $port_buffer_count buffers added where a port's net met logic"
}
repair_design -slew_margin 10 -cap_margin 10 {*}$::env(REPAIR_WIRE_LIMIT)
set_case_analysis 0 [get_ports scan_en]

# at the top, a port buffer beside a partition has its nearest row up to 120 um away
detailed_placement -max_displacement {500 500}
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

# worst paths by kind
set kinds $out/reports/place_paths.txt
set registers_in [all_registers -data_pins]
set registers_out [all_registers -clock_pins]
set report [open $kinds w]
close $report
foreach {kind from to} [list "reg to reg" $registers_out $registers_in "in to reg" [all_inputs] $registers_in \
    "reg to out" $registers_out [all_outputs]] {
  tee -append -file $kinds [list puts $kind]
  tee -append -file $kinds [list report_checks -from $from -to $to -format end -group_path_count 3 -digits 1]
}
