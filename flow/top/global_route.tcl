# Top-level global routing

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_tree.tcl
set corners {SS FF}
set ::clock_tree_built 1
load_corners $build/4_cts.odb $corners
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
free_scan_enable
file mkdir $build/reports

# Route signals on M2 to M7 and the tree on M4 to M7
# M8 and M9 carry the power mesh alone. The partitions' abstracts block M1
# to M6 except the M6 bands left to the top, and the banks block M1 to M4.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Give M6 its full capacity
# Over the bank stack M6 is the only horizontal layer left, and the near
# lanes' taps and the banks' write data cross there; elsewhere it is
# lightly used.
set_global_routing_layer_adjustment M6 0.0

# Route with overflow allowed, so that the congestion can be reported and
# kept. The router writes its report only when gcells overflow, so an old
# one goes first.
file delete $build/reports/congestion.rpt $build/reports/congestion_repair.rpt
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/reports/congestion.rpt \
  -verbose
proc congested_gcells {file_name} {
  set count 0
  if {[file exists $file_name]} {
    set report [open $file_name]
    while {[gets $report line] >= 0} {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $report
  }
  return $count
}
set congested [congested_gcells $build/reports/congestion.rpt]
puts "Routing: $congested congested gcells after global routing"

# Find the bank stack
set stack {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  if {![llength $stack]} {
    set stack [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $stack x0 y0 x1 y1
  set stack [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}

# Report the routes' use of each layer over the bank stack
# The near lanes' taps cross the stack on M6, where the banks leave M5 and
# up free. The table sums the router's capacity and usage over the gcells
# whose centres lie on the stack, and the map gives M5 to M7 for each
# 8.64 um strip of its height.
proc report_stack_usage {label file_name} {
  global block tech stack dbu
  lassign $stack stack_west stack_south stack_east stack_north
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  set strip [expr {round(8.64 * $dbu)}]
  set report [open $file_name w]
  puts $report "Routing usage over the bank stack, $label"
  puts $report [format "stack x = %.2f to %.2f um, y = %.2f to %.2f um" [expr {$stack_west / double($dbu)}] \
    [expr {$stack_east / double($dbu)}] [expr {$stack_south / double($dbu)}] [expr {$stack_north / double($dbu)}]]
  puts $report ""
  puts $report [format "%-6s %10s %10s %8s %8s" layer capacity usage "use %" "max %"]
  set strips {}
  foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set capacity 0
    set usage 0
    set worst 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}]
      if {$x < $stack_west || $x > $stack_east} continue
      for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2}]
        if {$y < $stack_south || $y > $stack_north} continue
        set cell_capacity [$grid getCapacity $layer $i $j]
        set cell_usage [$grid getUsage $layer $i $j]
        set capacity [expr {$capacity + $cell_capacity}]
        set usage [expr {$usage + $cell_usage}]
        if {$cell_capacity > 0} {
          set worst [expr {max($worst, 100.0 * $cell_usage / $cell_capacity)}]
        }
        set band [expr {($y - $stack_south) / $strip}]
        foreach {key value} [list capacity $cell_capacity usage $cell_usage] {
          set old [expr {[dict exists $strips "$name,$band,$key"] ? [dict get $strips "$name,$band,$key"] : 0}]
          dict set strips "$name,$band,$key" [expr {$old + $value}]
        }
      }
    }
    set share [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}]
    puts $report [format "%-6s %10.0f %10.0f %8.1f %8.1f" $name $capacity $usage $share $worst]
    puts [format "Routing: %s, %s over the bank stack %.0f of %.0f tracks in use (%.1f%%), worst gcell %.1f%%" \
      $label $name $usage $capacity $share $worst]
  }
  puts $report ""
  puts $report [format "%-18s %8s %8s %8s" "strip y (um)" "M5 %" "M6 %" "M7 %"]
  set bands [expr {($stack_north - $stack_south + $strip - 1) / $strip}]
  for {set band [expr {$bands - 1}]} {$band >= 0} {incr band -1} {
    set line [format "%7.2f to %7.2f" [expr {($stack_south + $band * $strip) / double($dbu)}] \
      [expr {min($stack_north, $stack_south + ($band + 1) * $strip) / double($dbu)}]]
    foreach name {M5 M6 M7} {
      set capacity [expr {[dict exists $strips "$name,$band,capacity"] ? [dict get $strips "$name,$band,capacity"] : 0}]
      set usage [expr {[dict exists $strips "$name,$band,usage"] ? [dict get $strips "$name,$band,usage"] : 0}]
      append line [format " %8.1f" [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}]]
    }
    puts $report $line
  }
  close $report
}
report_stack_usage "global route" $build/reports/stack_usage.txt

# Stop on more than a few overflowing gcells
# After 30 rounds a handful of gcells over the stack stay one or two
# tracks over on M5 to M7, which the detailed router can take up; more
# means the floorplan has to change.
set congestion_limit 20
if {$congested > $congestion_limit} {
  write_db $build/5_1_grt_congested.odb
  error "global_route: $congested gcells overflow, more than $congestion_limit, see $build/reports/congestion.rpt"
}

# Report timing on the routed estimate
estimate_parasitics -global_routing
report_clock_figures "global route" $block
report_figures "global route" $corners

# Balance the tree on the routes
# The routed tree drifts from the placement estimate by branch: in run r10
# the east bands came 60 ps after the west ones and bank 2 90 ps after its
# registers, which broke hold by up to 97 ps at FF. Each branch that comes
# early against the latest one gets delay buffers ahead of its root, then
# each early bank its leaf, and each early partition its chain.
# The legalizer is run once first, since insert_buffer legalizes each new
# buffer and crashed (SIGFPE in dpl::Opendp::pointOffMacro) before the
# legalizer had been set up in this session.
set insertion [partition_insertion_delay [partition_view SS]]
detailed_placement
for {set round 1} {$round <= 4} {incr round} {
  set branches [clock_branches $block]
  set means [lmap branch $branches {mean_arrival [lindex $branch 2]}]
  set register_target [tcl::mathfunc::max {*}$means]
  set delays {}
  foreach branch $branches mean $means {
    set count [expr {int(($register_target - $mean) / $delay_step + 0.25)}]
    if {$count > 0} {
      lappend delays [lindex $branch 0] [lindex $branch 1] $count
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(u_part_\w+)_clock_1$} $name -> partition]} {
      set arrival [get_property [get_pins $partition/clk] arrival_max_rise]
      set wanted [expr {$register_target - $insertion}]
    } elseif {[string match *u_sram_clock $name]} {
      set bank_pin [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] 0]
      set arrival [get_property $bank_pin arrival_max_rise]
      set wanted $register_target
    } else {
      continue
    }
    set count [expr {int(($wanted - $arrival) / $delay_step + 0.25)}]
    if {$count > 0} {
      lappend delays $inst A $count
    }
  }
  puts [format "Clock: route balance round %d, branch means %.1f to %.1f ps, %d roots delayed" $round \
    [tcl::mathfunc::min {*}$means] $register_target [expr {[llength $delays] / 3}]]
  if {![llength $delays]} break

  # The incremental routes keep the congested gcells that the first route
  # let through, so they allow congestion as it did.
  global_route -start_incremental
  foreach {inst pin count} $delays {
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      delay_clock_input $inst $pin
    }
  }
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_balance.rpt
  estimate_parasitics -global_routing
}
report_clock_figures "global route balanced" $block

# Read the constraints again, so that the port budgets count from the
# balanced tree's mean arrival
read_sdc $::env(TOP_SDC)
free_scan_enable
estimate_parasitics -global_routing
report_figures "global route balanced" $corners

# Repair slew and setup on the routes, rerouting only the nets that change
# Hold is left to the clock tree stage. Repairing it here made no
# progress in 20 minutes, since every delay buffer reroutes nets in the
# crowded gcells over the stack. Slew is repaired again after setup,
# since a buffer that the setup repair removed left a BUFx2 driving 96 fF
# over 100 um in run r10. Wires are cut at 160 um: a bank's read data to
# the four partitions ran as one net of 66 fF behind a BUFx16f, whose far
# end read 539 ps (run r13). The resizer warns that a limit under 151 um
# adds delay, and at 120 um at placement it put 1,441 buffers on 845
# nets, after which global routing overflowed in 77 gcells.
set setup_margin 20
set max_wire_length 160
global_route -start_incremental
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_design -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_stack_usage "global route repaired" $build/reports/stack_usage_repair.txt

# Check antennas
# The kit's technology LEF has no antenna rules and the library no diode,
# so nothing can be repaired; the check must come out clean.
set antennas [check_antennas -report_file $build/reports/grt_antennas.rpt]
puts "Routing: $antennas nets with antenna violations after global routing"
if {$antennas > 0} {
  error "global_route: $antennas nets break the antenna rules and the kit has no diode to repair them"
}

# Report timing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 -corner SS > $build/reports/grt_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 -corner SS \
  > $build/reports/grt_hold_SS.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 -corner FF \
  > $build/reports/grt_hold_FF.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/grt_electrical.txt
report_clock_figures "global route repaired" $block
report_figures "global route repaired" $corners
report_design_area

write_guides $build/route.guide
write_db $build/5_1_grt.odb
