# Repair tools for routed databases

# Note every cell as it stands
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Legalize the new and resized cells around the others
# Every cell that the repair left as it was is locked while the legalizer
# runs. Left free, its neighbours moved, so that 1,403 nets had to be
# rerouted for a few hold buffers, and the router stopped on a scan flop's
# SE pin without an access point (DRT-1231).
proc legalize_new_cells {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Remove the wires of every net at a marker and of every net on a new,
# resized or moved cell, and return those nets
proc unroute_changed_nets {block before marked} {
  set touched $marked
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
        lappend touched $net
      }
    }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $touched
}

# Signal nets named in a detailed router's report
proc marker_nets {block file_name} {
  set marked {}
  set report [open $file_name]
  while {[gets $report line] >= 0} {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $marked} {
        lappend marked $net
      }
    }
  }
  close $report
  return $marked
}

# Route the unrouted nets, and where the router finds a pin without an
# access point (DRT-1231), unroute the nets of that cell and of its
# neighbours within 2 um and route again
# The router stopped so on a scan flop's SE pin after its scan enable
# buffer's net had been unrouted; unrouting that net alone left the pin
# without access, since other nets' wires crossed it.
proc route_repaired_nets {block report rounds} {
  set reach [expr {2 * [$block getDbUnitsPerMicron]}]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set failed [catch {tee -variable route_log -quiet [list detailed_route -output_drc $report \
      -droute_end_iter $rounds -verbose 1]} message]
    puts $route_log
    if {!$failed} {
      return
    }
    if {![regexp {Pin (\S+)/(\S+) does not have access point} $route_log -> inst_name pin_name]} {
      error $message
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    set box [$inst getBBox]
    set nets {}
    foreach neighbour [$block getInsts] {
      set other [$neighbour getBBox]
      if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach || \
          [$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} continue
      foreach iterm [$neighbour getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
          lappend nets $net
        }
      }
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "Routing: $inst_name/$pin_name has no access point, [llength $nets] nets around it are rerouted too"
  }
  error "route_repaired_nets: the router found pins without access points in four attempts"
}

# Slow the hold paths by threshold voltage, which needs no new wire
# The cells of each flavour share one layout, so a swap changes only the
# implant. Each round takes the worst path into every endpoint below the
# hold margin at any corner and swaps the first data cell on it, from the
# launch side, that has a slower flavour and the setup slack to spare.
# Cells that drive clock nets are left alone: a path's pins begin with its
# launch clock, and a slower clock buffer moved the captures of other
# paths as well. Returns the number of swaps.
proc slow_hold_paths {corners margin setup_reserve} {
  set db [ord::get_db]
  set slower {_SL _L _L _R}
  set swaps 0
  for {set round 1} {$round <= 20} {incr round} {
    set paths {}
    foreach corner $corners {
      foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
          -group_path_count 10000 -endpoint_path_count 1] {
        set outputs {}
        foreach pin [[$path_end path] pins] {
          if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} continue
          if {[$iterm isOutputSignal] && [[$iterm getNet] getSigType] ne "CLOCK"} {
            lappend outputs [list [$iterm getInst] [[$iterm getMTerm] getName]]
          }
        }
        lappend paths $outputs
      }
    }
    set swapped {}
    foreach outputs $paths {
      foreach output $outputs {
        lassign $output inst terminal
        set pin [get_pins "[$inst getName]/$terminal"]
        set master [[$inst getMaster] getName]
        if {[$inst getName] in $swapped || [regexp {^(ICG|DFF|SDF|DHL|DLL)} $master]} continue
        if {![regexp {^(.*_ASAP7_75t)(_SL|_L)$} $master -> base flavour]} continue
        if {[get_property $pin slack_max] < $setup_reserve} continue
        set target [$db findMaster "$base[dict get $slower $flavour]"]
        if {$target eq "NULL"} continue
        $inst swapMaster $target
        lappend swapped [$inst getName]
        break
      }
    }
    incr swaps [llength $swapped]
    puts "Timing: hold round $round, [llength $swapped] cells given a slower threshold voltage"
    if {![llength $swapped]} break
  }
  return $swaps
}
