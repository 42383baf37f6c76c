# margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the divider outside the engine places the ctrl_clk edge up to 50 ps from the
# clk edge, so 50 ps are added to every transfer between the two clocks
set_clock_uncertainty -from clk -to ctrl_clk -setup 78
set_clock_uncertainty -from clk -to ctrl_clk -hold 58
set_clock_uncertainty -from ctrl_clk -to clk -setup 78
set_clock_uncertainty -from ctrl_clk -to clk -hold 58

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the window and row-buffer macros have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctrl_clk]

# input stream
set stream_inputs [get_ports {in_data* in_valid in_lane* in_last}]
set_input_delay {*}$core -max 330 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 330 [get_ports in_ready*]
set_output_delay {*}$core -min 0 [get_ports in_ready*]

# output stream
set stream_outputs [get_ports {out_data* out_slot_valid* out_status* out_valid}]
set_output_delay {*}$core -max 330 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs
set_input_delay {*}$core -max 330 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# axi4-lite and interrupt
set control_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set control_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}]
set_input_delay {*}$control -max 1040 $control_inputs
set_input_delay {*}$control -min 0 $control_inputs
set_output_delay {*}$control -max 1040 $control_outputs
set_output_delay {*}$control -min 0 $control_outputs

# resets
# rst_n is asynchronous at the pin and feeds only its two-flop synchronizer on
# clk, so its wire is bounded to one functional core period instead of a
# port budget. The port has a zero input delay on clk because check_setup
# counts a path from an unclocked input as unconstrained, even where
# set_max_delay times it. The max delay still replaces the cycle check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay -ignore_clock_latency 943 -from [get_ports rst_n]
# the synchronizer resolves any sampling edge, so the hold check is dropped
set_false_path -hold -from [get_ports rst_n]

# ctrl_rst_n is asynchronous at the pin and feeds only its two-flop synchronizer
# on ctrl_clk, so its wire is bounded to one functional control period instead
# of a port budget, with a zero input delay on ctrl_clk as for rst_n
set_input_delay 0 -clock ctrl_clk [get_ports ctrl_rst_n]
set_max_delay -ignore_clock_latency 1886 -from [get_ports ctrl_rst_n]
# the synchronizer resolves any sampling edge, so the hold check is dropped
set_false_path -hold -from [get_ports ctrl_rst_n]
