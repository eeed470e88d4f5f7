# Clock-pin slew repair on routed estimates

# Upsize the driver of every clock pin over the target
# Only sizes change here: a moved clock buffer would undo the balance of
# its branch, while a larger one of the same kind keeps its place and
# nearly its delay. The drivers changed are returned, so that the caller
# can legalize them and reroute their nets.
proc upsize_clock_drivers {pins target sizes} {
  set upsized {}
  foreach name $pins {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $target} continue
    set driver_pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver_pin]} continue
    set driver [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
    if {$driver in $upsized} continue
    set size [lsearch $sizes [[$driver getMaster] getName]]
    if {$size < 0 || $size == [llength $sizes] - 1} {
      puts [format "Clock: %s at %.1f ps, its driver %s (%s) has no larger size" $name \
        [get_property $pin slew_max] [$driver getName] [[$driver getMaster] getName]]
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
    lappend upsized $driver
  }
  puts "Clock: [llength $upsized] clock drivers upsized for pins over [format %.0f $target] ps"
  return $upsized
}
