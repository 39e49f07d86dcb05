set start scan_swap
source flow/load.tcl

# cells swell where the global routes crowd, as at the pin edges of the bank columns
global_placement -timing_driven -routability_driven -density $place_density

write_db $build_dir/global_place.odb
write_def $build_dir/global_place.def
