# clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name ctrl_clk -period 1886 [get_ports ctrl_clk]

# test
# scan_en is held low in the functional mode, where the scan inputs and the
# clock gates' test enables carry no path. Shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/dse_top.sdc

# scan enable and chains, 0 to 61 on clk and 62 on ctrl_clk
# the chains shift only at 10 ns, so this mode gives the scan ports a token
# 100 ps outside the engine; the ports stay constrained because scan flops time
# their scan input whatever scan_en holds
set_input_delay {*}$core -max 100 [get_ports {scan_en scan_in[63:0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[63:0]}]
set_output_delay {*}$core -max 100 [get_ports {scan_out[63:0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[63:0]}]
set_input_delay {*}$control -max 100 [get_ports {scan_in[64]}]
set_input_delay {*}$control -min 0 [get_ports {scan_in[64]}]
set_output_delay {*}$control -max 100 [get_ports {scan_out[64]}]
set_output_delay {*}$control -min 0 [get_ports {scan_out[64]}]
