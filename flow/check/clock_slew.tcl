# Clock-path slew on a final layout
set start [clock seconds]
set level $::env(CLOCK_SLEW_LEVEL)
set mode $::env(CLOCK_SLEW_MODE)
set corner $::env(CLOCK_SLEW_CORNER)
set odb $::env(CLOCK_SLEW_ODB)
set spef $::env(CLOCK_SLEW_SPEF)
set limit $::env(CLOCK_SLEW_LIMIT)
set report $::env(CLOCK_SLEW_REPORT)
set scene "$level $mode at $corner"

# Stop with the result line that the make target looks for
proc fail {message} {
  global scene start
  puts "CLOCK SLEW FAIL $scene, $message, [expr {[clock seconds] - $start}] s"
  exit 1
}

# Check the inputs
if {$level ni {partition top}} {
  fail "unknown level $level"
}
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}
if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner"
}
if {![string is double -strict $limit] || $limit <= 0} {
  fail "limit $limit is not a positive number of ps"
}
foreach file [list $odb $spef] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
puts "Clock slew: $scene, $odb with $spef, limit $limit ps"

# Load the corner with the mode's constraints
# The partition's load_corners reads the SDC named by sdc_func in its
# settings, so the mode's file is put under that name for this session.
# The top's reads the file named by TOP_SDC.
set ::clock_tree_built 1
if {[catch {
  if {$level eq "partition"} {
    source flow/partition/stage.tcl
    source flow/partition/corners.tcl
    set sdc_func [set sdc_$mode]
    puts "Clock slew: $scene, constraints $sdc_func"
  } else {
    set ::env(TOP_SDC) constraints/tehachapi_ebc.$mode.sdc
    source flow/top/corners.tcl
    puts "Clock slew: $scene, constraints $::env(TOP_SDC), partition view [partition_view $corner]"
  }
  load_corners $odb [list $corner]
} message]} {
  fail "cannot load the corner: [lindex [split $message \n] 0]"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $odb"
}
if {[llength [all_clocks]] == 0} {
  fail "the constraints define no clock"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    set_propagated_clock $clock
    puts "Clock slew: $scene, clock [get_name $clock] set to propagated"
  }
}
puts "Clock slew: $scene, loaded after [expr {[clock seconds] - $start}] s"

# Read the extracted parasitics for this corner
if {[catch {read_spef -corner $corner $spef} message]} {
  fail "cannot read $spef: [lindex [split $message \n] 0]"
}
puts "Clock slew: $scene, parasitics read after [expr {[clock seconds] - $start}] s"

# Collect the pins of the tree
if {[catch {clock_tree_pins $block} names]} {
  fail "cannot walk the clock tree: [lindex [split $names \n] 0]"
}
if {[llength $names] == 0} {
  fail "no pins found on the clock tree"
}
set pins [dict create]
foreach name $names {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "tree pin $name is unknown to the timer"
  }
  dict set pins [get_full_name $pin] $name
}
puts "Clock slew: $scene, [dict size $pins] pins on the tree"

# Check that the tree walk reaches every register clock pin
# The walk passes buffers, inverters and gates only, so a register behind
# any other cell on the clock (a mux, say) would drop out of the check.
set missed {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $pins [get_full_name $pin]]} {
    lappend missed [get_full_name $pin]
  }
}
if {[llength $missed]} {
  fail "[llength $missed] register clock pins are not on the tree walk, first [lindex $missed 0]"
}

# Check that every driver on the tree has its extracted network
# A net left without parasitics would be timed on the wire estimate, which
# reads far lower slews. The report names pins with escaped brackets, as
# the database does, so both forms of each name are looked up.
set drivers [list [list clk clk]]
dict for {full name} $pins {
  if {[get_property [get_pins $full] direction] eq "output"} {
    lappend drivers [list $full $name]
  }
}
set annotation_file [file rootname $report].annotation.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set file [open $annotation_file]
set unannotated [dict create]
foreach line [split [read $file] \n] {
  if {[regexp {^ (\S+)$} $line -> driver]} {
    dict set unannotated $driver 1
  }
}
close $file
set bare {}
foreach driver $drivers {
  if {[dict exists $unannotated [lindex $driver 0]] || [dict exists $unannotated [lindex $driver 1]]} {
    lappend bare [lindex $driver 1]
  }
}
if {[llength $bare]} {
  fail "[llength $bare] of [llength $drivers] tree drivers lack parasitics, first [lindex $bare 0]"
}
puts "Clock slew: $scene, all [llength $drivers] tree drivers annotated"

# Read the slew of both edges at every pin
set slews {}
set unreadable {}
dict for {full name} $pins {
  set pin [get_pins $full]
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]
      || $rise <= 0 || $fall <= 0 || $rise > 1e6 || $fall > 1e6} {
    lappend unreadable "$name ($rise, $fall)"
    continue
  }
  lappend slews [list $name [expr {max($rise, $fall)}]]
}
if {[llength $unreadable]} {
  fail "[llength $unreadable] pins without a slew on both edges, first [lindex $unreadable 0]"
}

# Compare with the limit and write every pin over it, worst first
set slews [lsort -real -decreasing -index 1 $slews]
lassign [lindex $slews 0] worst_pin worst
set over {}
foreach entry $slews {
  if {[lindex $entry 1] > $limit} {
    lappend over $entry
  }
}
set file [open $report w]
puts $file "# Clock pins over $limit ps, $scene, from flow/check/clock_slew.tcl on $odb"
foreach entry $over {
  puts $file [format "%-80s %6.1f" {*}$entry]
}
close $file
foreach entry [lrange $over 0 9] {
  puts [format "Clock slew: %s, over: %s %.1f ps" $scene {*}$entry]
}
set seconds [expr {[clock seconds] - $start}]
set summary [format "worst %.1f ps at %s, %d of %d pins over %s ps" $worst $worst_pin [llength $over] \
  [llength $slews] $limit]
if {[llength $over]} {
  puts "CLOCK SLEW FAIL $scene, $summary, $seconds s"
  exit 1
}
puts "CLOCK SLEW PASS $scene, $summary, $seconds s"
exit 0
