set start scan_stitch
source flow/load.tcl

# port buffers, then slew, load and fanout, scan_en's tree among them
buffer_ports
keep_port_buffers
estimate_parasitics -placement
repair_design

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement

global_connect
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/placed_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
report_worst_slack -max > $reports/placed_summary.rpt
report_tns >> $reports/placed_summary.rpt
report_design_area >> $reports/placed_summary.rpt
puts [exec cat $reports/placed_summary.rpt]

write_db $build_dir/placed.odb
write_def $build_dir/placed.def
