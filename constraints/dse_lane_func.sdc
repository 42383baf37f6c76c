# clock
create_clock -name clk -period 943 [get_ports clk]

# test
if {[info exists ::env(SIGNOFF_MODE)]} {
  # sign-off holds scan_en low in the functional mode, while the flow leaves it
  # free so that the shift paths between scan flops get hold repair
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/dse_lane.sdc

# scan enable and chains
# the chains shift only at 10 ns, so this mode gives the scan ports a token
# 100 ps outside the engine and 250 ps along the strip from the west edge; the
# ports stay constrained because scan flops time their scan input whatever
# scan_en holds
set_input_delay {*}$core -max 350 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 350 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
