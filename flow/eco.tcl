set start routed
set corners {slow fast}
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# extracted parasitics of the routed layout
extract_routed $build_dir/eco_start.spef
read_constraints_again
report_worst_slack -max
report_worst_slack -min

set route_args [list -output_drc $build_dir/reports/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -droute_end_iter $router_iterations]
remove_fillers
set rerouted {}

keep_port_buffers
if {[llength [info commands repair_routed_layout]]} {
    # the layout tool's own repair on the extracted layout, from the tool hooks
    repair_routed_layout $eco_hold_margin $route_args
} else {
    # pins and places before the repair, so that only the nets it touches lose their wires
    proc net_pins {net} {
        lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    }
    set pins_before {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins_before [$net getName] [net_pins $net]
    }
    set places_before {}
    foreach inst [$block getInsts] {
        dict set places_before [$inst getName] [$inst getLocation]
    }

    global_route -start_incremental
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent
    repair_timing -setup -setup_margin 0
    detailed_placement
    check_placement

    # nets whose pins changed, and nets of cells that moved, are routed again
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
        if {!$touched} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![dict exists $places_before [$inst getName]]
                    || [dict get $places_before [$inst getName]] ne [$inst getLocation]} {
                    set touched 1
                    break
                }
            }
        }
        if {$touched} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "eco: $rerouted nets routed again"
    global_route -end_incremental

    detailed_route {*}$route_args
}

source flow/eco_hold.tcl
if {$delayed_pins && [llength [info commands repair_routed_layout]]} {
    repair_routed_layout $eco_hold_margin $route_args
}
source flow/eco_flavors.tcl

filler_placement $fillers
global_connect
check_placement

write_db $build_dir/eco.odb
write_def $build_dir/final.def

set summary [open $build_dir/reports/eco.summary w]
if {$rerouted ne {}} {
    puts $summary "eco_rerouted_nets $rerouted"
}
puts $summary "router_violations [drt::detailed_route_num_drvs]"
puts $summary "eco_hold_buffers $delayed_pins"
puts $summary "eco_flavor_swaps $flavor_swaps"
close $summary
