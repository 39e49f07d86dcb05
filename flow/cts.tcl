set start placed
set corners {slow fast}
source flow/load.tcl

# the estimate of clock wires follows M5, which the tree's upper levels use
set_wire_rc -clock -layer M5
clock_tree_synthesis
set_propagated_clock [all_clocks]

# port budgets count from the mean arrival of the tree just built, so the constraints are read again
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
set reports $build_dir/reports
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -corner slow > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -corner fast > $reports/cts_hold.rpt
report_worst_slack -max > $reports/cts_summary.rpt
report_worst_slack -min >> $reports/cts_summary.rpt
report_tns >> $reports/cts_summary.rpt
report_design_area >> $reports/cts_summary.rpt
puts [exec cat $reports/cts_summary.rpt]

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
