# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]

# test
# every scan flop takes its scan input and every clock gate is open through its
# test enable while the chains shift
set_case_analysis 1 [get_ports scan_en]

source constraints/dse_top.sdc

# scan chains, 0 to 61 on clk and 62 on ctrl_clk
set_input_delay {*}$core -max 3500 [get_ports {scan_in[63:0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[63:0]}]
set_output_delay {*}$core -max 3500 [get_ports {scan_out[63:0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[63:0]}]
set_input_delay {*}$control -max 3500 [get_ports {scan_in[64]}]
set_input_delay {*}$control -min 0 [get_ports {scan_in[64]}]
set_output_delay {*}$control -max 3500 [get_ports {scan_out[64]}]
set_output_delay {*}$control -min 0 [get_ports {scan_out[64]}]
