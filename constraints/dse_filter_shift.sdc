# clock
create_clock -name clk -period 10000 [get_ports clk]

# test
# every scan flop takes its scan input and every clock gate is open through its
# test enable while the chains shift
set_case_analysis 1 [get_ports scan_en]

source constraints/dse_filter.sdc

# scan chains
# 3,500 ps outside the engine and 500 ps between the west edge and the pins
set_input_delay {*}$core -max 4000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
