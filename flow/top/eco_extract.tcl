# Top-level extraction of the repaired routes

source [file dirname [info script]]/corners.tcl
set corners {SS FF}
set ::clock_tree_built 1
load_corners $build/5_3_eco.odb $corners
set block [ord::get_db_block]
free_scan_enable
file mkdir $build/reports

# Extract the first repair pass's routes for the second pass
# The database is not written again, since extraction drops the router's
# patches from it.
extract_corners $build/5_3_eco.spef $corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical.txt
report_clock_figures "first repair routed" $block
report_figures "first repair routed" $corners
