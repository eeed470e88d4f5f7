# Layout figures of the integration notes

set level $::env(NOTES_LEVEL)
set build $::env(NOTES_BUILD)
set output $::env(NOTES_OUT)
source [file join [file dirname [info script]] integration_groups.tcl]

proc say {message} {
  puts "Notes layout: $::level, $message"
}

proc stop {message} {
  puts "Notes layout: $::level, FAIL $message"
  exit 1
}

# Check the inputs
set odb $build/$level/6_final.odb
set lef $build/$level/views/$level.lef
foreach file [list $odb $lef] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}
read_db $odb
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  stop "$odb holds [$block getName], not $level"
}
proc um {dbu} {
  format %.3f [ord::dbu_to_microns $dbu]
}
set figures [dict create level $level]

# Measure the outline
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
dict set figures outline [list [format %.2f $width] [format %.2f $height] [format %.1f [expr {$width * $height}]] \
  [format %.2f [expr {$width / 8.64}]] [format %.2f [expr {$height / 8.64}]]]
say "outline [dict get $figures outline]"

# Sort the signal pins by edge
# A pin belongs to the edge that its shape touches, and each edge is read
# from west to east or from south to north.
set edges [dict create]
set layers [dict create]
set sizes [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    stop "[$bterm getName] has [llength $boxes] pin shapes"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    set edge south
    set place $x
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set place $x
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set place $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set place $y
  } else {
    stop "[$bterm getName] lies on no edge"
  }
  dict lappend edges $edge [list $place [$bterm getName] [string tolower [$bterm getIoType]]]
  dict incr layers [[$box getTechLayer] getName]
  set along [expr {$edge in {south north} ? [$box getDX] : [$box getDY]}]
  set across [expr {$edge in {south north} ? [$box getDY] : [$box getDX]}]
  dict incr sizes "[um $along] [um $across]"
}
dict set figures pin_layers [dict keys $layers]
dict set figures layer_pitches [lmap layer [dict keys $layers] {
  um [[[ord::get_db_tech] findLayer $layer] getPitch]
}]
dict set figures pin_sizes [dict keys $sizes]

# Split each edge into groups and each group into runs
# A gap of more than four pin pitches ends a group. A run is a bus whose
# index steps by one, or two buses whose bits alternate, as scan_in[n]
# and scan_out[n] do, and each run keeps the places of its end pins.
proc split_name {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    return [list $base $index]
  }
  return [list $name {}]
}

proc runs {names} {
  set found {}
  set i 0
  set count [llength $names]
  while {$i < $count} {
    lassign [split_name [lindex $names $i]] base index
    lassign [split_name [lindex $names [expr {$i + 1}]]] other other_index
    if {$index ne "" && $other ne $base && $other_index eq $index} {
      set j [expr {$i + 2}]
      set step ""
      set last $index
      while {$j + 1 < $count} {
        lassign [split_name [lindex $names $j]] next_base next_index
        lassign [split_name [lindex $names [expr {$j + 1}]]] pair_base pair_index
        if {$next_base ne $base || $pair_base ne $other || $pair_index ne $next_index} break
        if {$step eq ""} {
          set step [expr {$next_index - $last}]
          if {abs($step) != 1} break
        } elseif {$next_index - $last != $step} break
        set last $next_index
        incr j 2
      }
      if {$j > $i + 2} {
        lappend found [list $i [expr {$j - 1}] pair $base $other $index $last]
        set i $j
        continue
      }
    }
    set j [expr {$i + 1}]
    set last $index
    if {$index ne ""} {
      set step ""
      while {$j < $count} {
        lassign [split_name [lindex $names $j]] next_base next_index
        if {$next_base ne $base || $next_index eq ""} break
        if {$step eq ""} {
          set step [expr {$next_index - $last}]
          if {abs($step) != 1} break
        } elseif {$next_index - $last != $step} break
        set last $next_index
        incr j
      }
    }
    if {$j > $i + 1} {
      lappend found [list $i [expr {$j - 1}] bus $base $index $last]
    } else {
      lappend found [list $i $i single [lindex $names $i]]
    }
    set i $j
  }
  return $found
}

set pitches {}
dict for {edge pins} $edges {
  set pins [lsort -integer -index 0 $pins]
  set steps {}
  for {set i 1} {$i < [llength $pins]} {incr i} {
    lappend steps [expr {[lindex $pins $i 0] - [lindex $pins [expr {$i - 1}] 0]}]
  }
  set pitch [expr {[llength $steps] ? [tcl::mathfunc::min {*}$steps] : 0}]
  lappend pitches [um $pitch]
  set groups {}
  set group [list [lindex $pins 0]]
  foreach pin [lrange $pins 1 end] step $steps {
    if {$step > 4 * $pitch} {
      lappend groups $group
      set group {}
    }
    lappend group $pin
  }
  lappend groups $group
  set described {}
  foreach group $groups {
    set names [lmap pin $group {lindex $pin 1}]
    set inputs [llength [lsearch -all -index 2 $group input]]
    set placed [lmap run [runs $names] {
      lassign $run first last
      list [um [lindex $group $first 0]] [um [lindex $group $last 0]] {*}[lrange $run 2 end]
    }]
    lappend described [list [um [lindex $group 0 0]] [um [lindex $group end 0]] [llength $group] $inputs $placed]
  }
  dict set figures pins $edge $described
  say "$edge edge, [llength $pins] pins in [llength $groups] groups"
}
dict set figures pin_pitches [lsort -unique $pitches]

# Read the supply pins and the obstructions of the abstract
# Each supply pin is listed by layer as its rectangles, and the
# obstructions as the layers they cover.
set file [open $lef]
set text [read $file]
close $file
foreach net {VDD VSS} {
  if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text -> body]} {
    stop "$lef has no pin $net"
  }
  set shapes [dict create]
  set layer ""
  foreach line [split $body \n] {
    if {[regexp {LAYER (\S+) ;} $line -> layer]} continue
    if {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      dict lappend shapes $layer [list $x0 $y0 $x1 $y1]
    }
  }
  dict for {layer rects} $shapes {
    # Keep the straps and leave out the slivers at the outline's edges
    set straps {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      set dx [expr {$x1 - $x0}]
      set dy [expr {$y1 - $y0}]
      if {max($dx, $dy) < 0.5 * min($width, $height)} continue
      lappend straps $rect
    }
    if {![llength $straps]} continue
    lassign [lindex $straps 0] x0 y0 x1 y1
    set vertical [expr {($y1 - $y0) > ($x1 - $x0)}]
    set centers [lsort -real [lmap rect $straps {
      lassign $rect x0 y0 x1 y1
      expr {$vertical ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}
    }]]
    set strap_width [expr {$vertical ? $x1 - $x0 : $y1 - $y0}]
    set pitch [expr {[llength $centers] > 1 ? [lindex $centers 1] - [lindex $centers 0] : 0}]
    set from [tcl::mathfunc::min {*}[lmap rect $straps {lindex $rect [expr {$vertical ? 1 : 0}]}]]
    set to [tcl::mathfunc::max {*}[lmap rect $straps {lindex $rect [expr {$vertical ? 3 : 2}]}]]
    set first [expr {$vertical ? $x0 : $y0}]
    dict set figures supply $net $layer [list [expr {$vertical ? "vertical" : "horizontal"}] [llength $straps] \
      [format %.3f $strap_width] [format %.2f $pitch] [format %.2f [lindex $centers 0]] [format %.2f [lindex $centers end]] \
      [format %.2f $from] [format %.2f $to]]
    say "$net on $layer, [dict get $figures supply $net $layer]"
  }
}
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> body]} {
  stop "$lef has no obstructions"
}
set obstructions [dict create]
foreach line [split $body \n] {
  if {[regexp {LAYER (\S+) ;} $line -> layer]} continue
  if {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
  }
}
set covered {}
dict for {layer rects} $obstructions {
  if {[llength $rects] == 1 && [lindex $rects 0] eq [list 0 0 [expr {$width}] [expr {$height}]]} {
    lappend covered $layer
    continue
  }
  # Find the bands that a layer's obstructions leave open
  set spans [lsort -real -index 0 [lmap rect $rects {list [lindex $rect 1] [lindex $rect 3]}]]
  set open {}
  set reached 0.0
  foreach span $spans {
    if {[lindex $span 0] > $reached + 1e-6} {
      lappend open [list [format %.2f $reached] [format %.2f [lindex $span 0]]]
    }
    set reached [expr {max($reached, [lindex $span 1])}]
  }
  if {$reached < $height - 1e-6} {
    lappend open [list [format %.2f $reached] [format %.2f $height]]
  }
  dict set figures open_bands $layer $open
  say "$layer left open in [llength $open] bands"
}
dict set figures covered $covered
say "obstructed over the whole outline: $covered"

# Place the partition copies and follow each top scan input to its copy
if {$level eq "tehachapi_ebc"} {
  foreach name $partition_instances {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      stop "no instance $name"
    }
    set box [$inst getBBox]
    dict set figures copies $name [list [$inst getOrient] [um [$box xMin]] [um [$box yMin]] {}]
  }
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "ebc_partition"} {
          dict with figures {
            dict with copies {
              lset [$inst getName] 3 end+1 $chain
            }
          }
          set next "NULL"
          break
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out getIoType] eq "OUTPUT"} {
              set next [$out getNet]
            }
          }
        }
      }
      set net $next
    }
  }
  foreach name $partition_instances {
    set chains [lsort -integer [lindex [dict get $figures copies $name] 3]]
    dict set figures copies $name [lreplace [dict get $figures copies $name] 3 3 $chains]
    say "$name [dict get $figures copies $name]"
  }
}

# Walk the clock tree from the clk pin
# The walk passes buffers, inverters and clock gates and counts the
# buffers and inverters to each sink. The trunk is the chain of single
# buffers from the pin to the first one that branches, which is the root.
set clock_net [[$block findBTerm clk] getNet]
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set buffers 0
set gates 0
set depths [dict create]
set others 0
set trunk 0
set root {}
set queue [list [list $clock_net 0 1]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net depth chain
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set iterm
  }]
  if {$chain && [llength $loads] > 1 && ![llength $root]} {
    set driver [[$net getFirstOutput] getInst]
    set location [$driver getLocation]
    set root [list [$driver getName] [um [lindex $location 0]] [um [lindex $location 1]] $trunk \
      [format %.1f [ord::dbu_to_microns [expr {abs([lindex $location 0] - [$pin_box xMin]) + abs([lindex $location 1] - [$pin_box yMin])}]]]]
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set next ""
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      incr buffers
      set next [expr {$depth + 1}]
      if {$chain && [llength $loads] == 1} {
        incr trunk
      }
    } elseif {[regexp {^ICG} $master]} {
      incr gates
      set next $depth
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
      dict lappend depths registers $depth
    } elseif {[string match fakeram* $master]} {
      dict lappend depths srams $depth
    } elseif {$master eq "ebc_partition"} {
      dict lappend depths [$inst getName] $depth
    } else {
      incr others
    }
    if {$next ne ""} {
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] $next [expr {$chain && [llength $loads] == 1}]]
        }
      }
    }
  }
}
if {$others} {
  stop "$others clock loads are neither buffers, gates nor sinks"
}
dict set figures clock_tree [list $buffers $gates $root]
dict for {sink values} $depths {
  dict set figures clock_depth $sink [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  say "clock to $sink, [dict get $figures clock_depth $sink]"
}
say "clock tree of $buffers buffers and $gates gates, root $root"

# Write the figures
set file [open $output w]
dict for {key value} $figures {
  puts $file [list $key $value]
}
close $file
say "figures in $output"
