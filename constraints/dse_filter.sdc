# margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the row-buffer macros have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs -no_clocks]
set_load 10 [all_outputs]
if {[info exists ::env(SIGNOFF_MODE)]} {
  # the flow leaves clk undriven, because a driving cell there would enter
  # every arc of the filter's timing views and hide hold misses at the top
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports clk]
}

# budgets
# every boundary signal leaves a register, and the sender keeps 250 ps for its
# clock-to-output and the drive to its pin; a ready or valid that the
# synchronized reset gates on its way out leaves by 450 ps, as rst_n arrives
# at 300 ps; the wire takes 50 ps across a 12 um channel or into the strip
# below and 100 ps along the strip; the receiver keeps the rest of 943 ps
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# decoded words from the lanes
# 250 ps lane register, 50 ps across the channel
set decoded_inputs [get_ports {dec_data* dec_end* dec_nodata* dec_desc*}]
set_input_delay {*}$core -max 300 $decoded_inputs
set_input_delay {*}$core -min 0 $decoded_inputs

# gated by the lane's rst_n, which leaves it at 450 ps; 50 ps across the channel
set_input_delay {*}$core -max 500 [get_ports dec_valid*]
set_input_delay {*}$core -min 0 [get_ports dec_valid*]

# gated by rst_n; 50 ps across the channel, 443 ps for the lane's output queue
set_output_delay {*}$core -max 493 [get_ports dec_ready*]
set_output_delay {*}$core -min 0 [get_ports dec_ready*]

# slots and status to the output stage
# 50 ps into the strip, 643 ps for the skid buffer and the output select
set slot_outputs [get_ports {slot_data* sts_data*}]
set_output_delay {*}$core -max 693 $slot_outputs
set_output_delay {*}$core -min 0 $slot_outputs

# gated by rst_n; 50 ps into the strip, 443 ps for the skid buffer
set_output_delay {*}$core -max 493 [get_ports {slot_valid* sts_valid}]
set_output_delay {*}$core -min 0 [get_ports {slot_valid* sts_valid}]

# 250 ps top register, 100 ps along the strip
set_input_delay {*}$core -max 350 [get_ports slot_ready]
set_input_delay {*}$core -min 0 [get_ports slot_ready]

# register bus, configuration and key from the top
# 250 ps top register, 100 ps along the strip from the control block
set control_inputs [get_ports {reg_valid reg_write reg_addr* reg_wdata* cfg_row_len* cfg_key_sel*}]
set_input_delay {*}$core -max 350 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs

# 100 ps along the strip, 593 ps for the read sample and the header's drop test
set control_outputs [get_ports {reg_rdata* key_op* key_signed key_const* key_droppable}]
set_output_delay {*}$core -max 693 $control_outputs
set_output_delay {*}$core -min 0 $control_outputs

# synchronized core reset
# 300 ps from the top's last reset stage, placed among the partitions' pins
set_input_delay {*}$core -max 300 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
