# Tehachapi-EBC functional mode

# Clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_max_transition 60 -clock_path [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The obstacle banks have a typical view only, so their delays take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Functional mode holds scan_en at 0, which removes the shift paths through every scan flop and clock gate test enable.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {res_valid res_data[*]}]

# Budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Packet stream from the voxelizer at the south end
set packet_in [get_ports {pkt_valid pkt_data[*]}]
set packet_out [get_ports pkt_ready]
set_input_delay {*}$outside -max 380 $packet_in
set_input_delay {*}$outside -min 0 $packet_in
set_output_delay {*}$outside -max 380 $packet_out
set_output_delay {*}$outside -min 0 $packet_out

# Result stream to the graph-search core across the die
set result_in [get_ports res_ready]
set result_out [get_ports {res_valid res_data[*]}]
set_input_delay {*}$outside -max 470 $result_in
set_input_delay {*}$outside -min 0 $result_in
set_output_delay {*}$outside -max 470 $result_out
set_output_delay {*}$outside -min 0 $result_out

# Reset and scan
set test_in [get_ports {rst_n scan_en scan_in[*]}]
set test_out [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 470 $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max 470 $test_out
set_output_delay {*}$outside -min 0 $test_out
