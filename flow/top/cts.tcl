# Top-level clock tree

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_tree.tcl
set corners {SS FF}
load_corners $build/3_4_place.odb $corners
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports

# Find the bank stack, the clock pin and the spine's middle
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
lassign $stack stack_west stack_south stack_east stack_north
set clock_port [$block findBTerm clk]
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [$pin_box yMax]
set middle_x [expr {($stack_west + $stack_east) / 2}]
set middle_y [expr {[[$block getDieArea] yMax] / 2}]
puts [format "Clock: port at (%.2f, %.2f), bank stack y = %.2f to %.2f" \
  [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}] \
  [expr {$stack_south / double($dbu)}] [expr {$stack_north / double($dbu)}]]

# Nearest row site to a point, for buffers that must stand beside the banks
proc row_site_near {x y width} {
  global block
  set best ""
  set best_distance 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_x [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
    set distance [expr {abs($site_x - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $site_x [$box yMin]]
      set best_distance $distance
    }
  }
  return $best
}

# Place a clock buffer on a net and give it an output net of its own
proc add_clock_buffer {master_name name input x y} {
  global block db
  set master [$db findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}[row_site_near $x $y [$master getWidth]]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

# Point at a fraction of a path through corners {x y}
proc along_path {corners fraction} {
  set length 0
  set legs {}
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    if {$x1 eq ""} break
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $x0 $y0 $x1 $y1 $leg]
    incr length $leg
  }
  set left [expr {$fraction * $length}]
  foreach leg $legs {
    lassign $leg x0 y0 x1 y1 leg_length
    if {$left <= $leg_length || $leg eq [lindex $legs end]} {
      set share [expr {$leg_length > 0 ? min(1.0, $left / double($leg_length)) : 0.0}]
      return [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
    }
    set left [expr {$left - $leg_length}]
  }
}

proc path_length {corners} {
  set length 0
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    if {$x1 eq ""} break
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# Take the bank and partition clock pins off the clock net
# The tree builder would put them on a macro tree of their own. They are
# hung on the finished tree instead, the banks with the registers and the
# partitions ahead of them by their insertion delay.
set clock_net [$clock_port getNet]
set bank_clocks {}
set partition_clocks {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "fakeram7_64x256"} {
    lappend bank_clocks $iterm
  } elseif {[$master isBlock]} {
    lappend partition_clocks $iterm
  }
}
foreach iterm [concat $bank_clocks $partition_clocks] {
  $iterm disconnect
}
set spine_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend spine_loads $iterm
  }
}
puts "Clock: [llength $spine_loads] spine clock pins, [llength $bank_clocks] banks, [llength $partition_clocks] partitions"

# Run the trunk from the port to the root below the bank stack
# The trunk goes north on the port's line to the stack's south end, with a
# buffer at least every 70 um. No clock net crosses the stack: the banks
# block M1 to M4 there, and the near lanes' taps fill M6 over it, so the
# router took clock nets the long way round (up to 650 ps of slew).
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_step [expr {70 * $dbu}]
set turn_y [expr {$stack_south - 2 * $dbu}]
lassign [row_site_near $middle_x $turn_y [[$db findMaster $trunk_buffer] getWidth]] root_x root_y
set trunk_path [list $pin_x $pin_y $pin_x $root_y $root_x $root_y]
set trunk_stages [expr {int(ceil([path_length $trunk_path] / double($trunk_step)))}]
set feed $clock_net
for {set stage 0} {$stage <= $trunk_stages} {incr stage} {
  set name [expr {$stage == $trunk_stages ? "clk_root" : "clk_trunk_$stage"}]
  set point [along_path $trunk_path [expr {$stage / double($trunk_stages)}]]
  set feed [add_clock_buffer $trunk_buffer $name $feed {*}$point]
}
set root_net $feed
puts [format "Clock: trunk of %d buffers over %.1f um to the root at (%.2f, %.2f)" [expr {$trunk_stages + 1}] \
  [expr {[path_length $trunk_path] / double($dbu)}] [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]

# Give the spine its own branch off the root
# A delay ahead of this buffer moves every spine register at once, which
# the partitions' chains may need.
set spine_net [add_clock_buffer BUFx12f_ASAP7_75t_L clk_spine $root_net $root_x $root_y]

# Feed each side of the stack from the spine branch
# Each feed runs out along the stack's south end to the middle of its
# column and up to mid-height, where that side's spread starts. The two
# feeds are mirror images, so both sides are clocked alike.
set die_box [$block getDieArea]
set spine_west $stack_west
set spine_east $stack_east
foreach row [$block getRows] {
  set box [$row getBBox]
  set spine_west [expr {min($spine_west, [$box xMin])}]
  set spine_east [expr {max($spine_east, [$box xMax])}]
}
set column_x [dict create w [expr {($spine_west + $stack_west) / 2}] e [expr {($stack_east + $spine_east) / 2}]]
set feed_step [expr {60 * $dbu}]
set side_nets {}
dict for {side x} $column_x {
  set feed_path [list $root_x $root_y $x $root_y $x $middle_y]
  set stages [expr {max(2, int(ceil([path_length $feed_path] / double($feed_step))))}]
  set feed $spine_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set feed [add_clock_buffer $trunk_buffer clk_feed_${side}_$stage $feed \
      {*}[along_path $feed_path [expr {$stage / double($stages)}]]]
  }
  dict set side_nets $side $feed
  puts [format "Clock: %s feed of %d buffers over %.1f um" $side $stages [expr {[path_length $feed_path] / double($dbu)}]]
}

# Spread the clock along each column in a tree of equal arms
# The spine is cut into eight bands of equal height. From the feed a
# binary tree of buffers on the column's centre line reaches a tap in the
# middle of each band, with arms of a quarter, an eighth and a sixteenth of
# the height, so that every tap is as far from the root. The builder then
# makes a local tree below each tap for the band's registers on that side.
# Arms longer than 50 um get repeaters along them: the quarter-height arms
# of 93 um, driven as one net from the feed, showed up to 195 ps of slew
# and 65 ps of wire delay on the routed top (run r10).
set band_count 8
set die_height [$die_box yMax]
set band_height [expr {$die_height / double($band_count)}]
set node_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
set arm_limit [expr {50 * $dbu}]
proc spread_clock {net x parent_y low high bands name} {
  global node_buffer tap_buffer arm_limit
  set taps {}
  set half [expr {($high - $low) / 2.0}]
  foreach {child_low child_high side} [list $low [expr {$low + $half}] s [expr {$low + $half}] $high n] {
    set y [expr {round(($child_low + $child_high) / 2.0)}]
    set arm $net
    set repeaters [expr {int(ceil(abs($y - $parent_y) / double($arm_limit))) - 1}]
    for {set repeater 1} {$repeater <= $repeaters} {incr repeater} {
      set arm [add_clock_buffer $node_buffer ${name}_${side}_arm_$repeater $arm $x \
        [expr {round($parent_y + ($y - $parent_y) * $repeater / double($repeaters + 1))}]]
    }
    if {$bands == 2} {
      lappend taps [add_clock_buffer $tap_buffer ${name}_$side $arm $x $y]
    } else {
      set child [add_clock_buffer $node_buffer ${name}_$side $arm $x $y]
      lappend taps {*}[spread_clock $child $x $y $child_low $child_high [expr {$bands / 2}] ${name}_$side]
    }
  }
  return $taps
}
set side_taps {}
set tap_nets {}
dict for {side x} $column_x {
  set taps [spread_clock [dict get $side_nets $side] $x $middle_y 0 $die_height $band_count clk_spread_$side]
  dict set side_taps $side $taps
  lappend tap_nets {*}$taps
}

# Side of the stack that a point lies on
proc stack_side {x} {
  global middle_x
  return [expr {$x < $middle_x ? "w" : "e"}]
}

# Give each register the tap of its band and side, and take the gates off
# The gates' clock inputs are placed on the spread once the gated trees
# are built.
set gates {}
set band_loads {}
foreach iterm $spine_loads {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr {min($band_count - 1, int($y / $band_height))}]
  set side [stack_side $x]
  $iterm connect [lindex [dict get $side_taps $side] $band]
  dict incr band_loads $side
}
puts "Clock: [llength $tap_nets] taps, [dict get $band_loads w] registers west and [dict get $band_loads e] east of the stack, [llength $gates] clock gates"

# Split each gated branch at the stack
# A gate whose registers lie on both sides drives a strong buffer beside
# it, which feeds a buffer at the middle of each side's registers, so that
# the builder never clusters registers across the stack. Only that one
# buffer's net crosses it. A gate placed across the stack from three
# quarters or more of its registers is first moved to their side: bank 3's
# gate stood west of 249 of its 256 registers, and its crossing net showed
# 271 ps of slew on the global routes (run r10).
set gated_roots {}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set sides {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend sides [stack_side $x] $iterm
  }
  if {[dict size $sides] < 2} {
    lappend gated_roots $gated
    continue
  }
  set west [llength [dict get $sides w]]
  set east [llength [dict get $sides e]]
  set major [expr {$west > $east ? "w" : "e"}]
  lassign [$gate getLocation] gate_x gate_y
  if {[stack_side $gate_x] ne $major && max($west, $east) >= 0.75 * ($west + $east)} {
    $gate setLocation {*}[row_site_near [dict get $column_x $major] $gate_y [[$gate getMaster] getWidth]]
    puts "Clock: [$gate getName] moved to the $major column, beside most of its registers"
  }
  set gate_name [regsub -all {[\\\[\]]} [$gate getName] _]
  foreach iterm $loads {
    $iterm disconnect
  }
  set drive [add_clock_buffer BUFx12f_ASAP7_75t_L ${gate_name}_drive $gated {*}[$gate getLocation]]
  dict for {side pins} $sides {
    set x_sum 0
    set y_sum 0
    foreach iterm $pins {
      lassign [[$iterm getInst] getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    set count [llength $pins]
    set branch [add_clock_buffer BUFx8_ASAP7_75t_L ${gate_name}_$side $drive \
      [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
    foreach iterm $pins {
      $iterm connect $branch
    }
    lappend gated_roots $branch
  }
  puts [format "Clock: %s split at the stack, %d registers west and %d east" [$gate getName] \
    [llength [dict get $sides w]] [llength [dict get $sides e]]]
}
detailed_placement

# Remove taps without registers
foreach net $tap_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$loads} {
    set tap [[driver_of $net] getInst]
    puts "Clock: [$tap getName] has no registers and is removed"
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $net
    set tap_nets [lsearch -all -inline -not -exact $tap_nets $net]
    dict for {side taps} $side_taps {
      dict set side_taps $side [lmap tap $taps {expr {$tap eq $net ? "" : $tap}}]
    }
  }
}

# Build the local and gated trees
# The nets are listed, so that the trunk and the spread are not buffered
# again and every gated branch gets a tree of its own.
set cts_nets {}
foreach net $tap_nets {
  lappend cts_nets [$net getName]
}
foreach net $gated_roots {
  lappend cts_nets [$net getName]
}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -clk_nets [join $cts_nets " "] -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -dont_use_dummy_load -distance_between_buffers 40 -repair_clock_nets
set_propagated_clock [all_clocks]

# Buffer the gated trees' long wires
# Registers behind one gate can lie along the whole spine (the loads to
# the partitions), and the builder leaves wires of over 100 um between
# their upper levels. The spread's arms are shorter and stay as built.
repair_clock_nets -max_wire_length 100
detailed_placement
estimate_parasitics -placement

# Repair slow clock edges
# The builder sizes its buffers against the library's transition limit,
# far above the 60 ps clock-pin limit, and some of its branching buffers
# stand well away from their loads. A buffer driving a slow pin is moved to
# the middle of its loads when it stands more than 10 um away and is
# neither right after a clock gate nor part of the trunk or the spread, and
# upsized otherwise; a gate's own slow output
# pulls its single load next to it. The tree is repaired to 45 ps on the
# placement estimate, to leave room for the routes.
set clock_slew_target 45.0
set move_limit [expr {10 * $dbu}]
set clock_moved {}
proc repair_clock_slew {round} {
  global block db clock_slew_target clock_sizes move_limit clock_moved
  set repaired {}
  set moved 0
  foreach name [clock_tree_pins $block] {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $clock_slew_target} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [driver_of $net]
    if {$driver eq "" || [$driver getInst] in $repaired} continue
    set inst [$driver getInst]
    lappend repaired $inst
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set load [lindex $loads 0]
      if {[llength $loads] == 1 && [$load getName] ni $clock_moved} {
        $load setLocation {*}[$inst getLocation]
        lappend clock_moved [$load getName]
        incr moved
      }
      continue
    }
    set size [lsearch $clock_sizes [[$inst getMaster] getName]]
    if {$size < 0} continue
    set x_sum 0
    set y_sum 0
    foreach load $loads {
      lassign [$load getLocation] x y
      incr x_sum $x
      incr y_sum $y
    }
    set x [expr {$x_sum / [llength $loads]}]
    set y [expr {$y_sum / [llength $loads]}]
    lassign [$inst getLocation] driver_x driver_y
    set feeder [driver_of [[$inst findITerm A] getNet]]
    set gated [expr {$feeder ne "" && [string match ICG* [[[$feeder getInst] getMaster] getName]]}]
    set spread [regexp {^clk_(trunk|root|spine|feed|spread)} [$inst getName]]
    if {[llength $loads] > 1 && !$gated && !$spread && [$inst getName] ni $clock_moved && \
        abs($x - $driver_x) + abs($y - $driver_y) > $move_limit} {
      $inst setLocation {*}[row_site_near $x $y [[$inst getMaster] getWidth]]
      lappend clock_moved [$inst getName]
      incr moved
    } elseif {$size < [llength $clock_sizes] - 1} {
      $inst swapMaster [$db findMaster [lindex $clock_sizes [expr {$size + 1}]]]
    }
  }
  puts "Clock: slew repair round $round, [llength $repaired] drivers, $moved moved"
  return [llength $repaired]
}

proc repair_clock_slews {} {
  global block clock_slew_target
  for {set round 1} {$round <= 8} {incr round} {
    if {![repair_clock_slew $round]} break
    detailed_placement
    estimate_parasitics -placement
  }
  foreach name [clock_tree_pins $block] {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $clock_slew_target} {
      puts [format "Clock: %s still at %.1f ps" $name $slew]
    }
  }
}

proc net_distance {net x y} {
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Balance branches against a target
# Each branch whose registers are clocked early on average gets a delay
# buffer ahead of its root, one round at a time, until it is within three
# quarters of a buffer of the target. With no target given, the latest
# branch at the start sets it.
proc balance_branches {label branches {target ""}} {
  global delay_step
  for {set round 1} {$round <= 8} {incr round} {
    set means {}
    foreach {root pins} $branches {
      lappend means [mean_arrival $pins]
    }
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}$means]
    }
    set delayed 0
    foreach {root pins} $branches mean $means {
      if {$target - $mean < 0.75 * $delay_step} continue
      delay_clock_input $root [expr {[string match ICG* [[$root getMaster] getName]] ? "CLK" : "A"}]
      incr delayed
    }
    puts [format "Clock: %s round %d, means %.1f to %.1f ps against %.1f, %d delayed" $label \
      $round [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target $delayed]
    if {!$delayed} break
    detailed_placement
    estimate_parasitics -placement
  }
}

# Balance the bands
# The bands hold from a handful of registers beside the banks to several
# hundred at the north end, so their local trees differ in depth.
foreach gate $gates {
  lassign [$gate getLocation] x y
  set band [expr {min($band_count - 1, int($y / $band_height))}]
  set tap [lindex [dict get $side_taps [stack_side $x]] $band]
  if {$tap eq ""} {
    set tap [lindex [dict get $side_taps [expr {[stack_side $x] eq "w" ? "e" : "w"}]] $band]
  }
  [$gate findITerm CLK] connect $tap
}
estimate_parasitics -placement
repair_clock_slews
set bands {}
foreach net $tap_nets {
  set registers [tree_registers $net]
  if {[llength $registers]} {
    lappend bands [[driver_of $net] getInst] $registers
  }
}
balance_branches bands $bands

# Hang each clock gate on the spread
# The registers behind a gate come out later than the band's by the gate
# and its gated tree. Each gate goes to the net of the root or of the
# spread above the taps whose driver's arrival is the latest that leaves
# its registers no later than the bands', searched within 60 um and then
# 90 um, and delay buffers ahead of it trim the rest. Failing that, it
# takes the earliest such net within 60 um. The taps' nets are left out,
# so that a band's delay never moves a gate.
set free_pins {}
foreach net $tap_nets {
  lappend free_pins {*}[tree_registers $net]
}
set free_mean [mean_arrival $free_pins]
set candidates [list $root_net]
foreach net [tree_nets $spine_net] {
  set driver [[driver_of $net] getInst]
  if {$net ni $tap_nets && [regexp {^clk_(spine|feed|spread)} [$driver getName]]} {
    lappend candidates $net
  }
}
proc net_arrival {net} {
  set driver [driver_of $net]
  return [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
}
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  set offset [expr {[mean_arrival [tree_registers [[$gate findITerm GCLK] getNet]]] - [pin_arrival $gate CLK]}]
  set wanted [expr {$free_mean - $offset}]
  lassign [$gate getLocation] x y
  set best ""
  set earliest ""
  foreach reach {60 90} {
    foreach net $candidates {
      if {[net_distance $net $x $y] > $reach * $dbu} continue
      set arrival [net_arrival $net]
      if {$reach == 60 && ($earliest eq "" || $arrival < [net_arrival $earliest])} {
        set earliest $net
      }
      if {$arrival <= $wanted && ($best eq "" || $arrival > [net_arrival $best])} {
        set best $net
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    set best $earliest
  }
  if {$best eq ""} {
    puts "Clock: [$gate getName] stays on its band's tap"
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $best
  puts [format "Clock: %s on %s, %.1f ps ahead of its registers, %.1f ps wanted" [$gate getName] \
    [$best getName] $offset [expr {[net_arrival $best] - $wanted}]]
}
estimate_parasitics -placement
repair_clock_slews
set gated {}
foreach gate $gates {
  lappend gated $gate [tree_registers [[$gate findITerm GCLK] getNet]]
}
balance_branches gates $gated [mean_arrival $free_pins]
balance_branches branches [concat $bands $gated]

# Hang each bank's clock pin on the tree
# The bank takes a leaf buffer of its own beside its clock pin, fed from
# the spread above the taps, and delay buffers ahead of the leaf bring it
# to the registers' mean. The feed is the net of the spread on the pin's
# side of the stack with the latest arrival within 60 um of the pin, else
# the nearest one on that side, so that no bank's clock crosses the stack.
# Hung below a tap, a bank took every delay that balanced the tap's band:
# in run r23 bank 2's leaf hung below a band that took two delays for its
# registers, which left the bank 29 ps after the registers' mean on the
# full route's estimate and 63 ps after it once routed (trial r24), and
# most of the routed repair's hold buffers at the bank's write-data
# inputs. Above the taps, no band's delay moves a bank.
proc spine_register_pins {} {
  global tap_nets gates
  set pins {}
  foreach net $tap_nets {
    lappend pins {*}[tree_registers $net]
  }
  foreach gate $gates {
    lappend pins {*}[tree_registers [[$gate findITerm GCLK] getNet]]
  }
  return $pins
}

set register_pins [spine_register_pins]
set register_mean [mean_arrival $register_pins]
set leaf_buffer BUFx8_ASAP7_75t_L
set bank_leaves {}
foreach iterm $bank_clocks {
  set bank [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set latest ""
  set nearest ""
  foreach net $candidates {
    lassign [[[driver_of $net] getInst] getLocation] driver_x driver_y
    if {[stack_side $driver_x] ne [stack_side $x]} continue
    set distance [net_distance $net $x $y]
    if {$nearest eq "" || $distance < [net_distance $nearest $x $y]} {
      set nearest $net
    }
    if {$distance <= 60 * $dbu && ($latest eq "" || [net_arrival $net] > [net_arrival $latest])} {
      set latest $net
    }
  }
  set feed [expr {$latest ne "" ? $latest : $nearest}]
  set name "[$bank getName]_clock"
  $iterm connect [add_clock_buffer $leaf_buffer $name $feed $x $y]
  lappend bank_leaves [$block findInst $name]
  puts [format "Clock: %s on a leaf buffer from %s at %.1f ps, %.1f um away" [$bank getName] [$feed getName] \
    [net_arrival $feed] [expr {[net_distance $feed $x $y] / double($dbu)}]]
}
detailed_placement
estimate_parasitics -placement
for {set round 1} {$round <= 4} {incr round} {
  set delayed 0
  foreach leaf $bank_leaves {
    set bank_pin [get_pins -of_objects [get_nets -of_objects [get_pins "[$leaf getName]/Y"]] -filter "direction == input"]
    set count [expr {int(($register_mean - [get_property $bank_pin arrival_max_rise]) / $delay_step + 0.25)}]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      delay_clock_input $leaf A
    }
    incr delayed [expr {max(0, $count)}]
  }
  puts [format "Clock: banks round %d, %d delay buffers against the registers' mean %.1f ps" $round $delayed \
    $register_mean]
  if {!$delayed} break
  detailed_placement
  estimate_parasitics -placement
}
foreach leaf $bank_leaves {
  set bank_pin [get_pins -of_objects [get_nets -of_objects [get_pins "[$leaf getName]/Y"]] -filter "direction == input"]
  puts [format "Clock: %s at %.1f ps" [get_full_name $bank_pin] [get_property $bank_pin arrival_max_rise]]
}

# Feed each partition ahead of the spine's registers by its insertion delay
# Each partition gets a buffer chain from the root down the side of the
# stack and out to its clock pin, with a buffer at least every 60 um, and
# delay buffers ahead of the chain trim its arrival. Where a chain would
# come too late, the spine branch is delayed first.
set insertion [partition_insertion_delay [partition_view SS]]
puts [format "Clock: partition insertion delay %.1f ps from %s" $insertion [partition_view SS]]
set chain_buffer BUFx12f_ASAP7_75t_L
set partition_buffer BUFx24_ASAP7_75t_L
set chain_step [expr {60 * $dbu}]
set chain_paths {}
set longest 0
foreach iterm $partition_clocks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side_x [dict get $column_x [stack_side $x]]
  set chain_path [list $root_x $root_y $side_x $root_y $side_x $y $x $y]
  set stages [expr {max(2, int(ceil([path_length $chain_path] / double($chain_step))))}]
  dict set chain_paths $iterm [list $chain_path $stages]
  set longest [expr {max($longest, $stages)}]
}
set port_arrival [pin_arrival [$block findInst clk_trunk_0] A]
set root_arrival [pin_arrival [$block findInst clk_root] Y]
set stage_delay [expr {($root_arrival - $port_arrival) / ($trunk_stages + 1)}]
set lead [expr {$register_mean - $insertion - $root_arrival}]
for {set round 1} {$round <= 12 && $lead < $longest * $stage_delay} {incr round} {
  delay_clock_input [$block findInst clk_spine] A
  estimate_parasitics -placement
  set register_mean [mean_arrival $register_pins]
  set lead [expr {$register_mean - $insertion - $root_arrival}]
  puts [format "Clock: spine branch delayed, registers now at %.1f ps on average" $register_mean]
}
set chain_heads {}
dict for {iterm chain} $chain_paths {
  lassign $chain chain_path stages
  set partition [$iterm getInst]
  set feed $root_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set master [expr {$stage == $stages ? $partition_buffer : $chain_buffer}]
    set feed [add_clock_buffer $master "[$partition getName]_clock_$stage" $feed \
      {*}[along_path $chain_path [expr {$stage / double($stages)}]]]
  }
  $iterm connect $feed
  dict set chain_heads $partition [$block findInst "[$partition getName]_clock_1"]
  puts [format "Clock: %s on a chain of %d buffers over %.1f um" [$partition getName] $stages \
    [expr {[path_length $chain_path] / double($dbu)}]]
}
detailed_placement
estimate_parasitics -placement

# Delay the spine branch while a chain comes late
# The estimate of the chains' own delay from the trunk's leaves out their
# longer wires, and the north chains came 50 ps late (run r10).
for {set round 1} {$round <= 8} {incr round} {
  set late [tcl::mathfunc::max {*}[lmap partition [dict keys $chain_heads] \
    {expr {[pin_arrival $partition clk] - ($register_mean - $insertion)}}]]
  if {$late < 0.75 * $delay_step} break
  delay_clock_input [$block findInst clk_spine] A
  detailed_placement
  estimate_parasitics -placement
  set register_mean [mean_arrival $register_pins]
  puts [format "Clock: spine branch delayed for a chain %.1f ps late, registers now at %.1f ps on average" \
    $late $register_mean]
}
for {set round 1} {$round <= 8} {incr round} {
  set delayed 0
  dict for {partition head} $chain_heads {
    set early [expr {$register_mean - $insertion - [pin_arrival $partition clk]}]
    if {$early < 0.75 * $delay_step} continue
    delay_clock_input $head A
    incr delayed
  }
  if {!$delayed} break
  detailed_placement
  estimate_parasitics -placement
}
dict for {partition head} $chain_heads {
  puts [format "Clock: %s clk at %.1f ps, target %.1f ps" [$partition getName] \
    [pin_arrival $partition clk] [expr {$register_mean - $insertion}]]
}

# Time the built tree
# The constraints are read again so that the port budgets count from the
# registers' mean clock arrival.
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
set clock_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clk_|clock_delay)} [$inst getName]] || [string match *_clock* [$inst getName]]} {
    incr clock_cells
  }
}
puts "Clock: $clock_cells tree buffers"
report_clock_latency > $build/reports/cts_latency.txt
foreach {root pins} [concat $bands $gated] {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  puts [format "Clock: branch %s, %d registers at %.1f to %.1f ps, mean %.1f ps" [$root getName] [llength $pins] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean_arrival $pins]]
}
report_clock_figures "clock tree" $block
report_figures "clock tree" $corners
write_db $build/4_1_tree.odb

# Repair setup at the slow corner, then hold at both corners with the
# shift paths in view
# The hold margin covers the drift of the tree from this estimate to the
# balanced global routes.
set setup_margin 20
set hold_margin 15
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
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 -corner SS \
  > $build/reports/cts_hold_SS.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 -corner FF \
  > $build/reports/cts_hold_FF.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.txt
report_clock_figures "timing repair" $block
report_figures "timing repair" $corners
report_design_area
write_db $build/4_cts.odb
