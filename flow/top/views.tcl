# Top-level hand-off views

source [file dirname [info script]]/corners.tcl
source flow/common/view_header.tcl
set design tehachapi_ebc
set views $build/views
file mkdir $views
set ::clock_tree_built 1

# Name the run and commit in every header
if {$::env(VIEW_COMMIT) eq ""} {
  error "views: no commit given in VIEW_COMMIT"
}
set made "run $::env(VIEW_RUN), commit $::env(VIEW_COMMIT), written by flow/top/views.tcl"

# Write one mode's constraints as signed off, drivers included
# The reference pins of the port delays are chosen on both corners, as in
# the flow's own stages. Three decimals keep the period at 941 ps, where
# the default four print 940.9999.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  load_corners $build/6_final.odb {SS FF}
  set sdc $views/$design.$mode.sdc
  write_sdc -no_timestamp -digits 3 $sdc
  add_view_header $sdc "#" "$design $mode mode constraints, $made"
  puts "Views: $sdc from $::env(TOP_SDC)"
  exit
}

# Read the constraints without port drivers
# write_timing_model would count the clock port's driver into every arc.
# With several corners loaded, every view would get the slow corner's
# clock-to-output and the fast one's hold would be hidden, so this
# session holds one corner.
set corner $::env(VIEW_CORNER)
set file [open $::env(TOP_SDC)]
set constraints [read $file]
close $file
if {[regexp -line {^\s*set_driving_cell\s.*\\$} $constraints]} {
  error "views: a set_driving_cell in $::env(TOP_SDC) goes on past its line"
}
set drivers [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints]
set ::env(TOP_SDC) $build/views_constraints_$corner.sdc
set file [open $::env(TOP_SDC) w]
puts -nonewline $file $constraints
close $file
puts "Views: $corner constraints read without their $drivers set_driving_cell commands"
load_corners $build/6_final.odb [list $corner]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Extract and write the corner's parasitics
# The header goes on before the SPEF is read back, so that the read
# covers it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $views/${design}_$corner.spef
write_spef $spef
add_view_header $spef "//" "$design $corner parasitics, $made"
read_spef $spef

# Write the timing view
set lib $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib
add_view_header $lib "/*" "$design $corner timing view, $made"
puts "Views: $lib and $spef"
report_figures "views" [list $corner]
if {$corner ne "SS"} {
  exit
}

# Write the netlist without fill and tap cells
set netlist $views/$design.v
write_verilog -remove_cells [list FILLER* TAPCELL*] $netlist
add_view_header $netlist "//" "$design netlist, $made"

# Block every routing layer up to the top's own top layer
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
set die [$block getDieArea]
set top_level [[$tech findLayer $::env(TOP_MAX_ROUTING_LAYER)] getRoutingLevel]
set kept {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    lappend kept [$layer getName]
  }
}

# Make the M8 and M9 straps the supply pins
# The grid's own pins are slivers at the die edge on M6 to M8, under the
# obstructions. Integration lands its bumps on the M9 straps, so each net
# gets one pin of all its M8 and M9 straps instead.
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  set straps 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
  }
  $pin setPlacementStatus FIRM
  puts "Views: $net pin of $straps M8 and M9 straps"
}
write_abstract_lef $views/$design.lef.full

# Keep the obstructions of the blocked layers only
# The abstract also lists the implant layers of the cells, and the M8 and
# M9 straps a second time as obstructions over their own pins.
set in [open $views/$design.lef.full]
set lef $views/$design.lef
set out [open $lef w]
set copy 1
set in_obs 0
while {[gets $in line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set copy [expr {$layer in $kept}]
  }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set copy 1
  }
  if {$copy} {
    puts $out $line
  }
}
close $in
close $out
file delete $views/$design.lef.full
add_view_header $lef "#" "$design abstract, $made"
puts "Views: $lef blocked on [join $kept {, }], $netlist"
