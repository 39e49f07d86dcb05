# functional constraints, as the flow times them
read_sdc $func_sdc
# the flow times scan_en as a free input, so that shift paths get hold repair and scan_en gets
# a buffer tree; sign-off holds it by case analysis in each mode. Its setup belongs to the shift
# mode's 10 ns, not to the core period, so the flow leaves it untimed.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
# test_mode holds every clock gate open in scan shift and is constant in each mode, so sign-off
# holds it by case analysis. The flow leaves it free, with hold timed and setup not, so that repair
# buffers its net to the clock gates' test inputs, which case analysis would hide from it.
unset_case_analysis [get_ports test_mode]
set_false_path -setup -from [get_ports test_mode]

# with test_mode free, the resets also reach the ready, valid and acknowledge outputs through the
# synchronizer bypass. That path exists only in scan shift, whose bound on the resets is 10 ns, and
# under the core period it cannot be met where an output's budget is the register port's 2 ns.
set_false_path -setup -from [get_ports {rst_n reg_rst_n}] -to [all_outputs]
