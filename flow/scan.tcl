source $::env(FLOW_DIR)/setup.tcl

read_verilog $out/1_synth.v
link_design $::env(DESIGN)

# abc buffers for its own load model; repair_design buffers from placement instead
remove_buffers

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQNxN becomes SDFHxN of the same flavour; both have QN alone
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set name [$inst getName]

  # reset synchronizer stages stay plain flops outside every chain
  if {[string match *sync_stage* $name]} {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set report [open $out/reports/scan_swap.txt w]
puts $report "cells [llength [$block getInsts]]"
puts $report "scan flops $swapped"
puts $report "plain flops [llength $kept]"
foreach name $kept {
  puts $report "  $name"
}
close $report
puts "scan flops $swapped, plain flops [llength $kept]"

write_db $out/2_scan.odb
