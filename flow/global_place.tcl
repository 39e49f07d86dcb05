set start scan_swap
source flow/load.tcl

# without room for wires, the pins on the contexts' west edges crowd M6 beyond what the
# router clears
global_placement -timing_driven -routability_driven -density $place_density

write_db $build_dir/global_place.odb
write_def $build_dir/global_place.def
