# Top-level detailed routing

source [file dirname [info script]]/corners.tcl
set corners {SS FF}
set ::clock_tree_built 1
load_corners $build/5_1_grt_rerouted.odb $corners
set block [ord::get_db_block]
free_scan_enable
file mkdir $build/reports

# Route on M2 to M7 with the guides from global routing
# The router runs on 12 threads, fixed so that the result repeats, and
# stops on its own once no marker is left; the markers left are reported.
# Stopped after 4 rounds, run r18 kept 301 markers. Stopped after 16, run
# r28 kept 18, still falling (98, 54, 54, 18 in its last four rounds), all
# but one in one spot among bank 2's write-data pins, so the router now has
# up to 64 rounds, its own default.
set_thread_count 12
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/logs/maze.log \
  -droute_end_iter 64 -verbose 1

# Count the router's markers
puts "Routing: [count_markers $build/reports/route_drc.rpt] markers left by the detailed router"

# Check antennas and connectivity
# The technology LEF has no antenna rules, so the check must come out clean.
set antennas [check_antennas -report_file $build/reports/drt_antennas.rpt]
puts "Routing: $antennas nets with antenna violations after detailed routing"
if {![design_is_routed]} {
  error "detail_route: the design has unrouted nets"
}

# Rename nets that share a name with a cell
# The tree's nets from the clock tree stage carry their driver's name. A
# SPEF read back into OpenSTA leaves such a net without parasitics: in run
# r15 the 79 tree nets so named read as pin loads alone, the routed tree
# came out 200 ps early and uneven, and the repair stage balanced it on
# those figures. Renamed, the same routes read 550.9 to 606.1 ps at the
# spine registers and 343.8 to 348.7 ps at the partitions' pins.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# Save the routes before extraction
write_db $build/5_2_route.odb

# Report timing on extracted parasitics
extract_corners $build/5_2_route.spef $corners
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 -corner SS > $build/reports/route_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 -corner SS \
  > $build/reports/route_hold_SS.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 -corner FF \
  > $build/reports/route_hold_FF.txt
report_clock_figures "detailed route" $block
report_figures "detailed route" $corners
