# Partition database with one weak clock buffer
read_db $::env(WEAK_SOURCE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Find the tree buffer whose output net spans the widest box
# Its wire is the heaviest load in the tree for a two-drive buffer.
set chosen ""
set widest 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  if {[$net getSigType] ne "CLOCK"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $widest} {
    set widest $span
    set chosen $inst
  }
}
if {$chosen eq ""} {
  error "final_weak_clock: no buffer drives a clock net"
}

# Swap it for the two-drive buffer of its threshold voltage
set old_master [[$chosen getMaster] getName]
if {![regsub {^BUFx[0-9]+f?_} $old_master {BUFx2_} weak_name] || $weak_name eq $old_master} {
  error "final_weak_clock: $old_master has no weaker twin"
}
set weak [$db findMaster $weak_name]
if {$weak eq "NULL" || ![$chosen swapMaster $weak]} {
  error "final_weak_clock: cannot swap [$chosen getName] to $weak_name"
}

# List the pins that the weak buffer drives
file mkdir [file dirname $::env(WEAK_ODB)] [file dirname $::env(WEAK_LOADS)]
set loads [open $::env(WEAK_LOADS) w]
puts $loads "# Loads of [$chosen getName] as $weak_name, from tests/cases/final_weak_clock.tcl"
foreach iterm [[[$chosen findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    puts $loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
close $loads

write_db $::env(WEAK_ODB)
set microns [expr {$widest / double([$block getDbUnitsPerMicron])}]
puts [format "Weak: %s swapped from %s to %s, its net spanning %.1f um, in %s" [$chosen getName] \
  $old_master $weak_name $microns $::env(WEAK_ODB)]
