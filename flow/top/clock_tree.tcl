# Top-level clock tree tools

# Driver of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets of a tree and the registers' clock pins on it, through its buffers
proc tree_nets {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc tree_registers {net} {
  set pins {}
  foreach tree_net [tree_nets $net] {
    foreach iterm [$tree_net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [regexp {^(BUF|ICG)} [$master getName]]} continue
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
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

proc pin_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

# Put a delay buffer ahead of a clock input, beside its cell
# The delay buffers are of a tree size, so that they track the tree from
# corner to corner.
set delay_buffer BUFx8_ASAP7_75t_L
set delay_step 25.0
proc delay_clock_input {inst pin} {
  global delay_buffer dbu
  lassign [$inst getLocation] x y
  insert_buffer -load_pins [get_pins "[$inst getName]/$pin"] -buffer_cell $delay_buffer \
    -buffer_name clock_delay -net_name clock_delay_net \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}


# Branches of the finished tree, each as its root cell, the root's input
# pin and the registers' clock pins below it
# A band's root is a tap, a buffer of the spread with no other spread
# buffer below it, and a gated branch's root is its clock gate.
proc clock_branches {block} {
  set branches {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set registers [tree_registers [[$inst findITerm GCLK] getNet]]
      set pin CLK
    } elseif {[regexp {^clk_spread_} [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      set leaf 1
      foreach tree_net [tree_nets $net] {
        foreach iterm [$tree_net getITerms] {
          if {[$iterm isInputSignal] && [regexp {^clk_spread_} [[$iterm getInst] getName]]} {
            set leaf 0
          }
        }
      }
      if {!$leaf} continue
      set registers [tree_registers $net]
      set pin A
    } else {
      continue
    }
    if {[llength $registers]} {
      lappend branches [list $inst $pin $registers]
    }
  }
  return $branches
}

# Clock buffer sizes, smallest first, and the clock-pin slew targets on the
# routes
# The tree must meet the 60 ps clock-path limit at SS once routed. Its
# drivers are upsized to 50 ps on the global routes and to 57 ps on the
# extracted routes: in run r18 the worst pin read 97.1 ps on the global
# routes and 76.9 ps on the final layout, a feed buffer driving 126 um.
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_slew_route_target 50.0
set clock_slew_routed_target 57.0

# Delays that balance the tree against a target: each register branch
# early against it, as its root and input pin with a count of delay
# buffers, and only once no branch is early, each early partition chain
# and bank leaf
# The leaves and chains are timed on the registers' settled arrivals. When
# the banks' leaves hung below a band's tap, a branch's delays and a
# leaf's added: taken together on the routed layout of run r15 the banks
# came 150 ps after the target, and in the full route's balance of run
# r23 bank 2's branch took two delay buffers and its leaf a third in one
# round, which left its clock pin at 616.9 ps against the registers'
# 561.7 ps. The leaves now hang on the spread above the taps.
proc clock_balance_delays {block target insertion} {
  global delay_step
  set delays {}
  foreach branch [clock_branches $block] {
    set count [expr {int(($target - [mean_arrival [lindex $branch 2]]) / $delay_step + 0.25)}]
    if {$count > 0} {
      lappend delays [lindex $branch 0] [lindex $branch 1] $count
    }
  }
  if {[llength $delays]} {
    return $delays
  }
  foreach {inst arrival} [clock_chain_arrivals $block $insertion] {
    set count [expr {int(($target - $arrival) / $delay_step + 0.25)}]
    if {$count > 0} {
      lappend delays $inst A $count
    }
  }
  return $delays
}

# Roots of the partitions' chains and the banks' leaves, each with the
# arrival that it sets: a partition's registers, a bank's clock pin
proc clock_chain_arrivals {block insertion} {
  set arrivals {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(u_part_\w+)_clock_1$} $name -> partition]} {
      lappend arrivals $inst [expr {[get_property [get_pins $partition/clk] arrival_max_rise] + $insertion}]
    } elseif {[string match *u_sram_clock $name]} {
      set bank_pin [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] 0]
      lappend arrivals $inst [get_property $bank_pin arrival_max_rise]
    }
  }
  return $arrivals
}

# Balance the tree on the global routes
# Each branch that comes early against the target gets delay buffers ahead
# of its root, and once no branch is early, each early bank its leaf and
# each early partition its chain, for up to four rounds of incremental
# routes. With no target given, the latest branch of the first round sets
# it, and it stays there. The target is returned. The route flags are those
# of the route that the balance follows, so that the nets it reroutes take
# their layers by the same rule.
proc balance_on_routes {label block insertion register_target report {route_flags {}}} {
  for {set round 1} {$round <= 4} {incr round} {
    set branches [clock_branches $block]
    set means [lmap branch $branches {mean_arrival [lindex $branch 2]}]
    if {$register_target eq ""} {
      set register_target [tcl::mathfunc::max {*}$means]
    }
    set delays [clock_balance_delays $block $register_target $insertion]
    puts [format "Clock: %s balance round %d, branch means %.1f to %.1f ps, %d roots delayed" $label $round \
      [tcl::mathfunc::min {*}$means] $register_target [expr {[llength $delays] / 3}]]
    if {![llength $delays]} break

    # The incremental routes keep the congested gcells that the first route
    # let through, so they allow congestion as it did. The flag goes on
    # -start_incremental too, since global_route sets it afresh at every
    # call and the updates during the edits route under it: without it the
    # repair in run r14 stopped inside repair_design with GRT-0232 after 40
    # minutes on one thread.
    global_route -start_incremental -allow_congestion {*}$route_flags
    foreach {inst pin count} $delays {
      for {set buffer 0} {$buffer < $count} {incr buffer} {
        delay_clock_input $inst $pin
      }
    }
    detailed_placement
    assign_tree_ndr $block
    global_route -end_incremental -allow_congestion -congestion_report_file $report {*}$route_flags
    estimate_parasitics -global_routing
  }
  return $register_target
}

# Split the clock nets that stay slow at the largest driver
# A net whose driver has no larger size and still leaves a pin over the
# limit gets a buffer of that size halfway between the driver and the
# middle of its far loads, which it then drives, so that neither wire runs
# the whole way. In run r18 a BUFx12f drove three delay buffers and the
# next feed buffer over 126 um, and their inputs read 73 to 77 ps on the
# final layout. The far loads are those beyond the widest step in their
# distances from the driver where that step is 20 um or more, else the
# farther half: in run r21 a leaf of the west counts gate reached four
# registers 41 to 49 um from its driver and one 115 um away, and a split
# that took the farther half put its buffer 6 um from the driver, which
# left that register at 88.9 ps. The new buffers' delay is left to the
# balance that follows.
proc split_clock_nets {block pins limit sizes} {
  global dbu
  set largest [lindex $sizes end]
  set split {}
  foreach name $pins {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $limit} continue
    set net [get_nets -of_objects $pin]
    set driver_pin [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver_pin]} continue
    set driver [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
    if {[[$driver getMaster] getName] ne $largest || [get_full_name $net] in $split} continue
    lappend split [get_full_name $net]
    lassign [$driver getLocation] driver_x driver_y
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
      lappend loads [list $load [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
    }
    set loads [lsort -real -index 1 $loads]
    set first [expr {[llength $loads] / 2}]
    set widest [expr {20.0 * $dbu}]
    for {set index 1} {$index < [llength $loads]} {incr index} {
      set step [expr {[lindex $loads $index 1] - [lindex $loads [expr {$index - 1}] 1]}]
      if {$step >= $widest} {
        set widest $step
        set first $index
      }
    }
    set far {}
    set x 0
    set y 0
    foreach entry [lrange $loads $first end] {
      lappend far [lindex $entry 0]
      set x [expr {$x + [lindex $entry 2]}]
      set y [expr {$y + [lindex $entry 3]}]
    }
    set x [expr {($x / [llength $far] + $driver_x) / 2}]
    set y [expr {($y / [llength $far] + $driver_y) / 2}]
    insert_buffer -load_pins $far -buffer_cell $largest -buffer_name clock_split -net_name clock_split_net \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  puts "Clock: [llength $split] clock nets split for pins over [format %.0f $limit] ps at the largest driver"
  return [llength $split]
}

# Route the tree above its leaves with a free track on each side
# Routed in the default rule, the tree's long nets took the neighbours'
# coupling wherever they ran through crowded gcells: in run r23 the west
# feed clk_feed_w_1 read 11.9 fF on its 43 um, 9.0 fF of it coupling,
# against 6.5 fF on the global routes, while the trunk, which runs clear,
# read 5.6 against 6.8 fF. The routed tree's nets ranged from 0.59 to 1.16
# times their estimated wire capacitance (10th to 90th percentile), so
# bank 0's clock pin came 19.0 ps after the full route's estimate and the
# repair on the routed layout balanced the tree again. With a track left
# free on each side the coupling falls and the estimate holds. The leaves,
# which reach the registers' pins in the rows, keep the default rule. The
# rule is given for every layer, with the default width and spacing below
# M4 and above M7, where the tree does not route.
set clock_ndr clock_2s
proc assign_tree_ndr {block} {
  global clock_ndr
  if {[$block findNonDefaultRule $clock_ndr] eq "NULL"} {
    create_ndr -name $clock_ndr \
      -width {M1 0.018 M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032 M8 0.04 M9 0.04 Pad 0.04} \
      -spacing {M1 0.018 M2 0.018 M3 0.018 M4 0.072 M5 0.072 M6 0.096 M7 0.096 M8 0.04 M9 0.04 Pad 0.078}
  }
  set rule [$block findNonDefaultRule $clock_ndr]
  set count 0
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {![regexp {^(BUF|INV|ICG)} [$master getName]]} {
        set leaf 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    if {!$leaf} {
      $net setNonDefaultRule $rule
      incr count
    }
  }
  puts "Clock: $count tree nets above the leaves routed with $clock_ndr"
  return $count
}
