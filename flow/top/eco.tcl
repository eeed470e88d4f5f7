# Top-level repair on the routed database

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_tree.tcl
source [file dirname [info script]]/routing.tcl
source [file dirname [info script]]/drive_nets.tcl
source flow/common/clock_slew.tcl
source flow/common/eco.tcl
set corners {SS FF}
set ::clock_tree_built 1

# Take the detailed route, or in the second pass the first pass's result
# The second pass times the first pass's routes on their own extraction
# and repairs what it still finds there: in run r18 the repair reckoned
# every net within the slew limit after its passes, and its routed result
# had a pin at 333.7 ps against 320 ps.
set pass [expr {[info exists ::env(TOP_ECO_PASS)] ? $::env(TOP_ECO_PASS) : 1}]
if {$pass == 1} {
  lassign {5_2_route route_drc.rpt 5_3_eco eco_drc.rpt} eco_in in_markers eco_out out_markers
} else {
  lassign {5_3_eco eco_drc.rpt 5_4_eco eco_2_drc.rpt} eco_in in_markers eco_out out_markers
}
load_corners $build/$eco_in.odb $corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
free_scan_enable
file mkdir $build/reports

# Find the signal nets at the router's markers
set marked [marker_nets $block $build/reports/$in_markers]
puts "Routing: [llength $marked] signal nets at the router's markers"

# Time the routed layout on its extracted parasitics
# Extracting here would drop the router's patches from the database. The
# placement estimate goes first, so that every net that the repair changes
# is estimated on its new pins: with the parasitics only read, a changed
# net had none, and the repair of run r16 reckoned setup at +10.1 ps after
# resizing drivers of nets whose wires held 300 to 580 ps of delay; the
# layout then missed by 338.6 ps. The parasitics read then stand for every
# net that stays as it was.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/$eco_in.spef
}
report_clock_figures "routed, pass $pass" $block
report_figures "routed, pass $pass" $corners

# Leave a clean first-pass result as it is
# The second pass repairs only where the first pass left a marker, a
# slack miss at SS or FF, a pin over a slew, capacitance or fanout limit,
# or a clock pin over the clock-path limit.
if {$pass == 2} {
  with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set misses [llength $marked]
  foreach corner $corners {
    if {[sta::worst_slack -max -corner $corner] < 0 || [sta::worst_slack -min -corner $corner] < 0} {
      incr misses
    }
  }
  if {[regexp {VIOLATED} $electrical]} {
    incr misses
  }
  foreach name [clock_tree_pins $block] {
    if {[get_property [get_pins $name] slew_max] > 60.0} {
      incr misses
      break
    }
  }
  if {!$misses} {
    puts "Timing: the first pass's routed result has no marker, no slack miss and no pin over a limit, no second repair"
    file copy -force $build/$eco_in.odb $build/$eco_out.odb
    close [open $build/reports/$out_markers w]
    return
  }
  puts "Timing: the first pass's routed result has [llength $marked] nets at markers and misses to repair"
}

# Note every cell as it stands, to find the ones that the repair touches,
# and the net on each of its pins
proc pin_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set nets [$inst getName] $pins
  }
  return $nets
}
set before [cell_states $block]
set connections [pin_nets $block]

# Balance the tree on the extracted parasitics
# Extracted, the tree came out 200 ps earlier than the global routes had
# estimated it, and unevenly: the spine registers at 341.7 to 448.6 ps
# (mean 392.2 ps), the north partitions' clk pins at 207 ps and the south
# ones' at 295 ps, each with 257 ps of tree inside, and hold failed by
# 83.6 ps (run r15). Every branch, bank leaf and partition chain that is
# early against the latest of them gets delay buffers ahead of its root.
# The target is the latest register branch's mean, as in the balances on
# the routes: a bank or a partition that comes later is left as it is,
# since a delay buffer can only make a sink later. Taken as the latest
# sink of every kind, the target was bank 2's clock pin in run r23, which
# the balances on the routes had left 55 ps after the registers' mean
# (620.3 against 561.2 ps once routed). The repair then delayed 25 roots
# by 65 buffers, moved the partitions' clk pins 24 to 72 ps later, and
# paid for the moves with hundreds of hold buffers.
# The new buffers' nets have no parasitics until they are routed, which
# counts their short wires as nothing. The register branches come first,
# and the chains and bank leaves only once no branch is early
# (clock_balance_delays).
set insertion [partition_insertion_delay [partition_view SS]]
set target [tcl::mathfunc::max {*}[lmap branch [clock_branches $block] {mean_arrival [lindex $branch 2]}]]

# insert_buffer legalizes each new buffer, and crashed in the legalizer
# before it had been set up in the session, so the legalizer runs once
# with every cell locked
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
for {set round 1} {$round <= 4} {incr round} {
  set delays [clock_balance_delays $block $target $insertion]
  set count 0
  foreach {inst pin buffers} $delays {
    incr count $buffers
  }
  puts [format "Clock: extracted balance round %d, target %.1f ps, %d roots delayed by %d buffers" $round \
    $target [expr {[llength $delays] / 3}] $count]
  if {![llength $delays]} break
  foreach {inst pin buffers} $delays {
    for {set buffer 0} {$buffer < $buffers} {incr buffer} {
      delay_clock_input $inst $pin
    }
  }
}
report_clock_figures "extracted balance" $block

# Read the constraints again, so that the port budgets count from the
# balanced tree's mean arrival on the extracted parasitics
read_sdc $::env(TOP_SDC)
free_scan_enable
report_figures "extracted balance" $corners

# Repair slew, setup and hold on the extracted parasitics
# No edit reroutes anything until the end, so hold repair runs to the end,
# within 5% of the cells in buffers. On the routed top of run r10, ten
# passes left hold at -33.3 ps with 403 buffers, and a run without a pass
# limit met it with 588 (run r15).
#
# No incremental global route runs beside the repair: with the placement
# estimate it stopped the setup repair with GRT-0703 (no segment reaching
# a pin), and estimated on the global routes instead, the repair stopped
# with RSZ-0074 on a net whose routes reached 64 of its 68 pins (run r17).
# The touched nets get guides of their own below.
#
# The margins stand for the routes that the changed nets get: in run r17,
# with 10 ps for setup and 5 ps for hold, the final extraction came out
# 20.8 ps worse in setup and 11.7 ps worse in hold at FF than the repair
# had reckoned. The hold margin is the full route's 8 ps: since the tree
# is balanced on the routes, the detailed route leaves few endpoints near
# zero, and in run r26 a 15 ps margin took 338 endpoints between 0 and
# 15 ps, most of them bank inputs, and added 280 hold buffers and 771
# rerouted nets for one endpoint that missed by 1.0 ps. Its final hold at
# FF came out 5.9 ps under that margin. The second pass repairs any miss
# that the routes of the first pass leave.
set_routing_layers -signal M2-M7 -clock M4-M7
set max_wire_length 160
repair_design -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10
#
# The hold repair keeps the same setup margin: left at its default of 0,
# the second pass of run r21 put a hold buffer on the res_ready input,
# ahead of its fanout, which the routes then took to -14.9 ps of setup at
# a clock gate's enable.
repair_timing -setup -setup_margin 25 -repair_tns 100
if {[catch {repair_timing -hold -setup_margin 25 -hold_margin 8 -max_buffer_percent 5} message]} {
  puts "Timing: hold repair stopped at its limit of buffers, hold is left as the finish stage reports it ($message)"
}
repair_design -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10

# Drive the nets that still break the slew limit on their routed wires
# repair_design buffers a net by its Steiner tree, and a net that the
# router took round the bank stack is far longer than that: after its last
# pass in run r17 it found 34 slew violations and inserted one buffer, and
# the layout went to sign-off with 55 pins over the limit, the worst at
# 791 ps. Each such net gets a strong buffer at its driver, which then
# drives the routed length; on run r17's final layout and parasitics this
# took 24 nets and left no pin over the limit.
proc slow_nets {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "slow_nets: no pin or port $name from the slew report"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [get_full_name $net] ni $nets} {
      lappend nets [get_full_name $net]
    }
  }
  return $nets
}
set slew_buffers [drive_nets [slow_nets] BUFx6f_ASAP7_75t_L slew_drive]
puts "Timing: $slew_buffers nets over the slew limit after the repair given a driving buffer"

# Split clock nets still over the limit at their largest driver, then
# upsize the clock drivers over the target
# In run r20b a BUFx24 driving a bank's two output gates across the stack
# left one gate's clock pin at 74.0 ps after detailed routing. The split
# adds a buffer's delay to part of a branch, which the second pass
# balances again on its extraction.
split_clock_nets $block [clock_tree_pins $block] 60.0 $clock_sizes
for {set round 1} {$round <= 3} {incr round} {
  if {![llength [upsize_clock_drivers [clock_tree_pins $block] $clock_slew_routed_target $clock_sizes]]} break
}

# Count a cell that changed only its threshold voltage as unchanged
# The flavours share their footprint and pins (in the kit's views NAND2x1
# and its flavours differ only in their implant layers), so the cell keeps
# its place and its nets their wires. Counted as changed, such cells took every net
# on them to the router: in a trial on run r17's routed layout with the
# margins above, 1,705 nets were rerouted against 903.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master location orient
  set now [[$inst getMaster] getName]
  if {$now eq $master || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} continue
  if {[regsub {_ASAP7_75t_(L|SL|R)$} $now {}] eq [regsub {_ASAP7_75t_(L|SL|R)$} $master {}]} {
    dict set before $name [list $now $location $orient]
    incr swapped
  }
}
puts "Timing: $swapped cells changed only their threshold voltage and keep their wires"

# Reroute every net that gained or lost a pin of a cell that stays
# The repair can swap a gate's inputs, or remove a buffer, without moving or
# resizing the cells on the nets concerned, whose wires then end at the
# wrong pins: in run r21 the second pass swapped the inputs of _25448_ (an
# AO21x1 that also changed its threshold voltage), so that its net
# _10706_ kept a wire to A1 while it was joined to A2. The router removed
# that wire and left the net unrouted, with no marker. Such nets join the
# nets at the router's markers; the cells keep their place and their other
# nets their wires.
set rewired 0
set now [pin_nets $block]
dict for {name pins} $connections {
  if {![dict exists $now $name] || [dict get $now $name] eq $pins} continue
  set current [dict get $now $name]
  foreach pin [lsort -unique [concat [dict keys $pins] [dict keys $current]]] {
    set old_net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
    set new_net [expr {[dict exists $current $pin] ? [dict get $current $pin] : ""}]
    if {$old_net eq $new_net} continue
    foreach net_name [list $old_net $new_net] {
      set net [expr {$net_name eq "" ? "NULL" : [$block findNet $net_name]}]
      if {$net ne "NULL" && $net ni $marked} {
        lappend marked $net
        incr rewired
      }
    }
  }
}
puts "Timing: $rewired nets gained or lost a pin of a cell that stays, and are rerouted"
legalize_new_cells $block $before
set touched [unroute_changed_nets $block $before $marked]
puts "Timing: [llength $touched] nets rerouted after the repair"

# Give the touched nets guides from a global route of the whole layout
# The global route of every net stands for the routed layout's use of each
# gcell, so the touched nets' guides go round the crowded ones. In run r18
# guides drawn over each touched net's pins, which ignore the gcells'
# capacity, took the router from 301 to 1,087 markers, most of them by
# bank 2's pins, among them a short of obs_data[634] to a VSS strap on M6
# that the first routing did not have. The nets that keep their wires are
# left as they are. The tree's new nets take its rule first, and layers
# are assigned by resistance as in the full route, so that a touched long
# net keeps to the upper layers.
assign_tree_ndr $block
set_top_routing_layers
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $build/reports/congestion_eco_$pass.rpt -resistance_aware
puts "Routing: [count_markers $build/reports/congestion_eco_$pass.rpt] congested gcells on the guides of the repair"

# Route the touched nets on the router's 12 threads in a session of its
# own; the finish stage times the result
# The router runs for up to 16 rounds and stops on its own once no marker
# is left: in the trial of run r17 its rounds ended at 28,041, 1,887,
# 1,169, 587 and 522 markers, still falling.
#
# Each session that stops on a pin without an access point (DRT-1231)
# names another pin: in run r21 the first pass stopped on ld_data[57]_reg/SE
# and then on u_spine.bank_write_data[234]_reg/SI, both of nets that the
# repair had not touched, and no inserted cell stood beside the first. So
# after the four sessions of one call, the nets found so far stay unrouted
# and a new call gets four more, up to three calls.
write_db $build/${eco_out}_unrouted.odb
for {set call 1} {1} {incr call} {
  if {![catch {route_repaired_nets $block $build/${eco_out}_unrouted.odb $build/$eco_out.odb \
      $build/reports/$out_markers 16 M2-M7 M4-M7} message]} break
  if {$call == 3 || ![string match "*pins without access points*" $message]} {
    error $message
  }
  set names [open $build/reports/$out_markers.nets]
  set count 0
  while {[gets $names name] >= 0} {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  close $names
  puts "Routing: $count nets at pins without access points stay unrouted for call [expr {$call + 1}]"
  write_db $build/${eco_out}_unrouted.odb
}
puts "Routing: [count_markers $build/reports/$out_markers] markers left after the repair pass $pass"
