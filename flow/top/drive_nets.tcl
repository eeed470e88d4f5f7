# Top-level driving buffers, for nets into the partitions' input pins and others

# Give every net whose slew at a partition input pin exceeds the threshold
# (ps) a strong buffer at its driver, and return how many were buffered
# The partition's timing view holds its input checks as single values,
# taken with no slew at its pins, and gives its pins no slew limit, so no
# repair at the top looks at them. In run r17, over 300 partition input
# pins were over the 320 ps limit on the final layout, up to 635 ps, and flat
# timing failed by 102.7 ps through a pin at 430 ps, where the top read
# -9.3 ps.
proc drive_partition_inputs {threshold buffer_cell prefix} {
  set nets {}
  foreach pin [get_pins u_part_*/*] {
    if {[get_property $pin direction] ne "input"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [string match */clk [get_full_name $pin]]} continue
    if {[[sta::sta_to_db_net $net] getSigType] in {POWER GROUND}} continue
    if {[get_property $pin slew_max] <= $threshold} continue
    if {[get_full_name $net] ni $nets} {
      lappend nets [get_full_name $net]
    }
  }
  return [drive_nets $nets $buffer_cell $prefix]
}

# Give each named net a buffer of the given cell at its driver, which then
# drives all of the net's loads, and return how many were buffered
proc drive_nets {names buffer_cell prefix} {
  set count 0
  foreach name $names {
    set drivers [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      puts "Timing: $name has no single cell driver and gets no driving buffer"
      continue
    }
    lassign [[sta::sta_to_db_pin [lindex $drivers 0]] getAvgXY] found x y
    incr count
    insert_buffer -buffer_cell $buffer_cell -net $name \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
  }
  return $count
}
