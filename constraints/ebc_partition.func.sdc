# Edge-checking partition, functional mode

# Clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}
set_max_transition 60 -clock_path [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The edge-store SRAMs have a typical view only, so their delays take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Functional mode holds scan_en at 0, which removes the shift paths through every scan flop and clock gate test enable.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
# A timing model is written without port drivers, because write_timing_model would count the clock port's driver into every arc.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Edge-store loads and frame control from the spine
set control_in [get_ports {rst_n scan_en ld_valid ld_addr[*] ld_data[*] ctl_start ctl_edges[*]}]
set control_out [get_ports {ctl_done[*]}]
set_input_delay {*}$outside -max 612 $control_in
set_input_delay {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max 612 $control_out
set_output_delay {*}$outside -min 0 $control_out

# Brick requests and returns
set brick_in [get_ports {req_credit[*] obs_valid[*] obs_data[*]}]
set brick_out [get_ports {req_valid[*] req_brick[*]}]
set_input_delay {*}$outside -max 612 $brick_in
set_input_delay {*}$outside -min 0 $brick_in
set_output_delay {*}$outside -max 612 $brick_out
set_output_delay {*}$outside -min 0 $brick_out

# Edge reports
set report_in [get_ports {report_credit[*]}]
set report_out [get_ports {report_valid[*] report_edge[*] report_blocked[*]}]
set_input_delay {*}$outside -max 612 $report_in
set_input_delay {*}$outside -min 0 $report_in
set_output_delay {*}$outside -max 612 $report_out
set_output_delay {*}$outside -min 0 $report_out

# Scan chains
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 612 $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max 612 $scan_out
set_output_delay {*}$outside -min 0 $scan_out
