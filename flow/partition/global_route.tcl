# Partition global routing
source flow/partition/stage.tcl
source flow/partition/corners.tcl
source flow/common/measure.tcl
source flow/common/clock_slew.tcl
set ::clock_tree_built 1
load_corners $build/4_cts.odb {SS FF}
set block [ord::get_db_block]
free_scan_enable
file mkdir $build/reports

# Route signals on M2 to M6 and the tree on M4 to M6
# The top's M6 bands are routing blockages from the floorplan, which the
# router keeps clear.
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -verbose

# Report timing on the routed estimate
estimate_parasitics -global_routing
report_figures "global route" $block {SS FF}

# Repair what the routes cost, rerouting only the nets that change
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40

# Upsize the clock drivers whose pins the routes leave slow
# This comes after the repairs, since a timing repair that follows the
# upsizing in the same incremental route stopped with EST-0104
# (inconsistent parasitics state).
upsize_clock_drivers [clock_tree_pins $block] $clock_slew_route_target $clock_sizes
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
estimate_parasitics -global_routing

# Check antennas
# The platform's technology LEF has no antenna rules and no diode cell,
# so there is nothing to repair; the check must still come out clean.
set antennas [check_antennas -report_file $build/reports/grt_antennas.rpt]
puts "Routing: $antennas nets with antenna violations after global routing"

# Report timing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 -corner SS > $build/reports/grt_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 -corner FF \
  > $build/reports/grt_hold.txt
report_figures "global route repaired" $block {SS FF}
report_cell_counts $block

write_guides $build/route.guide
write_db $build/5_1_grt.odb
