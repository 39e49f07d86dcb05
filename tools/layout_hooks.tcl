# laypnr's own settings, sourced by flow/load.tcl in every layout stage

# high effort adds rounds to setup repair and places new logic again
set_effort high

# without a bound the tree builder spends skew on timing, 126 ps between registers in a trial,
# which cost more than it gained. The bound includes a reserve of 45 ps for legalizing and routing.
set tree_options {-max_skew 60}
