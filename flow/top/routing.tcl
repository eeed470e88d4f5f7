# Top-level global routing tools

# Routing layers and the router's capacity adjustments, the same for the
# first route and for every incremental route that follows it
proc set_top_routing_layers {} {
  # Route signals on M2 to M7 and the tree on M4 to M7
  # M8 and M9 carry the power mesh alone. The partitions' abstracts block M1
  # to M6 except the M6 bands left to the top, and the banks block M1 to M4.
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25

  # Give M6 its full capacity
  # Over the bank stack M6 is the only horizontal layer left, and the near
  # lanes' taps cross there; elsewhere it is lightly used.
  set_global_routing_layer_adjustment M6 0.0
}

# Bounding box of the bank stack in database units
proc bank_stack {block} {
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
  return $stack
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
