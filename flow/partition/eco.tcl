# Partition repair on the routed database
source flow/partition/stage.tcl
source flow/partition/corners.tcl
source flow/common/measure.tcl
source flow/common/eco.tcl
set ::clock_tree_built 1
load_corners $build/5_2_route.odb {SS FF}
set block [ord::get_db_block]
free_scan_enable
file mkdir $build/reports

# Find the nets at the markers that the detailed router left
set marked [marker_nets $block $build/reports/route_drc.rpt]
puts "Routing: [llength $marked] signal nets at the router's markers"

# Time the routed layout on the parasitics extracted after routing
# Extracting here would drop the router's patches from the database.
foreach corner {SS FF} {
  read_spef -corner $corner $build/5_2_route.spef
}
report_figures "routed" $block {SS FF}
proc timing_misses {} {
  set misses 0
  foreach corner {SS FF} {
    if {[sta::worst_slack -min -corner $corner] < 0} {
      incr misses
    }
  }
  if {[sta::worst_slack -max -corner SS] < 0} {
    incr misses
  }
  return $misses
}
if {![llength $marked] && ![timing_misses]} {
  puts "Timing: routed layout meets setup at SS and hold at SS and FF and has no marker, no repair"
  file copy -force $build/5_2_route.odb $build/5_3_eco.odb
  return
}

# Slow the hold paths by threshold voltage first
# A routed repair with hold buffers stopped on a pin without an access
# point (DRT-1231) that the repair had not touched, however many nets
# around it were unrouted. The swaps need no routing, and where they meet
# timing and no marker is left, the stage ends there.
if {![llength $marked] && [sta::worst_slack -max -corner SS] >= 0} {
  set swaps [slow_hold_paths {SS FF} $hold_margin 30]
  report_figures "threshold swaps" $block {SS FF}
  if {![timing_misses]} {
    puts "Timing: $swaps threshold swaps meet setup at SS and hold at SS and FF, no routing repair"
    write_db $build/5_3_eco.odb
    return
  }
}

# Note every cell as it stands, to find the ones that the repair touches
set before [cell_states $block]

# Repair on the extracted parasitics, with the routes of untouched nets kept
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
legalize_new_cells $block $before
set touched [unroute_changed_nets $block $before $marked]
puts "Timing: [llength $touched] nets rerouted after the repair"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# Route the touched nets on the router's 12 threads
# The router stops after 10 rounds, since markers that the first routing
# left at two SRAM pins stayed through 20 later rounds.
set_thread_count 12
route_repaired_nets $block $build/reports/eco_drc.rpt 10
set antennas [check_antennas -report_file $build/reports/eco_antennas.rpt]
puts "Routing: $antennas nets with antenna violations after the repair"
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
write_db $build/5_3_eco.odb

# Report timing on extracted parasitics
extract_corners $build/5_3_eco.spef {SS FF}
report_figures "repaired route" $block {SS FF}
report_cell_counts $block
