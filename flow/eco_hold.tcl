# The repair leaves hold short at SRAM address pins behind in_tag, whose nets also feed pins without setup
# to spare. A delay buffer goes in front of each such pin alone, in rounds with routing and extraction between
# them. An RVT buffer there gave 15 to 24 ps at the fast corner for about 2.6 times that at the slow corner
# (run 54), so the SLVT buffer is used, and a pin takes one only while its setup keeps the cost and the reserve.
proc worst_slack {pin delay corner} {
    set worst 1e6
    foreach path [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -corner $corner] {
        set worst [expr {min($worst, [$path slack] * 1e12)}]
    }
    return $worst
}

set delayed_pins 0
for {set round 1} {$round <= $hold_buffer_rounds} {incr round} {
    extract_routed $build_dir/eco_hold.spef
    read_constraints_again
    set short {}
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1] {
        set name [get_full_name [$path pin]]
        if {[$path slack] < 0 && [string first / $name] >= 0 && $name ni $short} {
            lappend short $name
        }
    }
    if {![llength $short]} break

    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set changed_nets {}
    foreach name $short {
        set pin [get_pins $name]
        set hold [worst_slack $pin min fast]
        set setup [worst_slack $pin max slow]
        if {$setup - $hold_buffer_slow_cost < $hold_setup_reserve} {
            puts [format "eco round %d: hold at %s %.1f ps, setup %.1f ps, no room" $round $name $hold $setup]
            continue
        }
        set db_pin [sta::sta_to_db_pin $pin]
        lappend changed_nets [$db_pin getNet]
        insert_buffer -buffer_cell $hold_buffer_cell -load_pins $pin -buffer_name hold_delay -net_name hold_delay
        puts [format "eco round %d: hold at %s %.1f ps, setup %.1f ps, one buffer" $round $name $hold $setup]
        incr delayed_pins
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    foreach net $changed_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route {*}$route_args
}
puts "eco: $delayed_pins hold delay buffers in front of single pins"
