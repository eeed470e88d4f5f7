# Top-level finishing

source [file dirname [info script]]/corners.tcl
set corners {SS FF}
set ::clock_tree_built 1
load_corners $build/5_4_eco.odb $corners
set block [ord::get_db_block]
free_scan_enable
file mkdir $build/reports

# Fill every empty site of the spine's rows
# Plain fillers only: decap cells dropped in after routing can break the
# spacing to wires already there. Each threshold voltage takes fillers of
# its own implant.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# Connect every new cell to the supplies
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/final_grid_$net.rpt
}

# Rename nets that share a name with a cell
# The tree's delay buffers and their nets were given one name, which a
# Verilog netlist cannot hold.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# Write the final database and the DEF for the GDS
write_db $build/6_final.odb
write_def $build/6_final.def
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fillers
  }
}
puts "Finish: $fillers fill cells, $build/6_final.odb and $build/6_final.def written"

# Report timing on extracted parasitics
extract_corners $build/6_final.spef $corners
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 -corner SS > $build/reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 -corner SS \
  > $build/reports/final_hold_SS.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 -corner FF \
  > $build/reports/final_hold_FF.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.txt
report_clock_figures "final" $block
report_figures "final" $corners
