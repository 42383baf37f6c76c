# clock
create_clock -name clk -period 943 [get_ports clk]

# test
# scan_en is held low in the functional mode, where the scan inputs and the
# clock gates' test enables carry no path. Shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/dse_filter.sdc

# scan enable and chains
# the chains shift only at 10 ns, so this mode gives the scan ports a token
# 100 ps outside the engine and 250 ps along the strip from the west edge; the
# ports stay constrained because scan flops time their scan input whatever
# scan_en holds
set_input_delay {*}$core -max 350 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 350 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
