# Top-level repair on the routed database

source [file dirname [info script]]/corners.tcl
source flow/common/eco.tcl
set corners {SS FF}
set ::clock_tree_built 1
load_corners $build/5_2_route.odb $corners
set block [ord::get_db_block]
free_scan_enable
file mkdir $build/reports

# Find the signal nets at the router's markers
set marked [marker_nets $block $build/reports/route_drc.rpt]
puts "Routing: [llength $marked] signal nets at the router's markers"

# Time the routed layout on its extracted parasitics
# Extracting here would drop the router's patches from the database.
foreach corner $corners {
  read_spef -corner $corner $build/5_2_route.spef
}
report_clock_figures "routed" $block
report_figures "routed" $corners

# Note every cell as it stands, to find the ones that the repair touches
set before [cell_states $block]

# Repair slew, setup and hold on the extracted parasitics
# On the extracted parasitics no edit reroutes anything until the end, so
# hold repair runs to the end, within 5% of the cells in buffers. On the
# routed top of run r10, ten passes left hold at -33.3 ps with 403
# buffers, and a run without a pass limit met it with 588 (run r15).
#
# The incremental route only gives the touched nets their guides, with
# the gcells' capacity taken as unlimited, and the detailed router finds
# the tracks. Against the real capacity it maze-routed the 1,745 touched
# nets of the r10 layout for over 20 minutes without an end, and for 15
# with 5 rounds against congestion; unlimited, it took 2 seconds for
# 1,930 nets (run r15).
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental -allow_congestion -infinite_cap
set max_wire_length 160
repair_design -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
repair_design -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10
legalize_new_cells $block $before
set touched [unroute_changed_nets $block $before $marked]
puts "Timing: [llength $touched] nets rerouted after the repair"
global_route -end_incremental -allow_congestion -infinite_cap \
  -congestion_report_file $build/reports/congestion_eco.rpt

# Route the touched nets on the router's 12 threads, for 4 rounds as the
# first routing, in a session of its own; the finish stage times the result
write_db $build/5_3_eco_unrouted.odb
route_repaired_nets $block $build/5_3_eco_unrouted.odb $build/5_3_eco.odb $build/reports/eco_drc.rpt 4 M2-M7 M4-M7
puts "Routing: [count_markers $build/reports/eco_drc.rpt] markers left after the repair"
