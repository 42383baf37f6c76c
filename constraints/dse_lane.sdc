# margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the window macros have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs -no_clocks]
set_load 10 [all_outputs]
if {[info exists ::env(SIGNOFF_MODE)]} {
  # the flow leaves clk undriven, because a driving cell there would enter
  # every arc of the lane's timing views and hide hold misses at the top
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports clk]
}

# budgets
# every boundary signal leaves a register, and the sender keeps 250 ps for its
# clock-to-output and the drive to its pin; a ready or valid that the
# synchronized reset gates on its way out leaves by 450 ps, as rst_n arrives
# at 300 ps; the wire takes 50 ps across a 12 um channel and 100 ps where the
# links of lanes 1 and 3 cross lanes 0 and 2 on M7; the receiver keeps the rest
# of 943 ps
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# link from the top
# 250 ps top register and word select, 100 ps to the lane 1 and 3 pins
set link_inputs [get_ports {lnk_valid lnk_data* lnk_first lnk_last lnk_bytes* lnk_dec_len* lnk_end lnk_desc* cfg_row_len*}]
set_input_delay {*}$core -max 350 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs

# gated by rst_n; 100 ps back down to the strip, 393 ps for the top's buffer
# pop and in_ready
set_output_delay {*}$core -max 493 [get_ports lnk_ready]
set_output_delay {*}$core -min 0 [get_ports lnk_ready]

# synchronized core reset
# 300 ps from the top's last reset stage, placed among the partitions' pins
set_input_delay {*}$core -max 300 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# decoded words to the filter
# 50 ps across the channel, 643 ps for the filter's row capture and buffer write
set decoded_outputs [get_ports {dec_data* dec_end dec_nodata dec_desc*}]
set_output_delay {*}$core -max 693 $decoded_outputs
set_output_delay {*}$core -min 0 $decoded_outputs

# gated by rst_n; 50 ps across the channel, 443 ps for the filter's write enables
set_output_delay {*}$core -max 493 [get_ports dec_valid]
set_output_delay {*}$core -min 0 [get_ports dec_valid]

# gated by the filter's rst_n, which leaves it at 450 ps; 50 ps across the channel
set_input_delay {*}$core -max 500 [get_ports dec_ready]
set_input_delay {*}$core -min 0 [get_ports dec_ready]
