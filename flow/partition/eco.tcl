# Partition repair on the routed database
source flow/partition/stage.tcl
source flow/partition/corners.tcl
source flow/common/measure.tcl
source flow/common/eco.tcl
source flow/common/clock_slew.tcl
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
  if {[lindex [worst_clock_slew [ord::get_db_block]] 0] > $::clock_slew_routed_target} {
    incr misses
  }
  return $misses
}
if {![llength $marked] && ![timing_misses]} {
  puts "Timing: routed layout meets setup at SS, hold at SS and FF and the clock slew target, and has no marker, no repair"
  file copy -force $build/5_2_route.odb $build/5_3_eco.odb
  return
}

# Note every cell as it stands, to find the ones that the repair touches
set before [cell_states $block]

# Repair on the extracted parasitics, with the routes of untouched nets kept
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
upsize_clock_drivers [clock_tree_pins $block] $clock_slew_routed_target $clock_sizes
legalize_new_cells $block $before
set touched [unroute_changed_nets $block $before $marked]
puts "Timing: [llength $touched] nets rerouted after the repair"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# Route the touched nets on the router's 12 threads
# The router stops after 10 rounds, since markers that the first routing
# left at two SRAM pins stayed through 20 later rounds. It runs in a session
# of its own, and the finish stage times the result.
write_db $build/5_3_eco_unrouted.odb
route_repaired_nets $block $build/5_3_eco_unrouted.odb $build/5_3_eco.odb $build/reports/eco_drc.rpt 10 \
  [join $routing_layers -] [join $clock_layers -]
