# Top-level port buffers and design repair

source [file dirname [info script]]/setup.tcl
load_stage $build/3_2_scan.odb
estimate_parasitics -placement

# Drop the placement regions: global placement has put the parser and the
# merge at their ends, and detailed placement cannot keep the cells that
# global placement piled on a region's edge inside it (DPL-0008).
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Buffer every port and repair slew, capacitance and fanout. The case
# analysis on scan_en is lifted meanwhile: held constant, its net to every
# scan flop would be neither buffered nor repaired.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
puts "Port buffers: [llength [get_cells -quiet input*]] inputs, [llength [get_cells -quiet output*]] outputs"
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup on the slow corner
repair_timing -setup -setup_margin 0
report_design_area
report_worst_slack -max
write_db $build/3_3_resize.odb
