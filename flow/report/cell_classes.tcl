# Cell classes of a final layout

read_db $::env(CLASS_ODB)
set block [ord::get_db_block]

# Sort every cell by the step that made it
# The classes follow the names that the flow and the tools give their
# cells; what no pattern takes came from synthesis.
set classes {
  tap       {TAPCELL*}
  fill      {FILLER* DECAP*}
  tree      {clkbuf* clk_* clock_* *_clock *_clock_* cts_* clock_split*}
  hold      {hold*}
  repair    {rebuffer* split* wire* max_length* max_cap* input* output* place* slew_drive* partition_drive*
             write_data_* driver_* repair*}
  tie       {TIE*}
}
set counts [dict create]
set macros 0
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set name [$inst getName]
  set master_name [$master getName]
  set found synthesis
  foreach {class patterns} $classes {
    foreach pattern $patterns {
      if {[string match $pattern $name] || ($class in {tap fill tie} && [string match $pattern $master_name])} {
        set found $class
        break
      }
    }
    if {$found ne "synthesis"} break
  }
  dict incr counts $found
  if {$found ne "fill"} {
    incr total
  }
}
puts "Classes: [file tail $::env(CLASS_ODB)] of [$block getName]"
foreach class {synthesis tree hold repair tap tie fill} {
  puts [format "Classes: %-10s %7d" $class [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]]
}
puts [format "Classes: cells %d without fill, %d macros" $total $macros]
