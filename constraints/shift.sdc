# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they get twice the derate of the cells
set memories [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# scan shift: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# clk: every port but the ring's and chain 15
set core_in [get_ports {rst_n req0_valid req0_data[*] req1_valid req1_data[*] credit_return[*] completion*_valid completion*_entry[*] copy_rd_valid copy_rd_slot[*] copy_rd_beat[*] copy_rd_data[*] copy_wr_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core -max 3000 $core_in
set_input_delay {*}$core -min 0 $core_in
set core_out [get_ports {req0_ready req1_ready cmd*_valid cmd*_data[*] copy_wr_valid copy_wr_channel[*] copy_wr_id[*] copy_wr_beat[*] copy_wr_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0 $core_out

# ring_clk: register ring and chain 15
set ring_in [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[15]}]
set_input_delay {*}$ring -max 3000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_out[15]}]
set_output_delay {*}$ring -max 3000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# ring to core: the two clocks are asynchronous, and every crossing passes a synchronizer or carries
# data that the handshake holds still, so only the delay of the wires and logic between them is bounded
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# core to ring: bounded for the same reason
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# ring to core: no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# core to ring: no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
