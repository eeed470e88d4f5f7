# Layout picture: instance boxes by group
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

# Optionally draw only a window: the macros whose names start with
# PICTURE_WINDOW, widened by PICTURE_MARGIN um on each side
set window {}
if {[info exists ::env(PICTURE_WINDOW)] && $::env(PICTURE_WINDOW) ne ""} {
  set margin [expr {round($::env(PICTURE_MARGIN) * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string first $::env(PICTURE_WINDOW) [$inst getName]] != 0} continue
    set box [$inst getBBox]
    set edges [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    if {![llength $window]} {
      set window $edges
    } else {
      lassign $window x0 y0 x1 y1
      lassign $edges e0 f0 e1 f1
      set window [list [expr {min($x0, $e0)}] [expr {min($y0, $f0)}] [expr {max($x1, $e1)}] [expr {max($y1, $f1)}]]
    }
  }
  if {![llength $window]} {
    error "layout_boxes: no instance starts with $::env(PICTURE_WINDOW)"
  }
}

# Write the die outline, or the window's
if {[llength $window]} {
  lassign $window x0 y0 x1 y1
} else {
  set die [$block getDieArea]
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] x0 y0 x1 y1
}
puts $out "die [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]"

# Write a box clipped to the window, if any, in um
proc write_box {out group x0 y0 x1 y1} {
  global window dbu
  if {[llength $window]} {
    lassign $window w0 v0 w1 v1
    set x0 [expr {max($x0, $w0)}]
    set y0 [expr {max($y0, $v0)}]
    set x1 [expr {min($x1, $w1)}]
    set y1 [expr {min($y1, $v1)}]
    if {$x0 >= $x1 || $y0 >= $y1} return
  }
  puts $out "$group [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]"
}

# Group every placed instance by the prefix of its name; synthesis keeps
# the hierarchy only in register names, so gates fall into the group other
set groups [split $::env(PICTURE_GROUPS)]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    continue
  }
  set name [$inst getName]
  set group other
  if {[$master isBlock]} {
    set group macro
  } else {
    foreach {prefix label} $groups {
      if {[string first $prefix $name] == 0} {
        set group $label
        break
      }
    }
  }
  set box [$inst getBBox]
  write_box $out $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Write the signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      write_box $out pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# Optionally draw the detailed router's markers from its report, each
# widened to 1 um so that it shows at the picture's scale
if {[info exists ::env(PICTURE_MARKERS)] && $::env(PICTURE_MARKERS) ne ""} {
  set report [open $::env(PICTURE_MARKERS)]
  set count 0
  set half [expr {$dbu / 2}]
  while {[gets $report line] >= 0} {
    if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> a b c d]} continue
    set x [expr {round(($a + $c) / 2.0 * $dbu)}]
    set y [expr {round(($b + $d) / 2.0 * $dbu)}]
    write_box $out marker [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    incr count
  }
  close $report
  puts "Picture: $count markers from $::env(PICTURE_MARKERS)"
}
close $out
puts "Picture: boxes written to $::env(PICTURE_BOXES)"
