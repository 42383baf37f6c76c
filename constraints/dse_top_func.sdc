# clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name ctrl_clk -period 1886 [get_ports ctrl_clk]

# test
if {[info exists ::env(SIGNOFF_MODE)]} {
  # sign-off holds scan_en low in the functional mode, while the flow leaves it
  # free so that the shift paths between scan flops get hold repair
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/dse_top.sdc

# scan enable and chains, 0 to 39 on clk and 40 on ctrl_clk
# the chains shift only at 10 ns, so this mode gives the scan ports a token
# 100 ps outside the engine; the ports stay constrained because scan flops time
# their scan input whatever scan_en holds
set_input_delay {*}$core -max 100 [get_ports {scan_en scan_in[39:0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[39:0]}]
set_output_delay {*}$core -max 100 [get_ports {scan_out[39:0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[39:0]}]
set_input_delay {*}$control -max 100 [get_ports {scan_in[40]}]
set_input_delay {*}$control -min 0 [get_ports {scan_in[40]}]
set_output_delay {*}$control -max 100 [get_ports {scan_out[40]}]
set_output_delay {*}$control -min 0 [get_ports {scan_out[40]}]
