# Top-level global placement

source [file dirname [info script]]/setup.tcl
load_stage $build/2_2_pdn.odb

# Keep the write-data branch buffers of the floorplan from the resizer
# Timing-driven placement removes buffers that it finds redundant, and took
# all 512 of them out. They are marked only for this stage: global
# connection skips a cell so marked and left their supply pins open, and
# hold repair after the clock tree stopped on a net whose loads were all
# marked (RSZ-3009).
set branch_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {write_data_*_*} [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend branch_buffers $inst
  }
}

# Place with timing weights on the slow corner
global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY) -pad_left 1 -pad_right 1
foreach inst $branch_buffers {
  $inst setDoNotTouch 0
}
puts "Placed with [llength $branch_buffers] write-data branch buffers kept from the resizer"

report_design_area
report_worst_slack -max
write_db $build/3_1_global.odb
