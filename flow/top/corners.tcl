# Top-level corners and figures

source [file dirname [info script]]/setup.tcl

# Load a stage's database with one Liberty set per corner
# The first corner named is the slow one. The banks have one typical view,
# which serves at every corner. A corner without a partition view of its
# own takes the slow view, so its figures at the partition's pins are
# estimates.
proc load_corners {odb corners} {
  define_corners {*}$corners
  set lib_dir $::env(PLATFORM)/lib/NLDM
  source $::env(PLATFORM)/liberty_suppressions.tcl
  foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty -corner $corner \
          [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
      }
    }
    read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
    read_liberty -corner $corner [partition_view $corner]
  }
  read_db $odb
  read_sdc $::env(TOP_SDC)
  set_top_rc
  set_top_dont_use

  # Estimate clock wires on M5
  # The platform's clock estimate (51 ohm/um) is nearly three times M5's.
  set_wire_rc -clock -layer M5
}

proc partition_view {corner} {
  set name TOP_PART_LIB_$corner
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $::env(TOP_PART_LIB)
}

# Read the partition's insertion delay from its timing view, in ps
# The view gives the earliest and latest register clock arrival as its
# min and max clock tree paths, and the midpoint is taken. A view written
# before the partition's tree has a minimum of zero and timing arcs that
# hold no clock latency, so the partition is then taken as clocked at its
# pin.
proc partition_insertion_delay {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "partition_insertion_delay: no clk pin in $lib_file"
  }
  set delays {}
  foreach side {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $side]
    if {![regexp -start $start $pattern $text -> value]} {
      error "partition_insertion_delay: no ${side}_clock_tree_path on clk in $lib_file"
    }
    dict set delays $side $value
  }
  if {[dict get $delays min] == 0.0} {
    return 0.0
  }
  return [expr {([dict get $delays min] + [dict get $delays max]) / 2.0}]
}

# Time the shift paths beside the functional ones
# The functional constraints hold scan_en at 0, which hides every path into
# a scan input and the clock gates' test enables. With scan_en free, hold
# repair also covers the chains. The enable itself is constant in both
# modes, so its own paths are cut.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# Extract the routed layout and annotate every corner
# The platform has one set of extraction rules, and the SPEF is read back
# for each corner by name.
proc extract_corners {spef corners} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Clock pins of the tree from the clock port: buffers, gates and the
# register, bank and partition clock pins
proc clock_tree_pins {block} {
  set pins {}
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend pins "[$inst getName]/[[$output getMTerm] getName]"
        }
      }
    }
  }
  return $pins
}

# Latest clock arrival at the spine's register clock pins, in ps
proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

# Print the tree's figures: register latency and skew, the arrival at each
# partition and bank clock pin, and the worst clock-pin slew
proc report_clock_figures {stage block} {
  set arrivals [register_arrivals]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "Clock: %s, %d spine registers at %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
    $stage [llength $arrivals] $low $high $mean [expr {$high - $low}]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins "[$inst getName]/clk"]
    puts [format "Clock: %s, %s clk at %.1f ps" $stage [$inst getName] [get_property $pin arrival_max_rise]]
  }
  set worst 0.0
  set worst_pin ""
  set over 0
  set pins [clock_tree_pins $block]
  foreach name $pins {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > 60.0} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
  puts [format "Clock: %s, worst clock-pin slew %.1f ps at %s, %d of %d pins over 60 ps" \
    $stage $worst $worst_pin $over [llength $pins]]
}

# Print setup and hold slack at each corner
proc report_figures {stage corners} {
  foreach corner $corners {
    puts [format "Timing: %s at %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      $stage $corner [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

# Count the markers in a detailed router's report
proc count_markers {file_name} {
  set markers 0
  if {[file exists $file_name]} {
    set report [open $file_name]
    while {[gets $report line] >= 0} {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $report
  }
  return $markers
}
