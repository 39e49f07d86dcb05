set start placed
set corners {slow fast}
source flow/load.tcl

# the estimate of clock wires follows M5, which the tree's upper levels use
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_options
set_propagated_clock [all_clocks]

# port budgets count from the mean arrival of the tree just built, so the constraints are read again
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

# The tree clocks the SRAMs about 60 ps ahead of the registers' mean, so their address and data
# inputs, which come from ports and registers, miss while their read data have 60 to 200 ps in
# hand. Buffers at each SRAM's clock pin move its edge later while that raises the worse side.
estimate_parasitics -placement
read_constraints_again
proc worst_setup_slack {direction pins} {
    set paths [find_timing_paths $direction $pins -path_delay max -group_path_count 1 -corner slow]
    expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : 1e6}
}
# An SRAM input from a port has little hold in hand at the fast corner once the SRAM's edge is late, and
# the hold buffers that repair it cost about twice their fast delay at the slow corner on the same pin, so
# the inputs' setup slack counts that cost ahead of the hold repair.
proc write_slack_after_hold {pins} {
    set hold 1e6
    foreach path [find_timing_paths -to $pins -path_delay min -group_path_count 1 -corner fast] {
        set hold [expr {min($hold, [$path slack] * 1e12)}]
    }
    expr {[worst_setup_slack -to $pins] + $::hold_delay_ratio * min(0.0, $hold - $::sram_hold_reserve)}
}
set delayed_macros 0
foreach macro [get_cells -hier -filter "ref_name =~ fakeram*"] {
    set name [get_full_name $macro]
    set clock_pin [get_pins $name/clk]
    set inputs [get_pins $name/* -filter "direction == input && name != clk"]
    set outputs [get_pins $name/* -filter "direction == output"]
    set pin_box [[sta::sta_to_db_pin $clock_pin] getBBox]
    set location [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [$pin_box yMin]]]
    set write_slack [write_slack_after_hold $inputs]
    set read_slack [worst_setup_slack -from $outputs]
    set added 0
    while {$added < $sram_clock_delay_limit && $write_slack < $read_slack} {
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $sram_clock_delay_cell -load_pins $clock_pin \
            -location $location -buffer_name sram_clock_delay -net_name sram_clock_delay]]
        estimate_parasitics -placement
        set new_write [write_slack_after_hold $inputs]
        set new_read [worst_setup_slack -from $outputs]
        if {min($new_write, $new_read) <= min($write_slack, $read_slack)} {
            # the last buffer overshot: the pin goes back to the buffer's input net
            set pin [sta::sta_to_db_pin $clock_pin]
            set input_net [[$buffer findITerm A] getNet]
            set output_net [[$buffer findITerm Y] getNet]
            $pin disconnect
            odb::dbInst_destroy $buffer
            $pin connect $input_net
            odb::dbNet_destroy $output_net
            estimate_parasitics -placement
            break
        }
        set write_slack $new_write
        set read_slack $new_read
        incr added
    }
    puts [format "SRAM clock %s: %d delay buffers, write slack %.1f ps, read slack %.1f ps" $name $added \
        $write_slack $read_slack]
    incr delayed_macros [expr {$added > 0}]
}
puts "SRAM clocks delayed: $delayed_macros"
detailed_placement

estimate_parasitics -placement
read_constraints_again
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
