# Partition hand-off views
source flow/partition/stage.tcl
source flow/partition/corners.tcl
source flow/common/view_header.tcl
set corner $::env(VIEW_CORNER)
if {$::env(VIEW_COMMIT) eq ""} {
  error "views: no commit given in VIEW_COMMIT"
}
set made "run $::env(VIEW_RUN), commit $::env(VIEW_COMMIT), written by flow/partition/views.tcl"
set views $build/views
file mkdir $views

# Read the constraints without port drivers
# write_timing_model would count the clock port's driver into every arc.
# With several corners loaded, every view would get the slow corner's
# clock-to-output, so this session holds one.
set ::clock_tree_built 1
set ::timing_model_view 1
load_corners $build/6_final.odb [list $corner]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Extract and write the corner's parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
add_view_header $views/${design}_$corner.spef "//" "$design $corner parasitics, $made"
read_spef $views/${design}_$corner.spef

# Write the timing view at several input slews
# write_timing_model gives each input check a single value, taken at the
# input slew that is set. The model is written at four slews up to 250 ps,
# and the checks of the four are joined into tables indexed by the pin's
# own slew, so that the top reads each check, and so the paths inside the
# partition behind it, at the slew that it gives the pin. The top's nets
# reached 290 ps at partition pins before any limit was set (run r18).
set view_slews {5 50 125 250}
set input_slew_limit 250
set clock_slew_limit 60
set values {}
foreach slew $view_slews {
  set_input_transition $slew [all_inputs -no_clocks]
  set model $views/${design}_${corner}_$slew.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $model
  set in [open $model]
  set text [read $in]
  close $in
  file delete $model
  set found {}
  foreach {match value} [regexp -all -inline {_constraint\(scalar\) \{\s*values\("([^"]+)"\);} $text] {
    lappend found $value
  }
  if {![llength $found] || ([llength $values] && [llength $found] != [llength [lindex $values 0]])} {
    error "Views: the model at $slew ps holds [llength $found] input checks, against [llength [lindex $values 0]]"
  }
  lappend values $found
}

# Join the checks into tables
# The last model written gives the text around the tables.
set index [join [lmap slew $view_slews {format %.4f $slew}] ", "]
set template "  lu_table_template(input_slew) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"$index\");\n  \}\n"
set start [string first "  lu_table_template(" $text]
if {$start < 0} {
  error "Views: no table template in the model"
}
set text "[string range $text 0 [expr {$start - 1}]]$template[string range $text $start end]"
set joined ""
set check 0
set position 0
foreach range [regexp -all -inline -indices {(?:rise|fall)_constraint\(scalar\) \{\s*values\("[^"]+"\);} $text] {
  lassign $range first last
  set kind [string range $text $first [expr {[string first _ $text $first] - 1}]]
  set row [join [lmap column $values {lindex $column $check}] ", "]
  append joined [string range $text $position [expr {$first - 1}]] "${kind}_constraint(input_slew) \{\n          values(\"$row\");"
  set position [expr {$last + 1}]
  incr check
}
append joined [string range $text $position end]

# Give every input pin its slew limit: the clock pin the clock-path limit,
# the others the largest slew of the tables, beyond which the view would
# extrapolate
set out [open $views/${design}_$corner.lib w]
set pin ""
foreach line [split $joined \n] {
  regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin
  puts $out $line
  if {[regexp {^(\s*)direction : input;} $line -> indent]} {
    set limit [expr {$pin eq "clk" ? $clock_slew_limit : $input_slew_limit}]
    puts $out [format "%smax_transition : %.4f;" $indent $limit]
  }
}
close $out
add_view_header $views/${design}_$corner.lib "/*" "$design $corner timing view, $made"
puts [format "Views: %s with %d input checks in tables over %s ps, inputs limited to %d ps and the clock to %d ps" \
  $views/${design}_$corner.lib $check [join $view_slews ", "] $input_slew_limit $clock_slew_limit]

# Report the corner: slack, the tree's latency and skew, and clock-pin
# slew over the whole tree
report_figures "views" $block [list $corner]
report_clock_skew -setup > $build/reports/views_skew_$corner.txt
report_clock_latency > $build/reports/views_latency_$corner.txt
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set times {}
dict for {pin corners} [dict get $latencies clk] {
  lappend times [lindex [dict values $corners] 0]
}
set ui [sta::time_sta_ui 1.0]
puts [format "Views: %s register clock latency %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" $corner \
  [expr {[tcl::mathfunc::min {*}$times] * $ui}] [expr {[tcl::mathfunc::max {*}$times] * $ui}] \
  [expr {[tcl::mathop::+ {*}$times] / [llength $times] * $ui}] \
  [expr {([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * $ui}]]
set over 0
set pins [clock_tree_pins $block]
foreach name $pins {
  if {[get_property [get_pins $name] slew_max] > 60.0} {
    incr over
  }
}
lassign [worst_clock_slew $block] slew pin
puts [format "Views: %s clock-pin slew at most %.1f ps (%s), %d of %d pins over 60 ps" $corner $slew \
  $pin $over [llength $pins]]
if {$corner ne "SS"} {
  exit
}

# Write the netlist and the constraints of each mode as read
write_verilog -remove_cells [list FILLER* TAPCELL*] $views/$design.v
add_view_header $views/$design.v "//" "$design netlist, $made"
set ::timing_model_view 0
read_sdc $sdc_func
write_sdc -no_timestamp $views/$design.func.sdc
add_view_header $views/$design.func.sdc "#" "$design func mode constraints, $made"
read_sdc $sdc_shift
write_sdc -no_timestamp $views/$design.shift.sdc
add_view_header $views/$design.shift.sdc "#" "$design shift mode constraints, $made"

# Block M1 to M6 for the top, except its M6 bands
# The partition routes everywhere below M6 and between the bands, so the
# abstract covers that whole area.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
set die [$block getDieArea]
set band_layer [$tech findLayer $reserved_layer]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [$band_layer getRoutingLevel]} continue
  if {$layer ne $band_layer} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    continue
  }
  set y [$die yMin]
  foreach unit [lsort -integer $reserved_units] {
    set band_low [expr {round($unit * $grid * $dbu)}]
    if {$band_low > $y} {
      odb::dbObstruction_create $block $layer [$die xMin] $y [$die xMax] $band_low
    }
    set y [expr {round(($unit + 1) * $grid * $dbu)}]
  }
  if {$y < [$die yMax]} {
    odb::dbObstruction_create $block $layer [$die xMin] $y [$die xMax] [$die yMax]
  }
}
write_abstract_lef $views/$design.lef.full

# Keep only metal and cut layers in the obstructions
set kept {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend kept [$layer getName]
  }
}
set in [open $views/$design.lef.full]
set out [open $views/$design.lef w]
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
add_view_header $views/$design.lef "#" "$design abstract, $made"
puts "Views: $views/$design.lef with $reserved_layer open in units $reserved_units, $design.v, $design.func.sdc and $design.shift.sdc"
