# Runs the global-placement stage's check_setup parse (flow/setup_check.tcl) on a tiny
# netlist twice: with one output left without an output delay, where it must report one
# unconstrained endpoint, and fully constrained, where it must report nothing.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  if {[string match *asap7sc7p5t* $lib]} {
    read_liberty $lib
  }
}
read_verilog $::env(TEST_DIR)/tiny.v
link_design tiny
source $::env(FLOW_DIR)/setup_check.tcl

set errors 0
create_clock -name clk -period 943 [get_ports clk]
set_input_delay 300 -clock clk [get_ports d]
set_output_delay 300 -clock clk [get_ports q_out]
tee -variable one_log {check_setup -verbose -unconstrained_endpoints -no_clock}
set one [setup_check_failures $one_log]
puts "one output unconstrained: [expr {$one eq {} ? {no failure} : [join $one {, }]}]"
if {[llength $one] != 1 || [lindex $one 0] ne "1 unconstrained endpoints"} {
  puts "ERROR: the check must fail with 1 unconstrained endpoint"
  incr errors
}

set_output_delay 300 -clock clk [get_ports late_out]
tee -variable none_log {check_setup -verbose -unconstrained_endpoints -no_clock}
set none [setup_check_failures $none_log]
puts "fully constrained: [expr {$none eq {} ? {no failure} : [join $none {, }]}]"
if {$none ne {}} {
  puts "ERROR: the check must pass on the constrained design"
  incr errors
}

if {$errors > 0} {
  puts "SETUP CHECK TEST FAIL"
  exit 1
}
puts "SETUP CHECK TEST PASS"
