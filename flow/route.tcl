set start cts
set corners {slow fast}
# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
read_constraints_again
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -droute_end_iter $router_iterations
filler_placement $fillers
global_connect
check_placement

write_db $build_dir/routed.odb

set summary [open $build_dir/reports/route.summary w]
puts $summary "router_violations [drt::detailed_route_num_drvs]"
close $summary
