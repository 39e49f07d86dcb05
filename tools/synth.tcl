# gatesyn script; tools.mk passes the design through the environment
set_thread_count $env(THREADS)

foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}

# DFFHQx4 has no scan twin, and SDFH cells are swapped in after the floorplan
set_dont_use $env(SYNTH_DONT_USE)

# keep every register of the text under its own name and polarity, so that the scan swap
# and the register-level checks see the RTL's flops
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
foreach parameter $env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $env(SYNTH_TOP) {*}$parameters $env(SYNTH_FILES)

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# While one path misses the clock by far, a balanced build aims every path at what that one
# reaches. The speed goal frees the period and builds the rest as fast as it can, with SLVT
# among the libraries where it pays; the stages guide the equivalence checker.
file delete -force $env(SYNTH_STAGES)
synthesize -goal speed -effort 3 -stages $env(SYNTH_STAGES)

report_results > $env(SYNTH_REPORTS)/synth_results.txt
report_cell_usage -flat > $env(SYNTH_REPORTS)/synth_cells.txt
report_design_area > $env(SYNTH_REPORTS)/synth_area.txt
report_checks -path_count 20 > $env(SYNTH_REPORTS)/synth_paths.txt
write_netlist -flat $env(SYNTH_NETLIST)
