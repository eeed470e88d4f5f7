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

# Route the unrouted nets in a session of its own, and where the router
# finds a pin without an access point (DRT-1231), unroute that pin's net and
# route again in a new session
# Within one session the router kept failing on the same scan flop's SE pin,
# an untouched net, however many nets around it were unrouted.
proc route_repaired_nets {block unrouted routed report rounds signal_layers clock_layers} {
  set extra $report.nets
  close [open $extra w]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set log $report.attempt_$attempt.log
    set failed [catch {exec env ECO_IN=$unrouted ECO_OUT=$routed ECO_NETS=$extra ECO_REPORT=$report \
      ECO_ROUNDS=$rounds ECO_THREADS=12 ECO_SIGNAL_LAYERS=$signal_layers ECO_CLOCK_LAYERS=$clock_layers \
      openroad -no_init -no_splash -exit flow/common/eco_route.tcl > $log 2>@1}]
    set file [open $log]
    set text [read $file]
    close $file
    foreach line [split $text "\n"] {
      if {[regexp {^(Routing:|\[INFO DRT-0199\]|\[ERROR)} $line]} {
        puts $line
      }
    }
    if {!$failed} {
      return
    }
    if {![regexp {Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
      error "route_repaired_nets: the routing session failed, see $log"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    set net [[$inst findITerm $pin_name] getNet]
    puts "Routing: $inst_name/$pin_name has no access point, [$net getName] is unrouted for the next attempt"
    set file [open $extra a]
    puts $file [$net getName]
    close $file
  }
  error "route_repaired_nets: the router found pins without access points in four sessions"
}
