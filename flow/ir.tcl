# static drop at the typical corner, as judged at sign-off
set corner_libs $::env(TYPICAL_LIBS)
source $::env(FLOW_DIR)/setup.tcl

load_stage 8_place.odb
estimate_parasitics -placement

# every macro at its stated power on top of the cells' own
set_power_activity -input -activity $::env(IR_INPUT_ACTIVITY)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(IR_MACRO_MW) * 1e-3}]
  }
}

set supply $::env(IR_SUPPLY_V)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set failed 0
set lines {}
foreach net {VDD VSS} {
  tee -variable analysis [list analyze_power_grid -net $net -voltage_file $out/reports/ir_$net.csv]
  if {![regexp {Worstcase IR drop:\s+([0-9.eE+-]+)\s*V} $analysis -> drop]} {
    error "no drop reported for $net"
  }
  set percent [expr {100.0 * $drop / $supply}]
  lappend lines [format "%s worst drop %.2f mV, %.3f%% of %.2f V (limit %.1f%%)" $net [expr {$drop * 1e3}] $percent $supply $::env(IR_LIMIT_PCT)]
  if {$percent > $::env(IR_LIMIT_PCT)} {
    set failed 1
  }
}
tee -file $out/reports/ir_power.txt {report_power}

foreach line $lines {
  puts $line
}
if {$failed} {
  puts "IR drop over the limit"
  exit 1
}
set report [open $out/reports/ir.txt w]
puts $report [join $lines \n]
close $report
