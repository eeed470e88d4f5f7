# Top-level repair on the routed database

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_tree.tcl
source flow/common/eco.tcl
set corners {SS FF}
set ::clock_tree_built 1
load_corners $build/5_2_route.odb $corners
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
free_scan_enable
file mkdir $build/reports

# Find the signal nets at the router's markers
set marked [marker_nets $block $build/reports/route_drc.rpt]
puts "Routing: [llength $marked] signal nets at the router's markers"

# Time the routed layout on its extracted parasitics
# Extracting here would drop the router's patches from the database.
foreach corner $corners {
  read_spef -corner $corner $build/5_2_route.spef
}
report_clock_figures "routed" $block
report_figures "routed" $corners

# Note every cell as it stands, to find the ones that the repair touches
set before [cell_states $block]

# Balance the tree on the extracted parasitics
# Extracted, the tree came out 200 ps earlier than the global routes had
# estimated it, and unevenly: the spine registers at 341.7 to 448.6 ps
# (mean 392.2 ps), the north partitions' clk pins at 207 ps and the south
# ones' at 295 ps, each with 257 ps of tree inside, and hold failed by
# 83.6 ps (run r15). Every branch, bank leaf and partition chain that is
# early against the latest of them gets delay buffers ahead of its root.
# The target is the latest sink of the first round: a register branch's
# mean, a bank's clock pin or a partition's pin plus its insertion delay.
# The new buffers' nets have no parasitics until they are routed, which
# counts their short wires as nothing.
# The register branches come first, and the chains and bank leaves only
# once no branch is early, since a bank's leaf hangs below a branch: taken
# together, the banks got both delays and came 150 ps after the target.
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

set insertion [partition_insertion_delay [partition_view SS]]
set latest [lmap branch [clock_branches $block] {mean_arrival [lindex $branch 2]}]
foreach {inst arrival} [clock_chain_arrivals $block $insertion] {
  lappend latest $arrival
}
set target [tcl::mathfunc::max {*}$latest]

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
# On the extracted parasitics no edit reroutes anything until the end, so
# hold repair runs to the end, within 5% of the cells in buffers. On the
# routed top of run r10, ten passes left hold at -33.3 ps with 403
# buffers, and a run without a pass limit met it with 588 (run r15).
#
# The incremental route only gives the touched nets their guides, with
# the gcells' capacity taken as unlimited, and the detailed router finds
# the tracks. Against the real capacity it maze-routed the 1,745 touched
# nets of the r10 layout for over 20 minutes without an end, and for 15
# with 5 rounds against congestion; unlimited, it took 2 seconds for
# 1,930 nets (run r15).
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental -allow_congestion -infinite_cap
set max_wire_length 160
repair_design -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 5} message]} {
  puts "Timing: hold repair stopped at its limit of buffers, hold is left as the finish stage reports it ($message)"
}
repair_design -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10
legalize_new_cells $block $before
set touched [unroute_changed_nets $block $before $marked]
puts "Timing: [llength $touched] nets rerouted after the repair"
global_route -end_incremental -allow_congestion -infinite_cap \
  -congestion_report_file $build/reports/congestion_eco.rpt

# Give every touched net without guides a guide over its pins
# The incremental route left one delay buffer's net without guides in run
# r15, which the detailed router then left unrouted after 27 minutes. The
# guide covers the pins' bounding box, widened by 1 um, on M1 to M7, each
# layer's box also standing for the via up to the next, as the router's
# own guides do.
set margin [expr {round(1.0 * $dbu)}]
set guided 0
foreach net $touched {
  if {[llength [$net getGuides]] || [$net getWire] ne "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set bbox [$iterm getBBox]
    lappend xs [$bbox xMin] [$bbox xMax]
    lappend ys [$bbox yMin] [$bbox yMax]
  }
  if {![llength $xs]} continue
  set rect [odb::Rect]
  $rect init [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
  set db_tech [ord::get_db_tech]
  foreach {layer_name via_name} {M1 M2 M2 M3 M3 M4 M4 M5 M5 M6 M6 M7 M7 M7} {
    odb::dbGuide_create $net [$db_tech findLayer $layer_name] [$db_tech findLayer $via_name] $rect 0
  }
  incr guided
  puts "Routing: [$net getName] had no guides and gets one over its pins"
}
puts "Routing: $guided touched nets given guides over their pins"

# Route the touched nets on the router's 12 threads, for 4 rounds as the
# first routing, in a session of its own; the finish stage times the result
write_db $build/5_3_eco_unrouted.odb
route_repaired_nets $block $build/5_3_eco_unrouted.odb $build/5_3_eco.odb $build/reports/eco_drc.rpt 4 M2-M7 M4-M7
puts "Routing: [count_markers $build/reports/eco_drc.rpt] markers left after the repair"
