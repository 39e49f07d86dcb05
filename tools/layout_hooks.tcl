# laypnr's own settings, sourced by flow/load.tcl in every layout stage

# high effort adds rounds to setup repair and places new logic again
set_effort high

# without a bound the tree builder spends skew on timing, 126 ps between registers in a trial,
# which cost more than it gained. The bound includes a reserve of 45 ps for legalizing and routing.
set tree_options {-max_skew 60}

# repair on the extracted layout: repair_routed_timing routes and extracts again after each round and
# takes back a round that ends worse. On run 17's routed layout it ended at -27.2 ps, where one round
# of repair_timing on the same extraction, with incremental routing after it, ended at -33.1 ps.
proc repair_routed_layout {hold_margin route_args} {
    repair_routed_timing -hold_margin $hold_margin -all_gains -route_args $route_args
}
