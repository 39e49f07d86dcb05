set start scan_swap
source flow/load.tcl

global_placement -timing_driven -density $place_density

write_db $build_dir/global_place.odb
write_def $build_dir/global_place.def
