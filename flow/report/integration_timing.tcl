# Timing figures of the integration notes

set start [clock seconds]
set scope $::env(NOTES_SCOPE)
set corner $::env(NOTES_CORNER)
set build $::env(NOTES_BUILD)
set output $::env(NOTES_OUT)
set scene "$scope at $corner"
source [file join [file dirname [info script]] integration_groups.tcl]
sta::set_thread_count 4

proc say {message} {
  puts "Notes timing: $::scene, $message"
}

proc stop {message} {
  puts "Notes timing: $::scene, FAIL $message"
  exit 1
}

# Collect the inputs
# The partition alone and the top alone are timed as sign-off times them,
# the top with the partition's timing views. Flat timing links all four
# partition netlists with their parasitics, as the flat timing check does.
set part_run $build/signoff/ebc_partition
set top_run $build/signoff/tehachapi_ebc
set lib_dir $::env(NOTES_PLATFORM)/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz \
      SIMPLE 211120.lib.gz SEQ 220123.lib} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib

# Read each level alone with sign-off's copies of the kit's files
# Sign-off keeps an edited copy of each flip-flop file under its run
# folder, and the figures of a level agree with its sign-off only when
# they come from the same files. Flat timing keeps the kit's own files, as
# the flat timing check does.
proc signoff_copies {run libraries} {
  lmap library $libraries {
    expr {[file readable $run/liberty$library] ? "$run/liberty$library" : $library}
  }
}

switch $scope {
  partition {
    set design ebc_partition
    set libraries [signoff_copies $part_run $libraries]
    set netlists [list $part_run/layout/final.odb]
    set parasitics [list {} $part_run/parasitics/$corner.spef]
  }
  top {
    set design tehachapi_ebc
    set libraries [signoff_copies $top_run $libraries]
    lappend libraries $build/ebc_partition/views/ebc_partition_$corner.lib
    set netlists [list $top_run/layout/final.odb]
    set parasitics [list {} $top_run/parasitics/$corner.spef]
  }
  flat {
    set design tehachapi_ebc
    set netlists [list $top_run/layout/final.v $part_run/layout/final.v]
    set parasitics [list {} $top_run/parasitics/$corner.spef]
    foreach name $partition_instances {
      lappend parasitics $name $part_run/parasitics/$corner.spef
    }
  }
  default {
    stop "unknown scope $scope"
  }
}
set sdc constraints/$design.func.sdc
foreach file [concat $libraries $netlists [lmap {path file} $parasitics {set file}] [list $sdc]] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

# Read the cells, the layout or the netlists, and the parasitics
# A level alone is read from sign-off's database in OpenROAD, as sign-off
# reads it, because the port budgets count from the register nearest the
# mean clock arrival and a tie between registers is broken by name, which
# a netlist spells otherwise. Flat timing reads the netlists in OpenSTA.
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
if {$scope eq "flat"} {
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $design
} else {
  if {[info commands read_db] eq ""} {
    stop "a level alone needs OpenROAD to read its database"
  }
  read_db [lindex $netlists 0]
}
foreach {path file} $parasitics {
  if {$path eq ""} {
    set read [read_spef $file]
  } else {
    set read [read_spef -path $path $file]
  }
  if {!$read} {
    stop "reading $file"
  }
}
say "linked and annotated after [expr {[clock seconds] - $start}] s"

# Derate the edge-store SRAMs inside the partitions
# The top's SDC names only the obstacle banks, so flat timing adds the
# partition's derate of its typical-only SRAMs.
if {$scope eq "flat"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
}

# Read the functional constraints with the clock propagated
set clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    set_propagated_clock $clock
  }
}

set figures [dict create scope $scope corner $corner design $design]
dict set figures setup [format %.1f [sta::worst_slack -max]]
dict set figures hold [format %.1f [sta::worst_slack -min]]
if {abs([dict get $figures setup]) > 1e20 || abs([dict get $figures hold]) > 1e20} {
  stop "no constrained path"
}
say "setup WNS [dict get $figures setup] ps, hold WNS [dict get $figures hold] ps, [llength $libraries] Liberty files"
dict set figures mean_arrival [format %.1f [mean_clock_arrival clk]]

# Time each port group
# A group of the partition is taken in flat timing through the same pins
# of all four copies.
proc worst_path {side direction objects} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  if {[lindex $objects 0] eq "through"} {
    set option -through
    set objects [lindex $objects 1]
  }
  set ends [find_timing_paths $option $objects -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  if {abs($slack) > 1e20} {
    return {}
  }
  return [list [format %.1f $slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}

set levels [list $design]
if {$scope eq "flat"} {
  lappend levels ebc_partition
}
foreach level $levels {
  foreach row $port_groups($level) {
    lassign $row label ports direction
    if {$level eq $design} {
      set objects [get_ports $ports]
    } else {
      set pins {}
      foreach name $partition_instances {
        foreach port $ports {
          lappend pins {*}[get_pins $name/$port]
        }
      }
      set objects [list through $pins]
    }
    foreach side {max min} {
      set path [worst_path $side $direction $objects]
      if {![llength $path]} {
        stop "no timed path for $level $label ($side)"
      }
      dict set figures groups $level $label $side $path
    }
    say "$level $label, setup [lindex [dict get $figures groups $level $label max] 0] ps, hold [lindex [dict get $figures groups $level $label min] 0] ps"
  }
}

# Measure the clock latency at every sink
# Each latency is the midpoint of the early and the late arrival of the
# rising edge, which takes out the derates of on-chip variation.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {abs($early) > 1e20 || abs($late) > 1e20} {
    stop "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc sink_class {pin} {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set inside [regexp {^u_part_[ns][ew]/} $name]
  if {[string match fakeram7_64x256 $cell]} {
    return banks
  } elseif {[string match fakeram_256x128 $cell]} {
    return srams
  } elseif {$inside || $::design eq "ebc_partition"} {
    return partition_registers
  }
  return spine_registers
}

# The SRAMs are added by name, in case no register list holds them.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins [get_full_name $cell]/clk] {
    dict set sinks [get_full_name $pin] $pin
  }
}
set times [dict create]
foreach pin [dict values $sinks] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell] || $cell eq "ebc_partition"} continue
  dict lappend times [sink_class $pin] [latency $pin]
}
foreach {class values} $times {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  dict set figures latency $class [list [llength $values] [format %.1f [tcl::mathfunc::min {*}$values]] \
    [format %.1f [expr {$sum / [llength $values]}]] [format %.1f [tcl::mathfunc::max {*}$values]]]
  say "latency of $class, [dict get $figures latency $class]"
}

# Measure the clock at each partition copy's clk pin
# In flat timing the pin is hierarchical, so the arrival is read at the
# loads of its net inside the copy, one wire from the pin.
if {$scope ne "partition"} {
  foreach name $partition_instances {
    if {$scope eq "top"} {
      set loads [get_pins $name/clk]
    } else {
      set loads [lmap pin [get_pins -of_objects [get_nets $name/clk]] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
        set pin
      }]
    }
    set values [lmap pin $loads {latency $pin}]
    if {![llength $values]} {
      stop "no load of $name/clk"
    }
    dict set figures partition_clock $name [format %.1f [tcl::mathfunc::max {*}$values]]
    say "$name clk at [dict get $figures partition_clock $name] ps"
  }
}

# Write the figures
set file [open $output w]
dict for {key value} $figures {
  puts $file [list $key $value]
}
close $file
say "figures in $output after [expr {[clock seconds] - $start}] s"
exit 0
