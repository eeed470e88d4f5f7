# Partition clock tree
source flow/partition/stage.tcl
source flow/partition/corners.tcl
source flow/common/measure.tcl
load_corners $build/3_place.odb {SS FF}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5
# The platform's clock estimate (51 ohm/um) is nearly three times M5's.
set_wire_rc -clock -layer M5

# Clock the gates in LVT, like the tree's own buffers
# The gates stand at the branch roots, so their enables have the branch's
# latency less to arrive in, and the RVT gate's setup time cost another
# 20 ps on the slowest of them.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
  }
}

# Take the SRAM clock pins off the clock net
# The tree builder would give them a macro tree of their own, clocked well
# ahead of the registers. They are hung on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm
  $iterm disconnect
}

# Give the free-running registers a branch root of their own
# Most registers sit behind the 30 clock gates. With this buffer the clock
# net drives 31 branch roots of one kind, which the builder balances
# against each other, and every branch gets its own tree below. Its master
# is kept out of the tree's buffer list, or the builder would take the net
# as already buffered.
set free_pins {}
set x_sum 0
set y_sum 0
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} continue
  lappend free_pins $pin
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  incr x_sum $x
  incr y_sum $y
}
set count [llength $free_pins]
set clock_branch_buffer BUFx12f_ASAP7_75t_L
set free_root [sta::sta_to_db_inst [insert_buffer -net clk -load_pins $free_pins \
  -buffer_cell $clock_branch_buffer -buffer_name clk_free_root -net_name clk_free \
  -location [list [expr {$x_sum / $count / double($dbu)}] [expr {$y_sum / $count / double($dbu)}]]]]
puts "Clock: $count free-running registers behind [$free_root getName]"

# Build the tree
# The tree's own buffers are sized below against the slew limit, so dummy
# loads are left out.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -dont_use_dummy_load -macro_clustering_max_diameter 20 \
  -distance_between_buffers 40 -repair_clock_nets

# Time the built tree
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

# Run a buffer chain from the free-running root to each SRAM clock pin
# The chain has as many buffers as the free-running tree has levels, so
# the SRAM is clocked with the registers. It runs along the band between
# the SRAM rows and up the channel to the pin, which stands at the north
# end of the SRAM.
proc add_clock_buffer {block master name input x y} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x [expr {$y - $y % [$master getHeight]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

set levels 0
set net [[$free_root findITerm Y] getNet]
while {$net ne "NULL"} {
  set next NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
      break
    }
  }
  if {$next eq "NULL"} break
  incr levels
  set net $next
}

set sram_chain_buffer BUFx12_ASAP7_75t_L
set sram_clock_buffer BUFx16f_ASAP7_75t_L
set halo_dbu [expr {round(($sram_halo + 0.5) * $dbu)}]
set band_y [expr {[[$block getDieArea] yMax] / 2}]
lassign [$free_root getLocation] root_x root_y
set sram_roots {}
foreach iterm $sram_clocks {
  set sram [$iterm getInst]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set sram_box [$sram getBBox]
  if {$pin_x > ([$sram_box xMin] + [$sram_box xMax]) / 2} {
    set end_x [expr {[$sram_box xMax] + $halo_dbu}]
  } else {
    set end_x [expr {[$sram_box xMin] - $halo_dbu}]
  }
  set across [expr {abs($end_x - $root_x)}]
  set length [expr {abs($band_y - $root_y) + $across + abs($pin_y - $band_y)}]
  set name "[$sram getName]_clock"
  set feed [[$free_root findITerm Y] getNet]
  for {set k 1} {$k <= $levels} {incr k} {
    set along [expr {$length * $k / $levels}]
    set rise [expr {abs($band_y - $root_y)}]
    if {$along <= $rise} {
      set x $root_x
      set y [expr {$root_y + ($band_y > $root_y ? $along : -$along)}]
    } elseif {$along <= $rise + $across} {
      set x [expr {$root_x + ($end_x > $root_x ? 1 : -1) * ($along - $rise)}]
      set y $band_y
    } else {
      set x $end_x
      set y [expr {$band_y + ($pin_y > $band_y ? 1 : -1) * ($along - $rise - $across)}]
    }
    set master [expr {$k == $levels ? $sram_clock_buffer : $sram_chain_buffer}]
    set feed [add_clock_buffer $block [[ord::get_db] findMaster $master] ${name}_$k $feed \
      [expr {round($x)}] [expr {round($y)}]]
  }
  $iterm connect $feed
  lappend sram_roots ${name}_1
  puts [format "Clock: %s on a chain of %d buffers over %.1f um" [$sram getName] $levels \
    [expr {$length / double($dbu)}]]
}
detailed_placement
estimate_parasitics -placement

# Repair slow clock edges
# The builder keeps its branching buffers out of the SRAM columns, so a
# buffer that drives leaves in channel 2 can stand in channel 1 with its
# whole load at the far end of the wire. Such a buffer is moved to the
# middle of its loads, and one already there, with a single load or right
# after a clock gate is upsized. The tree must
# meet the 60 ps clock-pin slew limit at the slow corner once routed, so
# it is repaired on the placement estimate to the target in the settings.
set move_limit [expr {10 * $dbu}]
for {set round 1} {$round <= 8} {incr round} {
  set repaired {}
  set moved 0
  foreach name [clock_tree_pins $block] {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $clock_slew_target} continue
    set driver_pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver_pin]} continue
    set driver [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
    set size [lsearch $clock_sizes [[$driver getMaster] getName]]
    if {$size < 0 || $driver in $repaired} continue
    lappend repaired $driver
    set x_sum 0
    set y_sum 0
    set loads 0
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
      incr loads
    }
    set x [expr {$x_sum / $loads}]
    set y [expr {$y_sum / $loads}]
    lassign [$driver getLocation] driver_x driver_y
    set feeder [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects \
      [get_cells -of_objects $driver_pin] -filter "direction == input"]] -filter "direction == output"]
    set gated [expr {[llength $feeder] && [string match ICG* [get_property [get_cells -of_objects $feeder] ref_name]]}]
    if {$loads > 1 && !$gated && abs($x - $driver_x) + abs($y - $driver_y) > $move_limit} {
      $driver setLocation $x [expr {$y - $y % [[$driver getMaster] getHeight]}]
      incr moved
    } elseif {$size < [llength $clock_sizes] - 1} {
      $driver swapMaster [[ord::get_db] findMaster [lindex $clock_sizes [expr {$size + 1}]]]
    }
  }
  puts "Clock: slew repair round $round, [llength $repaired] buffers, $moved moved"
  if {![llength $repaired]} break
  detailed_placement
  estimate_parasitics -placement
}

# Split the first level of a gated branch whose loads stand far apart
# The buffer after a gate stays beside the gate, so a branch whose
# registers fill both channels still has a slow edge at its far loads.
# Its loads are then driven in two groups, each by a buffer in the middle
# of its group, which keeps the branch's levels equal.
set split_distance [expr {25 * $dbu}]
set split 0
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set first [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects \
    [get_pins -of_objects $gate -filter "direction == output"]] -filter "direction == input"]]
  if {[llength $first] != 1} continue
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $first \
    -filter "direction == output"]] -filter "direction == input"]
  set worst 0.0
  foreach pin $loads {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst <= $clock_slew_target} continue
  lassign [[sta::sta_to_db_inst $first] getLocation] driver_x driver_y
  set groups {near {} far {}}
  foreach pin $loads {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set side [expr {abs($x - $driver_x) + abs($y - $driver_y) > $split_distance ? "far" : "near"}]
    dict lappend groups $side $pin
  }
  if {![llength [dict get $groups near]] || ![llength [dict get $groups far]]} continue
  dict for {side pins} $groups {
    set x_sum 0
    set y_sum 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    insert_buffer -load_pins $pins -buffer_cell BUFx12_ASAP7_75t_L -buffer_name clock_split \
      -net_name clock_split -location [list [expr {$x_sum / [llength $pins] / double($dbu)}] \
      [expr {$y_sum / [llength $pins] / double($dbu)}]]
  }
  incr split
}
puts "Clock: $split gated branches split in two groups"
if {$split} {
  detailed_placement
  estimate_parasitics -placement
}

# Balance the branches
# The builder balances the branch roots, not the branches below them, so
# the gated branches come out up to 60 ps apart. Each branch whose
# registers are clocked early on average gets a delay buffer ahead of its
# root, one round at a time, until every branch is within half a buffer
# of the latest one at the start. The delay buffers are of the leaf size,
# so that they track the tree from corner to corner.
proc branch_clock_pins {root} {
  set pins {}
  set nets [list [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match BUF* $master]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {![string match fakeram* $master]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set roots [concat [get_cells -filter "ref_name =~ ICG*" *] [get_cells [$free_root getName]]]
set branches {}
foreach root $roots {
  dict set branches $root [branch_clock_pins $root]
}
foreach name $sram_roots {
  set last [string map [list _clock_1 _clock_$levels] $name]
  dict set branches [get_cells $name] [get_pins -of_objects [get_nets ${last}_net] -filter "direction == input"]
}
set delay_buffer BUFx8_ASAP7_75t_L
set delay_step 25.0
set target ""
for {set round 1} {$round <= 4} {incr round} {
  set means {}
  dict for {root pins} $branches {
    dict set means $root [mean_arrival $pins]
  }
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[lrange [dict values $means] 0 [llength $roots]-1]]
  }
  set delayed 0
  dict for {root mean} $means {
    if {$target - $mean < 0.75 * $delay_step} continue
    set input_name [expr {[string match ICG* [get_property $root ref_name]] ? "CLK" : "A"}]
    set input [get_pins -of_objects $root -filter "lib_pin_name == $input_name"]
    lassign [[sta::sta_to_db_inst $root] getLocation] x y
    insert_buffer -load_pins $input -buffer_cell $delay_buffer -buffer_name clock_delay \
      -net_name clock_delay -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr delayed
  }
  puts [format "Clock: balancing round %d, branch means %.1f to %.1f ps against %.1f, %d delayed" \
    $round [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] \
    $target $delayed]
  if {!$delayed} break
  detailed_placement
  estimate_parasitics -placement
}

# Report the tree
detailed_placement
estimate_parasitics -placement
set clock_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clk_free|clock_delay|delaybuf)} [$inst getName]] || [string match *_clock_* [$inst getName]]} {
    incr clock_cells
  }
}
file mkdir $build/reports
report_clock_latency > $build/reports/cts_latency.txt
puts "Clock: $clock_cells tree buffers"
report_figures "clock tree" $block {SS FF}
write_db $build/4_1_tree.odb

# Repair setup, then hold at both corners with the shift paths in view
free_scan_enable
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report timing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 -corner SS > $build/reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 -corner FF \
  > $build/reports/cts_hold.txt
report_figures "timing repair" $block {SS FF}
report_cell_counts $block

write_db $build/4_cts.odb
