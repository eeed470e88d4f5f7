# Top-level global routing: a full route of the repaired netlist
# The detailed router takes its guides from this route. On the guides that
# the incremental routes of the balance and repair left, it still had
# 16,537 markers after three of its four rounds, most of them on M2 and
# M3, against 1,370 after two rounds on the guides of run r10. The 3,163
# nets that those incremental routes changed had lost 54,000 of their
# 107,000 guide boxes, most of them on M4 to M7, and M6 over the bank
# stack held half the tracks that the first route had put there (run r15).

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_tree.tcl
source [file dirname [info script]]/routing.tcl
set corners {SS FF}
set ::clock_tree_built 1
load_corners $build/5_1_grt.odb $corners
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
free_scan_enable
file mkdir $build/reports
set_top_routing_layers

# Route as the first route did, with the same limit on congested gcells,
# and with layers assigned by resistance on the placement estimate's slack
# Without it, a BUFx2 into the bank 0 arbiter's request logic drove 64 fF
# across the bank stack with 584 ps of wire delay, and setup missed by
# 439.8 ps at SS (TNS -201.1 ns); routed in detail, that net ran 187 of its
# 309 um on M2 and M3 (run r16). A trial route of the same repaired netlist with the
# resistance-aware assignment, and the same congestion, missed by 216.0 ps
# (TNS -56.2 ns) (run r17).
file delete $build/reports/congestion_reroute.rpt
estimate_parasitics -placement
assign_tree_ndr $block
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/reports/congestion_reroute.rpt \
  -verbose -resistance_aware
set congested [count_markers $build/reports/congestion_reroute.rpt]
puts "Routing: $congested congested gcells after the full route of the repaired netlist"
set stack [bank_stack $block]
report_stack_usage "full route of the repaired netlist" $build/reports/stack_usage_reroute.txt
set congestion_limit 20
if {$congested > $congestion_limit} {
  write_db $build/5_1_grt_reroute_congested.odb
  error "global_reroute: $congested gcells overflow, more than $congestion_limit, see $build/reports/congestion_reroute.rpt"
}

# Check antennas
# The kit's technology LEF has no antenna rules and the library no diode,
# so nothing can be repaired; the check must come out clean.
set antennas [check_antennas -report_file $build/reports/reroute_antennas.rpt]
puts "Routing: $antennas nets with antenna violations after the full route"
if {$antennas > 0} {
  error "global_reroute: $antennas nets break the antenna rules and the kit has no diode to repair them"
}

# Balance the tree again on the new routes, then repair setup and hold
# The full route moves the tree's own routes. In run r18 the south
# partitions' clk pins came 60 ps later on it than on the first route,
# and hold at FF went from -20.9 ps unrepaired on the first route to -8.6 ps
# on the full route and -10.4 ps after detailed routing, which then moved
# the clock pins by 18 ps at most. The tree is therefore balanced on these
# routes, and setup and hold are repaired with margins that cover the
# detailed router's changes. The few cells that this adds are routed
# incrementally.
estimate_parasitics -global_routing
report_figures "full route read" $corners
set insertion [partition_insertion_delay [partition_view SS]]
detailed_placement
balance_on_routes "full route" $block $insertion "" $build/reports/congestion_reroute_balance.rpt \
  -resistance_aware
read_sdc $::env(TOP_SDC)
free_scan_enable
estimate_parasitics -global_routing
report_figures "full route balanced" $corners
# Slew and capacitance are repaired on these routes too, with margins for
# the detailed routes: no stage repaired them after the full route in run
# r23, and routed in detail the long nets came out 5 to 34% over their
# estimated wire capacitance (obs_data[1311] 27.6 against 20.7 fF, its
# slew 374.3 against 279.9 ps), which left 95 pins over the 320 ps limit
# against 3 on the full route, and the repair on the routed layout
# buffered 80 nets with 124 buffers.
# The incremental routes assign layers by resistance as the full route
# does: in trial r26 a clone that the setup repair added put a new pin on
# a 121 um net that the full route had run on M5, and the incremental
# route without that rule took it back on M3 for 123 um, which turned
# +11.4 ps of setup before the repair into -28.8 ps after it.
global_route -start_incremental -allow_congestion -resistance_aware
repair_design -max_wire_length 160 -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 8 -max_buffer_percent 2
detailed_placement
check_placement -verbose
assign_tree_ndr $block
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_reroute_repair.rpt \
  -resistance_aware

# Report timing on the new routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 -corner SS > $build/reports/reroute_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 -corner FF \
  > $build/reports/reroute_hold_FF.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/reroute_electrical.txt
report_clock_figures "full route" $block
report_figures "full route" $corners

write_guides $build/route.guide
write_db $build/5_1_grt_rerouted.odb
