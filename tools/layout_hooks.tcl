# laypnr's own settings, sourced by flow/load.tcl in every layout stage

# high effort adds rounds to setup repair and places new logic again
set_effort high

# The placement repair of run 18 stopped at -192 ps with half the free area unused, because at the
# default price 1% of period was worth only 1.1% of area (RSZ-9933). Speed is priced higher here,
# as the tool advises where the core has room, and the price is kept in the database.
set_opt_config -area_per_period 10

# without a bound the tree builder spends skew on timing, 126 ps between registers in a trial,
# which cost more than it gained. The bound includes a reserve of 45 ps for legalizing and routing.
set tree_options {-max_skew 60}

# repair on the extracted layout: repair_routed_timing routes and extracts again after each round and
# takes back a round that ends worse. On run 17's routed layout it ended at -27.2 ps, where one round
# of repair_timing on the same extraction, with incremental routing after it, ended at -33.1 ps.
proc repair_routed_layout {hold_margin route_args} {
    repair_routed_timing -hold_margin $hold_margin -all_gains -route_args $route_args
}
