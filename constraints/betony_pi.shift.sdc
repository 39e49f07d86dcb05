# times in ps, capacitance in fF

# clocks, both from the tester
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 20 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# scan shift: scan_en selects the chains, test_mode holds every clock gate open and bypasses
# the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views are typical only, so their own delays and checks carry twice the margin
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# tester side
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set regport [at_mean_arrival reg_clk]

# every port in the core clock
set core_inputs [get_ports {in_valid in_data[*] in_tag[*] in_first in_last in_end[*] out_ready
    cmd_valid cmd_data[*] sts_ready mdi_valid mdi_data[*] mdi_tag[*] mdo_ready
    scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {in_ready out_valid out_data[*] out_tag[*] out_first out_last out_end[*] out_error
    cmd_ready sts_valid sts_data[*] mdi_ready mdo_valid mdo_data[*] mdo_tag[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# every port in the register clock, chain 15 included
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[15]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]
set_input_delay {*}$regport -max 3000 $register_inputs
set_input_delay {*}$regport -min 0 $register_inputs
set_output_delay {*}$regport -max 3000 $register_outputs
set_output_delay {*}$regport -min 0 $register_outputs

# resets
# rst_n and reg_rst_n reach the flops through the synchronizer bypass and are held by the
# tester through the shift, so only a bound of one shift period stands on them and their
# hold is not timed
set resets [get_ports {rst_n reg_rst_n}]
set_max_delay 10000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# register port crossings
# no chain changes clock, and the functional paths between the clocks carry nothing while
# scan_en is 1, so they keep the functional mode's bound and their hold is not timed
set_max_delay 678 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 678 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
