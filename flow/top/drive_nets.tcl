# Top-level driving buffers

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
