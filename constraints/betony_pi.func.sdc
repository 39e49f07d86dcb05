# times in ps, capacitance in fF

# clocks
create_clock -name clk -period 678 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 20 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# functional mode: scan shift off, clock gates and reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# board side
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set regport [at_mean_arrival reg_clk]

# west edge, ingress data
set west_inputs [get_ports {in_valid in_data[*] in_tag[*] in_first in_last in_end[*]}]
set_input_delay {*}$core -max 305 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 305 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# east edge, egress data
set east_outputs [get_ports {out_valid out_data[*] out_tag[*] out_first out_last out_end[*] out_error}]
set_output_delay {*}$core -max 270 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs
set_input_delay {*}$core -max 270 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# north edge, command, status and metadata
set north_inputs [get_ports {cmd_valid cmd_data[*] sts_ready mdi_valid mdi_data[*] mdi_tag[*] mdo_ready}]
set north_outputs [get_ports {cmd_ready sts_valid sts_data[*] mdi_ready mdo_valid mdo_data[*] mdo_tag[*]}]
set_input_delay {*}$core -max 340 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 340 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# south edge, register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$regport -max 2000 $register_inputs
set_input_delay {*}$regport -min 0 $register_inputs
set_output_delay {*}$regport -max 2000 $register_outputs
set_output_delay {*}$regport -min 0 $register_outputs

# south edge, test ports; chain 15 holds the reg_clk flops
set test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 340 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 340 $test_outputs
set_output_delay {*}$core -min 0 $test_outputs
set_input_delay {*}$regport -max 340 [get_ports {scan_in[15]}]
set_input_delay {*}$regport -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$regport -max 340 [get_ports {scan_out[15]}]
set_output_delay {*}$regport -min 0 [get_ports {scan_out[15]}]

# resets
# rst_n and reg_rst_n are asynchronous at the pins and reach the logic only through two-flop
# synchronizers in both clocks, which take assertion and release alike, so only a bound of one core
# period stands on them and their hold is not timed
set resets [get_ports {rst_n reg_rst_n}]
set_max_delay 678 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# register port crossings
# the request and acknowledge pass through two-flop synchronizers, and address, write data
# and read data are held stable until the synchronized handshake qualifies them, so each
# crossing is bounded by the faster clock's period and its hold is not timed
set_max_delay 678 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 678 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
