# Partition detailed routing
source flow/partition/stage.tcl
source flow/partition/corners.tcl
source flow/common/measure.tcl
set ::clock_tree_built 1
load_corners $build/5_1_grt.odb {SS FF}
set block [ord::get_db_block]
free_scan_enable
file mkdir $build/reports

# Route on M2 to M6 with the guides from global routing
# The router is stopped after 24 rounds. Here it had come down to about
# ten markers by then, and the rounds after 40 took up to an hour each
# without clearing the last seven; the repair stage reroutes the nets at
# the markers that are left.
# The router runs on 12 threads, fixed so that the result repeats.
set_thread_count 12
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/logs/maze.log \
  -droute_end_iter 24 -verbose 1

# Count the router's markers
set markers 0
if {[file exists $build/reports/route_drc.rpt]} {
  set report [open $build/reports/route_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $report
}
puts "Routing: $markers markers left by the detailed router"

# Check antennas
# The technology LEF has no antenna rules, so the check must come out
# clean and there is nothing to repair.
set antennas [check_antennas -report_file $build/reports/drt_antennas.rpt]
puts "Routing: $antennas nets with antenna violations after detailed routing"
if {![design_is_routed]} {
  error "detail_route: the design has unrouted nets"
}

# Save the routes before extraction, which drops the router's patches
write_db $build/5_2_route.odb

# Report timing on extracted parasitics
extract_corners $build/5_2_route.spef {SS FF}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 -corner SS > $build/reports/route_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 -corner FF \
  > $build/reports/route_hold.txt
report_figures "detailed route" $block {SS FF}
report_cell_counts $block
