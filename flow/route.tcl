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

# A clock gate is clocked ahead of its registers, so an enable from a port (out_ready into the egress output
# register's gates, in_tag into the eviction gate) has over 100 ps less than a register would. Where the
# gated registers have room, delay buffers at the gate's clock pin move the whole branch later. This waits
# for global route, because before the repair the slacks of the clock tree stage stand far from the routed ones.
# an enable is also checked in a group of its own, so the worst group counts
proc worst_setup_slack {direction pins} {
    set worst 1e6
    foreach path [find_timing_paths $direction $pins -path_delay max -group_path_count 1 -corner slow] {
        set worst [expr {min($worst, [$path slack] * 1e12)}]
    }
    return $worst
}
proc gated_registers {iterm} {
    set registers {}
    foreach sink [[$iterm getNet] getITerms] {
        if {[$sink isOutputSignal]} continue
        set inst [$sink getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend registers {*}[gated_registers [$inst findITerm Y]]
        } else {
            lappend registers [$inst getName]
        }
    }
    return $registers
}
# Port budgets count from the mean clock arrival, so a register on a path from or to a port of clk keeps its
# clock within the sign-off bound of that mean at every corner (5% of the period on this kit). A delay buffer
# stays only while each register that it moves and that is on such a path stays $port_skew_reserve ps inside the
# bound. The resets, the test inputs, scan and the register port have no budget against clk.
set port_skew_bound [expr {0.05 * [get_property [get_clocks clk] period] - $port_skew_reserve}]
set no_budget {rst_n reg_rst_n scan_en test_mode scan_in* scan_out* reg_*}
set port_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] { get_full_name $port }] \
    [join [lmap pattern $no_budget { string map {* .*} "^$pattern\$" }] |]]
set port_outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] { get_full_name $port }] \
    [join [lmap pattern $no_budget { string map {* .*} "^$pattern\$" }] |]]
puts "ports with budgets against clk: [llength $port_inputs] inputs, [llength $port_outputs] outputs"
set port_inputs [get_ports $port_inputs]
set port_outputs [get_ports $port_outputs]
proc on_port_path {register} {
    expr {[llength [find_timing_paths -from $::port_inputs -to $register -path_delay max -corner slow]]
        || [llength [find_timing_paths -from $register -to $::port_outputs -path_delay max -corner slow]]}
}
# the latest arrival of clk at the given clock pins after the mean, midway between early and late, over the corners
proc clock_offset {clock_pins} {
    set worst -1e6
    foreach corner $::corners {
        set mean [mean_clock_arrival clk $corner]
        foreach pin $clock_pins {
            sta::redirect_string_begin
            report_arrival -scene $corner $pin
            set report [sta::redirect_string_end]
            foreach line [split $report \n] {
                if {[regexp {^\(clk \^\) r ([-\d.]+):([-\d.]+)} $line -> early late]} {
                    set worst [expr {max($worst, ($early + $late) / 2 - $mean)}]
                }
            }
        }
    }
    if {$worst == -1e6} {
        error "no arrival of clk at [llength $clock_pins] clock pins"
    }
    return $worst
}
proc port_clock_pins {registers} {
    set pins {}
    foreach register $registers {
        if {[on_port_path $register]} {
            set name [get_full_name $register]
            lappend pins {*}[get_pins -quiet [list $name/CLK $name/clk]]
        }
    }
    return $pins
}

set delayed_gates 0
foreach gate [get_cells -hier -filter "ref_name =~ ICG*"] {
    set name [get_full_name $gate]
    set enable_pin [get_pins $name/ENA]
    set enable_slack [worst_setup_slack -to $enable_pin]
    if {$enable_slack >= 0} continue
    set clock_pin [get_pins $name/CLK]
    set registers [get_cells [gated_registers [[sta::sta_to_db_inst $gate] findITerm GCLK]]]
    set into_slack [worst_setup_slack -to $registers]
    set from_slack [worst_setup_slack -from $registers]
    set port_pins [port_clock_pins $registers]
    set pin_box [[sta::sta_to_db_pin $clock_pin] getBBox]
    set location [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [$pin_box yMin]]]
    set added 0
    while {$added < $gate_clock_delay_limit && min($enable_slack, $into_slack) < $from_slack} {
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $gate_clock_delay_cell -load_pins $clock_pin \
            -location $location -buffer_name gate_clock_delay -net_name gate_clock_delay]]
        estimate_parasitics -global_routing
        set new_enable [worst_setup_slack -to $enable_pin]
        set new_into [worst_setup_slack -to $registers]
        set new_from [worst_setup_slack -from $registers]
        if {min($new_enable, $new_into, $new_from) <= min($enable_slack, $into_slack, $from_slack)
            || ([llength $port_pins] && [clock_offset $port_pins] > $port_skew_bound)} {
            set pin [sta::sta_to_db_pin $clock_pin]
            set input_net [[$buffer findITerm A] getNet]
            set output_net [[$buffer findITerm Y] getNet]
            $pin disconnect
            odb::dbInst_destroy $buffer
            $pin connect $input_net
            odb::dbNet_destroy $output_net
            estimate_parasitics -global_routing
            break
        }
        set enable_slack $new_enable
        set into_slack $new_into
        set from_slack $new_from
        incr added
    }
    puts [format "clock gate %s: %d delay buffers, enable slack %.1f ps, gated registers %d, into %.1f ps, from %.1f ps" \
        $name $added $enable_slack [llength $registers] $into_slack $from_slack]
    incr delayed_gates [expr {$added > 0}]
}
puts "clock gates delayed: $delayed_gates"
if {$delayed_gates} {
    repair_timing -setup -setup_margin $setup_margin
}

# A register whose input still misses after the repair, mostly behind in_tag, gets the same delay at its clock
# pin while the paths that it launches have more room than those into it.
proc remove_clock_delay {buffer clock_pin} {
    set pin [sta::sta_to_db_pin $clock_pin]
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    $pin disconnect
    odb::dbInst_destroy $buffer
    $pin connect $input_net
    odb::dbNet_destroy $output_net
}
set late_registers {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $register_clock_delay_count \
                  -endpoint_path_count 1 -slack_max 0] {
    set inst [get_cells -quiet -of_objects [$path pin]]
    if {[llength $inst] && [regexp {^(SDF|DFF)} [get_property $inst ref_name]]} {
        lappend late_registers [get_full_name $inst]
    }
}
set delayed_registers 0
foreach name [lsort -unique $late_registers] {
    set register [get_cells $name]
    set clock_pin [get_pins $name/CLK]
    set into_slack [worst_setup_slack -to $register]
    set from_slack [worst_setup_slack -from $register]
    set port_register [on_port_path $register]
    set pin_box [[sta::sta_to_db_pin $clock_pin] getBBox]
    set location [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [$pin_box yMin]]]
    set added 0
    while {$added < $register_clock_delay_limit && $into_slack < 0 && $into_slack < $from_slack} {
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $gate_clock_delay_cell -load_pins $clock_pin \
            -location $location -buffer_name register_clock_delay -net_name register_clock_delay]]
        estimate_parasitics -global_routing
        set new_into [worst_setup_slack -to $register]
        set new_from [worst_setup_slack -from $register]
        if {min($new_into, $new_from) <= min($into_slack, $from_slack)
            || ($port_register && [clock_offset $clock_pin] > $port_skew_bound)} {
            remove_clock_delay $buffer $clock_pin
            estimate_parasitics -global_routing
            break
        }
        set into_slack $new_into
        set from_slack $new_from
        incr added
    }
    puts [format "register %s: %d delay buffers, into %.1f ps, from %.1f ps, %s" $name $added $into_slack $from_slack \
        [expr {$port_register ? [format "on a port path, clock %.1f ps after the mean" [clock_offset $clock_pin]] : "on no port path"}]]
    incr delayed_registers [expr {$added > 0}]
}
puts "registers delayed: $delayed_registers"
if {$delayed_registers} {
    repair_timing -setup -setup_margin $setup_margin
}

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
