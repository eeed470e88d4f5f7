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
