# Integration notes from a signed-off build

package require json
set here [file dirname [info script]]
source [file join $here integration_groups.tcl]
source [file join $here rst_tables.tcl]

set build $::env(NOTES_BUILD)
set run $::env(NOTES_RUN)
set commit $::env(NOTES_COMMIT)
set work $::env(NOTES_WORK)
set template $::env(NOTES_TEMPLATE)
set output $::env(NOTES_OUT)
set rtl_log $::env(NOTES_RTL_ROUND_TRIP)
set rtl_commit $::env(NOTES_RTL_COMMIT)
set script flow/report/integration_notes.tcl

proc say {message} {
  puts "Notes: $message"
}

proc stop {message} {
  puts "Notes: FAIL $message"
  exit 1
}

proc slurp {path} {
  if {![file readable $path]} {
    stop "missing input $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Read one line's figures, or stop when no line matches
proc match {pattern text what} {
  set found [regexp -line -inline -- $pattern $text]
  if {![llength $found]} {
    stop "no line for $what"
  }
  return [lrange $found 1 end]
}

proc thousands {number} {
  set text $number
  while {[regsub {^([-+]?\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}

proc signed {value} {
  return "[thousands [format %+.1f $value]] ps"
}

# Compare a figure of this script's own session with the run's figure
proc agree {what own theirs {tolerance 0.15}} {
  if {abs($own - $theirs) > $tolerance} {
    stop "$what reads $own here and $theirs in the run"
  }
}

# Read the figures of the layout and timing sessions
set sessions [dict create]
foreach name {layout_tehachapi_ebc layout_ebc_partition timing_partition_SS timing_partition_FF
    timing_top_SS timing_top_FF timing_flat_SS timing_flat_FF} {
  dict set sessions $name [slurp $work/$name.dict]
  say "read $work/$name.dict"
}
set top_layout [dict get $sessions layout_tehachapi_ebc]
set part_layout [dict get $sessions layout_ebc_partition]
foreach scope {partition top flat} {
  foreach corner {SS FF} {
    set timing($scope,$corner) [dict get $sessions timing_${scope}_$corner]
  }
}

# Read the sign-off records of both levels
foreach level {ebc_partition tehachapi_ebc} {
  set report($level) [json::json2dict [slurp $build/signoff/$level/report.json]]
  if {[dict get $report($level) verdict] ne "PASS"} {
    stop "sign-off of $level in $build is [dict get $report($level) verdict], not PASS"
  }
  set figure($level) [dict get $report($level) figures]
  say "$level signed off in $build/signoff/$level/report.json"
}

proc signoff_figure {level key} {
  if {![dict exists $::figure($level) $key]} {
    stop "sign-off of $level has no figure $key"
  }
  return [dict get $::figure($level) $key]
}

proc signoff_item {level check name} {
  foreach item [dict get $::report($level) checks $check items] {
    if {[dict get $item name] eq $name} {
      return [dict get $item text]
    }
  }
  stop "sign-off of $level has no item $check $name"
}

proc signoff_notes {level check} {
  return [dict get $::report($level) checks $check notes]
}

# Check the commit of each level's views
# The partition of a run can have been built at an earlier commit whose
# files for the partition are those of the run's commit, and the notes
# name it only when git shows no difference in them.
set view_commits [dict create]
foreach level {tehachapi_ebc ebc_partition} {
  set views [glob -nocomplain $build/$level/views/$level*.{lef,v,sdc,lib}]
  if {![llength $views]} {
    stop "no views in $build/$level/views"
  }
  set commits {}
  foreach view $views {
    set file [open $view]
    set header [gets $file]
    close $file
    if {![regexp {commit (\S+), written by} $header -> found]} {
      stop "$view names no commit in its header"
    }
    lappend commits $found
  }
  set commits [lsort -unique $commits]
  if {[llength $commits] != 1} {
    stop "the views of $level name commits $commits"
  }
  dict set view_commits $level [lindex $commits 0]
}
if {![string match "[dict get $view_commits tehachapi_ebc]*" $commit] && ![string match "$commit*" [dict get $view_commits tehachapi_ebc]]} {
  stop "the top's views name commit [dict get $view_commits tehachapi_ebc], not $commit"
}
set partition_files {rtl constraints/ebc_partition.func.sdc constraints/ebc_partition.shift.sdc
  flow/partition flow/common signoff/ebc_partition.toml signoff/ebc_partition.limits.toml designs}
# Without a second commit, compare with the working tree
proc same_files {one other files} {
  set commits [expr {$other eq "" ? [list $one] : [list $one $other]}]
  expr {[catch {exec git diff --quiet {*}$commits -- {*}$files}] == 0}
}
set part_commit [dict get $view_commits ebc_partition]
if {$part_commit eq [dict get $view_commits tehachapi_ebc]} {
  set views_sentence "The hand-off views of both levels name commit $part_commit in their headers."
} elseif {[same_files $part_commit $commit $partition_files]} {
  set views_sentence "The top's hand-off views name commit [dict get $view_commits tehachapi_ebc] in their headers and the partition's commit $part_commit, at which the run built the partition and whose partition files are those of commit $commit."
} else {
  stop "the partition's views name commit $part_commit, whose partition files differ from those of $commit"
}
foreach path {constraints rtl signoff/tehachapi_ebc.bumps.toml signoff/ebc_partition.limits.toml signoff/tehachapi_ebc.limits.toml} {
  if {![same_files $commit "" [list $path]]} {
    stop "$path of this checkout differs from commit $commit, so the notes would not read the run's"
  }
}
say "views of commits $view_commits"

set replace [dict create @RUN@ $run @COMMIT@ $commit @VIEWS_COMMITS@ $views_sentence]

# Parse the port budgets of a level's SDC
# Each group's ports are held in a variable, and its budget is the -max
# delay set on that variable.
proc sdc_budgets {path} {
  set budgets [dict create]
  set ports [dict create]
  foreach line [split [slurp $path] \n] {
    if {[regexp {^set (\w+) \[get_ports \{([^\}]*)\}\]} $line -> name list]
        || [regexp {^set (\w+) \[get_ports (\S+)\]$} $line -> name list]} {
      dict set ports $name $list
    }
    if {[regexp {^set_(input|output)_delay \{\*\}\$outside -max (\S+) \$(\w+)} $line -> direction delay name]} {
      dict set budgets $name $direction $delay
    }
    if {[regexp {^create_clock .* -period (\S+)} $line -> period]} {
      dict set budgets period $period
    }
    if {[regexp {^set_clock_uncertainty -setup (\S+)} $line -> uncertainty]} {
      dict set budgets uncertainty $uncertainty
    }
  }
  dict set budgets ports $ports
  return $budgets
}
foreach level {tehachapi_ebc ebc_partition} {
  foreach mode {func shift} {
    set budget($level,$mode) [sdc_budgets constraints/$level.$mode.sdc]
  }
  foreach key {period uncertainty} {
    if {![dict exists $budget($level,func) $key]} {
      stop "constraints/$level.func.sdc sets no clock $key"
    }
  }
  if {![dict exists $budget($level,shift) inputs input] || ![dict exists $budget($level,shift) outputs output]} {
    stop "constraints/$level.shift.sdc gives no budget to every port"
  }
}
set period [dict get $budget(ebc_partition,func) period]
set shift_period [dict get $budget(ebc_partition,shift) period]

# Outlines
set rows {}
foreach level {tehachapi_ebc ebc_partition} layout [list $top_layout $part_layout] {
  lassign [dict get $layout outline] width height area units_x units_y
  agree "$level outline width" $width [signoff_figure $level die_width_um] 0.005
  agree "$level outline height" $height [signoff_figure $level die_height_um] 0.005
  if {$units_x != round($units_x) || $units_y != round($units_y)} {
    stop "the $level outline is no whole number of 8.64 um units"
  }
  set used [expr {$level eq "ebc_partition" ? "R0, MX, MY and R180, all four used in the top" : "R0, MX, MY and R180"}]
  lappend rows [list "``$level``" "$width by $height" [thousands [expr {round($area)}]] \
    "[expr {round($units_x)}] by [expr {round($units_y)}]" $used]
}
dict set replace @OUTLINE_TABLE@ [list_table "Outlines (run $run)" \
  {level {outline (um)} {area (um\ :sup:`2`)} {grid units of 8.64 um} orientations} $rows]

# Pin maps
proc run_text {run} {
  lassign $run first last kind
  switch $kind {
    single {
      return "``[lindex $run 3]``"
    }
    bus {
      lassign [lrange $run 3 end] base from to
      return "``$base\[$from\]`` to ``$base\[$to\]``"
    }
    pair {
      lassign [lrange $run 3 end] base other from to
      return "``$base\[n\]`` and ``$other\[n\]`` in turn for n = $from to $to"
    }
  }
}

proc run_pins {run} {
  lassign $run first last kind
  switch $kind {
    single {return 1}
    bus {return [expr {abs([lindex $run 5] - [lindex $run 4]) + 1}]}
    pair {return [expr {2 * (abs([lindex $run 6] - [lindex $run 5]) + 1)}]}
  }
}

proc find_pin {layout name} {
  dict for {edge groups} [dict get $layout pins] {
    foreach group $groups {
      foreach run [lindex $group 4] {
        if {[lindex $run 2] eq "single" && [lindex $run 3] eq $name} {
          return [list $edge [lindex $run 0]]
        }
      }
    }
  }
  stop "no pin $name in the pin map"
}

proc pin_count {layout} {
  set count 0
  set inputs 0
  dict for {edge groups} [dict get $layout pins] {
    foreach group $groups {
      incr count [lindex $group 2]
      incr inputs [lindex $group 3]
    }
  }
  return [list $count $inputs]
}

# List the top's pins with each long bus in a row of its own
set rows {}
dict for {edge groups} [dict get $top_layout pins] {
  foreach group $groups {
    set pending {}
    foreach piece [lindex $group 4] {
      if {[run_pins $piece] >= 16} {
        if {[llength $pending]} {
          lappend rows [list $edge "[lindex $pending 0 0] to [lindex $pending end 1]" [join [lmap item $pending {run_text $item}] ", "]]
          set pending {}
        }
        lappend rows [list $edge "[lindex $piece 0] to [lindex $piece 1]" [run_text $piece]]
      } else {
        lappend pending $piece
      }
    }
    if {[llength $pending]} {
      lappend rows [list $edge "[lindex $pending 0 0] to [lindex $pending end 1]" [join [lmap item $pending {run_text $item}] ", "]]
    }
  }
}
dict set replace @TOP_PIN_TABLE@ [list_table "Top pin map in R0, each edge from west to east (run $run)" \
  {edge {x (um)} {pins, in order}} $rows]
lassign [pin_count $top_layout] count inputs
lassign [dict get $top_layout pin_sizes] size
set pitch [dict get $top_layout pin_pitches]
dict set replace @TOP_PINS@ "All $count signal pins of the top ($inputs inputs, [expr {$count - $inputs}] outputs) lie on [dict get $top_layout pin_layers], [lindex $size 0] um wide and [lindex $size 1] um deep, on every [ordinal [expr {round($pitch / [dict get $top_layout layer_pitches])}]] track ($pitch um apart)"
foreach edge {south north} {
  set groups [dict get $top_layout pins $edge]
  dict set replace @TOP_[string toupper $edge]_SPAN@ "[lindex $groups 0 0] to [lindex $groups end 1] um"
}
lassign [find_pin $top_layout clk] clock_edge clock_x

set rows {}
set index 0
foreach group [dict get $part_layout pins west] {
  set names [join [lmap piece [lindex $group 4] {run_text $piece}] ", "]
  set label "group $index"
  if {[string match "*``clk``*" $names]} {
    set label shared
  } elseif {[string match "*req_valid\\\[0\\\]*" $names]} {
    set label "lane 0"
  } elseif {[string match "*req_valid\\\[1\\\]*" $names]} {
    set label "lane 1"
  }
  lappend rows [list $label "[lindex $group 0] to [lindex $group 1]" [lindex $group 2] $names]
  incr index
}
dict set replace @PARTITION_PIN_TABLE@ [list_table "Partition pin map in R0, from the south (run $run)" \
  {group {y (um)} pins {pins, in order}} $rows]
lassign [pin_count $part_layout] count inputs
lassign [dict get $part_layout pin_sizes] size
set pitch [dict get $part_layout pin_pitches]
dict set replace @PARTITION_PINS@ "The partition's $count signal pins ($inputs inputs, [expr {$count - $inputs}] outputs) lie on [dict get $part_layout pin_layers] on its spine edge, which is west in R0, [lindex $size 0] um wide and [lindex $size 1] um deep, on every [ordinal [expr {round($pitch / [dict get $part_layout layer_pitches])}]] track ($pitch um apart)"
lassign [find_pin $part_layout clk] part_clock_edge part_clock_y

set rows {}
set chain_place [dict create]
foreach name $partition_instances {
  lassign [dict get $top_layout copies $name] orient x y chains
  if {[llength $chains] != 4} {
    stop "$name takes top scan chains {$chains}, not four"
  }
  foreach chain $chains {
    dict set chain_place $chain "``$name``"
  }
  lappend rows [list "``$name``" $orient [format "%.2f, %.2f" $x $y] "[lindex $chains 0] to [lindex $chains end]"]
}
dict set replace @COPIES_TABLE@ [list_table "Partition copies in the top (run $run)" \
  {instance orientation {lower-left corner (um)} {top scan chains}} $rows]

# Supply pins
proc strap_text {strap net} {
  lassign $strap direction count width pitch first last from to
  if {$direction eq "vertical"} {
    return "$count straps, $width um wide, running north to south from y = $from to $to um, $pitch um apart from x = $first to $last um"
  }
  return "$count straps, $width um wide, running west to east from x = $from to $to um, $pitch um apart from y = $first to $last um"
}
set rows {}
foreach layer {M9 M8} {
  foreach net {VDD VSS} {
    if {![dict exists $top_layout supply $net $layer]} {
      stop "the top's abstract has no $net pin on $layer"
    }
    lappend rows [list top $layer "``$net``" [strap_text [dict get $top_layout supply $net $layer] $net]]
  }
}
set open_bands [dict get $part_layout open_bands M6]
lassign [dict get $part_layout outline] part_width part_height
set part_units [expr {round($part_height / 8.64)}]
foreach net {VDD VSS} {
  if {![dict exists $part_layout supply $net M6]} {
    stop "the partition's abstract has no $net pin on M6"
  }
  lassign [dict get $part_layout supply $net M6] direction count width
  set strapped [expr {$part_units - [llength $open_bands]}]
  if {$count % $strapped} {
    stop "$count $net straps do not fill the $strapped units outside the open bands"
  }
  lappend rows [list partition M6 "``$net``" \
    "$count straps across the whole width, $width um wide, [expr {$count / $strapped}] in each of the $strapped units of 8.64 um that are not left open to the top"]
}
dict set replace @SUPPLY_TABLE@ [list_table "Supply pins (run $run)" {level layer net shapes} $rows]

# Bump pattern
set bump_text [slurp signoff/tehachapi_ebc.bumps.toml]
if {![regexp {nine points a pad} $bump_text] || ![regexp {every fifth M9 strap of each net, (\S+) um apart} $bump_text -> bump_pitch]} {
  stop "signoff/tehachapi_ebc.bumps.toml does not state its pattern in its header"
}
set bumps_check [slurp $build/signoff/check-bumps-top.log]
match {^check-bumps-top: PASS, (.*)$} $bumps_check "the bump check's verdict"
set rows {}
set bump_total 0
foreach net {VDD VSS} {
  if {![regexp "\n$net = \\\[\n(.*?)\n\\\]" $bump_text -> body]} {
    stop "signoff/tehachapi_ebc.bumps.toml lists no $net"
  }
  set columns [dict create]
  foreach {-> x y} [regexp -all -inline {\["M9", ([\d.]+), ([\d.]+)\]} $body] {
    dict lappend columns $x $y
  }
  set full {}
  set cut 0
  set points 0
  set pads 0
  dict for {x ys} $columns {
    set pad {}
    foreach y [concat [lsort -real $ys] end] {
      if {[llength $pad] && ($y eq "end" || $y - [lindex $pad end] > 2.001)} {
        incr pads
        if {[llength $pad] == 9} {
          lappend full [format %.1f [lindex $pad 4]]
        } else {
          incr cut
        }
        set pad {}
      }
      if {$y ne "end"} {
        lappend pad $y
        incr points
      }
    }
  }
  set xs [lsort -real [dict keys $columns]]
  set centers [lsort -real -unique $full]
  set column_pitch [format %.2f [expr {[lindex $xs 1] - [lindex $xs 0]}]]
  set row_pitch [format %.2f [expr {[lindex $centers 1] - [lindex $centers 0]}]]
  if {abs($column_pitch - $bump_pitch) > 0.005 || abs($row_pitch - $bump_pitch) > 0.005} {
    stop "the $net bumps are $column_pitch and $row_pitch um apart, not $bump_pitch"
  }
  set strap [dict get $top_layout supply $net M9]
  if {abs($column_pitch - 5 * [lindex $strap 3]) > 0.005} {
    stop "the $net bump columns are not five M9 straps apart"
  }
  set rows_count [expr {$pads / [llength $xs]}]
  lappend rows [list "``$net``" "[lindex $xs 0] + ${column_pitch}k, for k = 0 to [expr {[llength $xs] - 1}]" \
    "[lindex $centers 0] + ${row_pitch}j, for j = 0 to [expr {$rows_count - 1}]" $pads $points]
  lassign [match "$net at the (\\d+) points of power.sources" [join [signoff_notes tehachapi_ebc ir] \n] "the supply points of $net in sign-off"] sources
  if {$sources != $points} {
    stop "sign-off fed $net from $sources points, and the bump list holds $points"
  }
  dict set replace @BUMPS_CUT_$net@ $cut
  dict set replace @BUMP_POINTS_$net@ $points
  incr bump_total $pads
}
dict set replace @BUMP_TABLE@ [list_table "Supply bumps in R0 (run $run)" {net {columns, x (um)} {rows, y (um)} bumps points} $rows]
dict set replace @BUMP_PITCH@ $bump_pitch

# Layers
proc routed_layers {level} {
  set used {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {[signoff_figure $level wire_length_${layer}_um] > 0} {
      lappend used $layer
    }
  }
  return "[lindex $used 0] to [lindex $used end]"
}
set bands [join [lmap band $open_bands {format "%s to %s" {*}$band}] ", "]
set top_covered [dict get $top_layout covered]
set part_covered [dict get $part_layout covered]
set rows [list \
  [list top [routed_layers tehachapi_ebc] "M1 and M2 rails, M5 to M7 straps, M8 and M9 mesh over the whole outline, pins on M8 and M9" \
    "[lindex $top_covered 0] to [lindex $top_covered end] are obstructed over the whole outline in the abstract, and M8 and M9 hold the supply pins, so keep every layer from M1 to M9 clear over the outline"] \
  [list partition [routed_layers ebc_partition] "M1 and M2 rails, M5 and M6 straps, pins on M6" \
    "[lindex $part_covered 0] to [lindex $part_covered end] are obstructed over the whole outline, and M6 is left open in [llength $open_bands] bands of 8.64 um (y = $bands um in R0), a third of its tracks, which the top uses for its own buses"]]
dict set replace @LAYER_TABLE@ [list_table "Layers (run $run)" {level {signals, routed} supply {obstructions and open bands}} $rows]

# Static drop
set rows {}
foreach net {VDD VSS} {
  set row [list "``$net``"]
  set sum 0.0
  foreach level {ebc_partition tehachapi_ebc} {
    lassign [match {^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.*)$} [signoff_item $level ir drop/$net] "$level drop of $net"] \
      percent limit millivolts where
    lappend row [format "%.2f%% (%.2f mV)" $percent $millivolts]
    set sum [expr {$sum + $percent}]
    set drop_limit($level) $limit
  }
  lappend row [format %.2f%% $sum]
  lappend rows $row
}
dict set replace @DROP_TABLE@ [list_table "Static drop at the workload (estimates, run $run)" \
  [list rail "partition, limit $drop_limit(ebc_partition)%" "top, limit $drop_limit(tehachapi_ebc)%" \
    "sum, limit [expr {$drop_limit(ebc_partition) + $drop_limit(tehachapi_ebc)}]%"] $rows]
foreach level {ebc_partition tehachapi_ebc} {
  if {![regexp {static, with ideal supplies} [signoff_notes $level ir]]} {
    stop "sign-off's drop analysis of $level is not the static one these notes describe"
  }
}

# Clock latency
proc latency_row {label class} {
  set row [list $label]
  foreach corner {SS FF} {
    if {![dict exists $::timing(flat,$corner) latency $class]} {
      stop "flat timing at $corner measured no latency of $class"
    }
    lassign [dict get $::timing(flat,$corner) latency $class] count low mean high
    if {$corner eq "SS"} {
      lappend row [thousands $count]
    }
    lappend row $low $mean $high
  }
  return $row
}
set rows [list [latency_row "spine registers" spine_registers] [latency_row "obstacle banks" banks] \
  [latency_row "partition registers" partition_registers] [latency_row "edge-store SRAMs" srams]]
set row [list "every register"]
foreach corner {SS FF} {
  lassign [dict get $timing(flat,$corner) latency spine_registers] spine_count spine_low spine_mean spine_high
  lassign [dict get $timing(flat,$corner) latency partition_registers] part_count part_low part_mean part_high
  set count [expr {$spine_count + $part_count}]
  if {$corner eq "SS"} {
    lappend row [thousands $count]
  }
  lappend row [expr {min($spine_low, $part_low)}] \
    [format %.1f [expr {($spine_count * $spine_mean + $part_count * $part_mean) / $count}]] [expr {max($spine_high, $part_high)}]
}
lappend rows $row
dict set replace @LATENCY_TABLE@ [list_table "Clock latency from the ``clk`` pin, in ps (run $run, flat)" \
  {sinks count {SS min} {SS mean} {SS max} {FF min} {FF mean} {FF max}} $rows]
foreach corner {SS FF} {
  lassign [dict get $timing(partition,$corner) latency partition_registers] count low mean high
  dict set replace @PARTITION_TREE_$corner@ "$low to $high ps (mean $mean ps)"
  set values [dict values [dict get $timing(flat,$corner) partition_clock]]
  dict set replace @PARTITION_FEED_$corner@ "[tcl::mathfunc::min {*}$values] to [tcl::mathfunc::max {*}$values] ps"
  dict set replace @TOP_MEAN_$corner@ "[lindex [dict get $timing(top,$corner) latency spine_registers] 2] ps"
  agree "the top's mean clock arrival at $corner" [lindex [dict get $timing(top,$corner) latency spine_registers] 2] \
    [expr {1000 * [signoff_figure tehachapi_ebc clock_arrival_clk_func_${corner}_ns]}]
}
dict set replace @FLAT_MEAN_SS@ "[dict get $timing(flat,SS) mean_arrival] ps"
dict set replace @FLAT_MEAN_LATER@ [format "%.1f ps" \
  [expr {[dict get $timing(flat,SS) mean_arrival] - [lindex [dict get $timing(top,SS) latency spine_registers] 2]}]]
lassign [match {^([\d.]+) ns \(at most ([\d.]+)\), .* (\d+) port registers over$} \
  [signoff_item tehachapi_ebc clocks port_skew/func/SS/clk] "the top's port skew"] skew limit total
dict set replace @TOP_PORT_OFFSET@ "The $total port registers of the top lie within [format %.1f [expr {1000 * $skew}]] ps of that mean at SS, against the [format %.0f [expr {1000 * $limit}]] ps that sign-off allows"

# Clock tree
proc slew_line {level corner} {
  set log [slurp $::build/final_checks/clock_slew/${level}_func_$corner.log]
  lassign [match {^CLOCK SLEW PASS \S+ func at \S+, worst ([\d.]+) ps at (\S+), (\d+) of (\d+) pins over ([\d.]+) ps} $log \
    "the clock slew of $level at $corner"] worst pin over pins limit
  return [list $worst $pin $over $pins $limit]
}
proc tree_column {layout level} {
  lassign [dict get $layout clock_tree] buffers gates root
  lassign $root root_name root_x root_y trunk distance
  set column(buffers) "[thousands $buffers] buffers, $gates ``ICGx1`` clock gates"
  set column(trunk) [expr {$trunk > 1 ? "$trunk buffers over $distance um to the root ``$root_name`` at ($root_x, $root_y um)" : "none, the root ``$root_name`` sits $distance um from the pin"}]
  lassign [dict get $layout clock_depth registers] count low high
  set column(registers) [expr {$low == $high ? $low : "$low to $high"}]
  lassign [dict get $layout clock_depth srams] count low high
  set column(srams) [expr {$low == $high ? $low : "$low to $high"}]
  lassign [slew_line [expr {$level eq "tehachapi_ebc" ? "top" : "partition"}] SS] worst pin over pins limit
  set column(slew) "$worst ps at ``[string map {\\ {}} $pin]``, $over of [thousands $pins] pins over $limit ps"
  set column(slew_tt) "[format %.1f [signoff_figure $level clock_slew_ps]] ps"
  return [array get column]
}
array set top_tree [tree_column $top_layout tehachapi_ebc]
array set part_tree [tree_column $part_layout ebc_partition]
set feeds {}
foreach name $partition_instances {
  lassign [dict get $top_layout clock_depth $name] count depth
  lappend feeds $depth
}
set rows [list \
  [list entry "``clk`` pin on the $clock_edge edge at x = $clock_x um" "``clk`` pin on the spine edge at y = $part_clock_y um (R0)"] \
  [list trunk $top_tree(trunk) $part_tree(trunk)] \
  [list "buffers from ``clk`` to a partition's ``clk`` pin" "[tcl::mathfunc::min {*}$feeds] to [tcl::mathfunc::max {*}$feeds]" "not applicable"] \
  [list "buffers from ``clk`` to an SRAM" "$top_tree(srams) (obstacle banks)" "$part_tree(srams) (edge-store SRAMs)"] \
  [list "buffers from ``clk`` to a register" $top_tree(registers) $part_tree(registers)] \
  [list "buffers and gates" $top_tree(buffers) $part_tree(buffers)] \
  [list "worst clock-pin slew at SS, every pin of the tree" $top_tree(slew) $part_tree(slew)] \
  [list "worst register clock-pin slew at TT, sign-off" $top_tree(slew_tt) $part_tree(slew_tt)]]
dict set replace @CLOCK_TREE_TABLE@ [list_table "Clock tree (run $run)" {part top partition} $rows]
set worst_slew 0.0
foreach level {top partition} {
  foreach corner {SS TT FF} {
    foreach mode {func shift} {
      set log [slurp $build/final_checks/clock_slew/${level}_${mode}_$corner.log]
      lassign [match {^CLOCK SLEW PASS .* worst ([\d.]+) ps at} $log "the clock slew of $level $mode at $corner"] worst
      set worst_slew [expr {max($worst_slew, $worst)}]
    }
  }
}
dict set replace @WORST_CLOCK_SLEW@ "$worst_slew ps"

# Clock-tree values of the top's timing view
set view [slurp $build/tehachapi_ebc/views/tehachapi_ebc_SS.lib]
foreach type {min_clock_tree_path max_clock_tree_path} {
  set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([\d.]+)"\)}]
  if {![regexp $pattern $view -> rise fall]} {
    stop "the top's SS view has no $type at clk"
  }
  dict set replace @VIEW_[string toupper $type]@ [format "%.1f ps for a rising and %.1f ps for a falling edge" $rise $fall]
}

# Scan chains
set scan_log [slurp $build/final_checks/scan_top/run.log]
match {^SCAN PASS: (\d+) chains} $scan_log "the top's scan verdict"
set chains [regexp -all -line -inline {^scan shift: chain (\d+), (\d+) flops, \d+ inverting, so the output is (\w+)$} $scan_log]
set groups [dict create]
set longest 0
set chain_count 0
foreach {-> chain flops sense} $chains {
  set place [expr {[dict exists $chain_place $chain] ? [dict get $chain_place $chain] : "spine"}]
  dict lappend groups [list $place $flops $sense] $chain
  set longest [expr {max($longest, $flops)}]
  incr chain_count
  if {![regexp -line "^scan shift: chain $chain, $flops flops, \\d+ bits in .*, 0 errors$" $scan_log]} {
    stop "the scan shift of chain $chain shows errors or no result"
  }
}
if {$chain_count != 20} {
  stop "the scan shift lists $chain_count chains, not 20"
}
set rows {}
dict for {key members} $groups {
  lassign $key place flops sense
  lappend rows [list [join $members ", "] $place [thousands $flops] [expr {$sense eq "inverted" ? "inverted" : "true"}]]
}
dict set replace @SCAN_TABLE@ [list_table "Scan chains (run $run)" {chains place flip-flops {data at ``scan_out``}} $rows]
set shift_mhz [expr {round(1e6 / $shift_period)}]
dict set replace @SCAN_LOAD@ "A full load therefore takes [thousands $longest] shift cycles ([format %.1f [expr {$longest * $shift_period / 1e6}]] us at $shift_mhz MHz)"
dict set replace @SHIFT_MHZ@ "$shift_mhz MHz"

# Reset simulation
set xcheck [slurp $build/final_checks/xcheck/run.log]
match {^XCHECK PASS} $xcheck "the reset simulation's verdict"
lassign [match {^reset check: rst_n low for (\d+) cycles from an unknown state, then (\d+) cycles checked} $xcheck "the reset simulation's length"] held checked
lassign [match {^reset check: pkt_ready high (\d+) cycles after release} $xcheck "pkt_ready after reset"] ready
dict set replace @XCHECK@ "The four-state reset simulation of run $run held ``rst_n`` low for $held cycles from an unknown state, found no unknown control output in the $checked cycles after release and saw ``pkt_ready`` rise $ready cycles after release"

# Port budgets
proc group_budget {level row mode} {
  lassign $row label ports direction variable
  set budgets $::budget($level,$mode)
  if {$mode eq "shift"} {
    set variable [expr {$direction eq "input" ? "inputs" : "outputs"}]
  } else {
    set listed [dict get $budgets ports $variable]
    foreach port $ports {
      if {$port ni $listed} {
        stop "$port is not in $variable of constraints/$level.func.sdc"
      }
    }
  }
  if {![dict exists $budgets $variable $direction]} {
    stop "constraints/$level.$mode.sdc gives $variable no $direction delay"
  }
  return [dict get $budgets $variable $direction]
}

proc path_text {path} {
  lassign $path slack from to
  set from [regsub {/(CLK|QN|Q)$} $from {}]
  set to [regsub {/(D|SI|SE|ENA)$} $to {}]
  return "``$from`` to ``$to``"
}

proc budget_rows {level alone} {
  set rows {}
  foreach row $::port_groups($level) {
    lassign $row label ports direction
    set func [group_budget $level $row func]
    set shift [group_budget $level $row shift]
    set text "[format %.0f $func] ps $direction"
    if {[string match scan* $label]} {
      append text ", [format %.0f [expr {$shift / 1000.0}]] ns in shift"
    }
    set setup [dict get $::timing($alone,SS) groups $level $label max]
    set hold [dict get $::timing($alone,FF) groups $level $label min]
    set flat_setup [dict get $::timing(flat,SS) groups $level $label max]
    set flat_hold [dict get $::timing(flat,FF) groups $level $label min]
    lappend rows [list $label [join [lmap port $ports {string cat "``" [string map {{[*]} {}} $port] "``"}] ", "] $text \
      [path_text $setup] [signed [lindex $setup 0]] [signed [lindex $hold 0]] \
      "[signed [lindex $flat_setup 0]], [signed [lindex $flat_hold 0]]"]
  }
  return $rows
}
set rows [budget_rows tehachapi_ebc top]
lappend rows [list "scan enable" "``scan_en``" "constant in each mode" "not timed" "" "" ""]
dict set replace @TOP_BUDGET_TABLE@ [list_table "Top port budgets (run $run)" \
  {interface ports budget {worst path inside, setup at SS} {setup at SS} {hold at FF} {flat setup at SS, hold at FF}} $rows]
set rows [lmap row [budget_rows ebc_partition partition] {lreplace $row 2 2}]
dict set replace @PARTITION_BUDGET_TABLE@ [list_table "Partition port budgets (run $run)" \
  {interface ports {worst path inside, setup at SS} {setup at SS} {hold at FF} {flat setup at SS, hold at FF}} $rows]

# Check the sessions against sign-off and flat timing
agree "the partition's setup at SS" [dict get $timing(partition,SS) setup] [expr {1000 * [signoff_figure ebc_partition setup_slack_func_SS_ns]}]
agree "the partition's hold at FF" [dict get $timing(partition,FF) hold] [expr {1000 * [signoff_figure ebc_partition hold_slack_func_FF_ns]}]
agree "the top's setup at SS" [dict get $timing(top,SS) setup] [expr {1000 * [signoff_figure tehachapi_ebc setup_slack_func_SS_ns]}]
agree "the top's hold at FF" [dict get $timing(top,FF) hold] [expr {1000 * [signoff_figure tehachapi_ebc hold_slack_func_FF_ns]}]
set summary [slurp $build/flat/summary.txt]
set rows {}
foreach mode {func shift} {
  foreach corner {SS FF} {
    lassign [match "^Flat: $mode at $corner, setup WNS (\\S+) ps, TNS (\\S+) ps, (\\d+) failing; hold WNS (\\S+) ps, TNS (\\S+) ps, (\\d+) failing$" \
      $summary "flat timing of $mode at $corner"] setup setup_total setup_failing hold hold_total hold_failing
    set flat($mode,$corner) [list $setup $hold]
    if {$setup < 0 || $hold < 0 || $setup_failing || $hold_failing} {
      stop "flat timing of $mode at $corner does not close"
    }
    lappend rows [list $mode $corner [signed $setup] [signed $hold] [expr {$setup_failing + $hold_failing}]]
    if {$mode eq "func"} {
      agree "flat setup at $corner" [dict get $timing(flat,$corner) setup] $setup
      agree "flat hold at $corner" [dict get $timing(flat,$corner) hold] $hold
    }
  }
}
dict set replace @FLAT_TABLE@ [list_table "Flat timing of both levels (run $run)" {mode corner {setup WNS} {hold WNS} {failing endpoints}} $rows]
dict set replace @FLAT_SETUP_SS@ [signed [lindex $flat(func,SS) 0]]
dict set replace @FLAT_HOLD_FF@ [signed [lindex $flat(func,FF) 1]]
dict set replace @TOP_SETUP_SS@ [signed [dict get $timing(top,SS) setup]]
dict set replace @TOP_HOLD_FF@ [signed [dict get $timing(top,FF) hold]]
dict set replace @PARTITION_SETUP_SS@ [signed [dict get $timing(partition,SS) setup]]
dict set replace @PARTITION_HOLD_FF@ [signed [dict get $timing(partition,FF) hold]]
set worst_flat_setup {}
set worst_flat_hold {}
foreach row $port_groups(ebc_partition) {
  set label [lindex $row 0]
  set setup [dict get $timing(flat,SS) groups ebc_partition $label max]
  set hold [dict get $timing(flat,FF) groups ebc_partition $label min]
  if {![llength $worst_flat_setup] || [lindex $setup 0] < [lindex $worst_flat_setup 0]} {
    set worst_flat_setup $setup
  }
  if {![llength $worst_flat_hold] || [lindex $hold 0] < [lindex $worst_flat_hold 0]} {
    set worst_flat_hold $hold
  }
}
dict set replace @FLAT_ACROSS@ "No path across a partition's pins has less than [signed [lindex $worst_flat_setup 0]] of setup at SS ([path_text $worst_flat_setup]) or [signed [lindex $worst_flat_hold 0]] of hold at FF ([path_text $worst_flat_hold])"

# Name the worst setup path of the flat design
set worst_top {}
foreach row $port_groups(tehachapi_ebc) {
  set path [dict get $timing(flat,SS) groups tehachapi_ebc [lindex $row 0] max]
  if {![llength $worst_top] || [lindex $path 0] < [lindex $worst_top 0]} {
    set worst_top $path
  }
}
if {abs([lindex $worst_top 0] - [lindex $flat(func,SS) 0]) <= 0.15} {
  dict set replace @FLAT_WORST@ "the worst setup path of the flat design, at [signed [lindex $worst_top 0]], runs from [path_text $worst_top]"
} else {
  dict set replace @FLAT_WORST@ "the worst of them, at [signed [lindex $worst_top 0]], runs from [path_text $worst_top], while the flat design's worst setup path lies inside at [signed [lindex $flat(func,SS) 0]]"
}

# Partition budget derivation
set outside {}
foreach row $port_groups(ebc_partition) {
  lappend outside [group_budget ebc_partition $row func]
}
set outside [lsort -unique $outside]
if {[llength $outside] != 1} {
  stop "the partition's groups have budgets $outside, not one for all"
}
set uncertainty [dict get $budget(ebc_partition,func) uncertainty]
set inside [expr {$period - $outside}]
set left [expr {$inside - $uncertainty}]
lassign [match {^([\d.]+) ns \(at most ([\d.]+)\), .* (\d+) port registers over$} [signoff_item ebc_partition clocks port_skew/func/SS/clk] "the partition's port skew"] skew limit total
set used {}
foreach row $port_groups(ebc_partition) {
  set slack [lindex [dict get $timing(partition,SS) groups ebc_partition [lindex $row 0] max] 0]
  if {![llength $used] || $slack < [lindex $used 0]} {
    set used [list $slack [lindex $row 0]]
  }
}
set rows [list \
  [list period [format %.0f $period]] \
  [list "outside, input and output delay ([format %.0f [expr {100.0 * $outside / $period}]]% of the period)" [format %.0f $outside]] \
  [list inside [format %.0f $inside]] \
  [list "setup uncertainty" [format %.0f $uncertainty]] \
  [list "left inside for one gate and its wire, the setup or clock-to-output time and the port register's offset from the mean" [format %.0f $left]] \
  [list "port register offset allowed by sign-off ([format %.0f [expr {100000.0 * $limit / $period}]]% of the period)" [format %.1f [expr {1000 * $limit}]]] \
  [list "port register offset measured at SS, largest of $total (run $run)" [format %.1f [expr {1000 * $skew}]]] \
  [list "most of the [format %.0f $left] ps used by a group at SS ([lindex $used 1], run $run)" [format %.1f [expr {$left - [lindex $used 0]}]]]]
dict set replace @DERIVATION_TABLE@ [list_table "Partition budget derivation" {item ps} $rows]
dict set replace @PARTITION_OUTSIDE@ "[format %.0f $outside] ps"
dict set replace @PARTITION_INSIDE@ "[format %.0f $inside] ps"

# Power
proc mw {value} {
  format %.2f $value
}
set part_power [signoff_figure ebc_partition power_mw]
set part_cells [expr {[signoff_figure ebc_partition clock_power_mw] + [signoff_figure ebc_partition sequential_power_mw] + [signoff_figure ebc_partition combinational_power_mw]}]
set part_macros [signoff_figure ebc_partition macro_power_mw]
agree "the partition's power" [expr {$part_cells + $part_macros}] $part_power 0.05
set top_power [signoff_figure tehachapi_ebc power_mw]
set spine_cells [expr {[signoff_figure tehachapi_ebc clock_power_mw] + [signoff_figure tehachapi_ebc sequential_power_mw] + [signoff_figure tehachapi_ebc combinational_power_mw]}]
set top_macros [signoff_figure tehachapi_ebc macro_power_mw]
agree "the top's power" [expr {$spine_cells + $top_macros}] $top_power 0.05
if {[lsearch -glob [signoff_notes tehachapi_ebc power] "each ebc_partition counts with the * mW of its own run"] < 0} {
  stop "the top's power does not count each partition at its own run's figure"
}
set banks [expr {$top_macros - 4 * $part_power}]
if {$banks <= 0} {
  stop "the top's macro power leaves nothing for the obstacle banks"
}
set rows [list \
  [list partition [format "standard cells (clock %s, registers %s, logic %s)" [mw [signoff_figure ebc_partition clock_power_mw]] \
    [mw [signoff_figure ebc_partition sequential_power_mw]] [mw [signoff_figure ebc_partition combinational_power_mw]]] [mw $part_cells]] \
  [list partition "eight edge-store SRAMs (estimate)" [mw $part_macros]] \
  [list partition "total (estimate)" [mw $part_power]] \
  [list top [format "spine standard cells (clock %s, registers %s, logic %s)" [mw [signoff_figure tehachapi_ebc clock_power_mw]] \
    [mw [signoff_figure tehachapi_ebc sequential_power_mw]] [mw [signoff_figure tehachapi_ebc combinational_power_mw]]] [mw $spine_cells]] \
  [list top "four obstacle banks (estimate)" [mw $banks]] \
  [list top "four partitions at [mw $part_power] mW each (estimate)" [mw [expr {4 * $part_power}]]] \
  [list top "total (estimate)" [mw $top_power]]]
dict set replace @POWER_TABLE@ [list_table "Power at the workload, TT (run $run)" {level part {power (mW)}} $rows]
dict set replace @ENERGY@ [format "The top used %s nJ over the %s ns of the workload" \
  [thousands [expr {round([signoff_figure tehachapi_ebc workload_energy_nj])}]] [thousands [format %.1f [signoff_figure tehachapi_ebc workload_ns]]]]
lassign [match {^([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$} [signoff_item tehachapi_ebc power total] "the power scene"] total workload mode corner
dict set replace @POWER_SCENE@ [expr {$mode eq "func" ? "at $corner in functional mode" : "at $corner in mode ``$mode``"}]
dict set replace @SRAM_MW@ [format "%.0f mW for each ``fakeram_256x128`` and %.0f mW for each ``fakeram7_64x256``" \
  [lindex [match {^fakeram_256x128 = (\S+)$} [slurp signoff/ebc_partition.limits.toml] "the partition's SRAM power"] 0] \
  [lindex [match {^fakeram7_64x256 = (\S+)$} [slurp signoff/tehachapi_ebc.limits.toml] "the banks' power"] 0]]

# Round trip
proc round_trip {path} {
  set text [slurp $path]
  match {^ROUND TRIP PASS$} $text "the round trip's verdict in $path"
  lassign [match {^worst round trip (\d+) cycles, limit (\d+)$} $text "the worst round trip in $path"] worst limit
  set cycles [dict create]
  set count 0
  foreach {-> name lane bank brick trip} [regexp -all -line -inline \
      {^(u_part_[ns][ew])\s+lane (\d+)\s+bank (\d+)\s+brick (\d+)\s+round trip (\d+) cycles$} $text] {
    dict set cycles "$name $lane" $bank $trip
    incr count
  }
  if {$count != 32} {
    stop "$path lists $count lane and bank pairs, not 32"
  }
  return [list $cycles $worst $limit]
}
foreach {key path} [list rtl $rtl_log final $build/final_checks/round_trip/run.log] {
  lassign [round_trip $path] cycles worst limit
  set rows {}
  foreach name $partition_instances {
    foreach lane {0 1} {
      set row [list "``$name``, lane $lane"]
      foreach bank {0 1 2 3} {
        if {![dict exists $cycles "$name $lane" $bank]} {
          stop "$path has no round trip of $name lane $lane to bank $bank"
        }
        lappend row [dict get $cycles "$name $lane" $bank]
      }
      lappend rows $row
    }
  }
  set title [expr {$key eq "rtl" ? "on the RTL" : "on the final netlists (run $run)"}]
  dict set replace @ROUND_TRIP_[string toupper $key]_TABLE@ [list_table "Round trip in cycles without contention, $title" \
    {{partition, lane} {bank 0} {bank 1} {bank 2} {bank 3}} $rows]
  dict set replace @ROUND_TRIP_[string toupper $key]_WORST@ $worst
  set round_trip_limit $limit
}
dict set replace @ROUND_TRIP_LIMIT@ $round_trip_limit
if {![same_files $rtl_commit $commit {rtl tb}]} {
  stop "the RTL round trip ran at commit $rtl_commit, whose RTL or testbench differs from $commit"
}
dict set replace @RTL_COMMIT@ $rtl_commit

# Sign-off notes that bound the figures
foreach level {tehachapi_ebc ebc_partition} key {TOP PARTITION} {
  lassign [match {^the deck ran on (\d+) of the die's (\d+) windows} [join [signoff_notes $level drc] \n] "the DRC windows of $level"] read windows
  dict set replace @DRC_WINDOWS_$key@ "[thousands $read] of [thousands $windows]"
}

# Partition timing views
set part_view [slurp $build/ebc_partition/views/ebc_partition_SS.lib]
if {![regexp {lu_table_template\(input_slew\) \{\s*variable_1 : constrained_pin_transition;\s*index_1\("([^"]*)"\);} $part_view -> slews]} {
  stop "the partition's SS view has no input slew table"
}
set slews [lmap slew [split $slews ,] {format %.0f [string trim $slew]}]
# The views also list the supply pins as inputs, which are left out here.
set limited 0
foreach {-> name limit} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : input;\s*max_transition : ([\d.]+);} $part_view] {
  if {$name ni {VDD VSS clk} && $limit == [lindex $slews end]} {
    incr limited
  }
}
lassign [pin_count $part_layout] count inputs
if {$limited != $inputs - 1} {
  stop "the partition's SS view limits $limited of its [expr {$inputs - 1}] data inputs to [lindex $slews end] ps"
}
dict set replace @VIEW_SLEWS@ "[join [lrange $slews 0 end-1] ", "] and [lindex $slews end] ps"
dict set replace @VIEW_LIMIT@ "[lindex $slews end] ps"
dict set replace @VIEW_LIMITED@ [thousands $limited]

# Wrap each paragraph and list item again once its figures are in
# Headings, tables, directives and indented blocks keep their lines.
proc reflow {text} {
  set blocks {}
  foreach block [split [string map [list \n\n \x01] $text] \x01] {
    set lines [split $block \n]
    set plain 1
    set listed [string match "- *" [lindex $lines 0]]
    foreach line $lines {
      if {$listed && [regexp {^(- |  \S)} $line]} continue
      if {[regexp {^(\s|\.\. |[=\-~]{3,}$)} $line] || $line eq ""} {
        set plain 0
      }
    }
    if {$plain && [string match "- *" [lindex $lines 0]]} {
      set items {}
      set item {}
      foreach line $lines {
        if {[string match "- *" $line] && [llength $item]} {
          lappend items [wrap_cell [join $item " "] "- " "  "]
          set item {}
        }
        lappend item [string trim [string range $line [expr {[string match "- *" $line] ? 2 : 0}] end]]
      }
      lappend items [wrap_cell [join $item " "] "- " "  "]
      lappend blocks [join $items \n]
    } elseif {$plain} {
      lappend blocks [wrap_cell [join $lines " "] "" ""]
    } else {
      lappend blocks $block
    }
  }
  return [join $blocks \n\n]
}

# Fill the template
set text [slurp $template]
set used [lsort -unique [regexp -all -inline {@[A-Z0-9_]+@} $text]]
foreach key $used {
  if {![dict exists $replace $key]} {
    stop "$template names $key, which nothing measured"
  }
  if {[string trim [dict get $replace $key]] eq ""} {
    stop "$key is empty"
  }
}
foreach key [dict keys $replace] {
  if {$key ni $used} {
    stop "$key was measured but $template does not use it"
  }
}
set text [reflow [string map $replace $text]]
set header ".. Generated by $script from run $run, commit $commit. Do not edit.
   Change doc/integration.rst.in and run make integration-notes on the run's
   build.
"
set file [open $output.new w]
puts $file $header
puts -nonewline $file $text
close $file
file rename -force $output.new $output
say "wrote $output from run $run, commit $commit, [llength $used] figures and tables"
