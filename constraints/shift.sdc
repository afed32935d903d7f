# CLOCKS
# Both clocks shift at 25 MHz from the tester, rising together.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name aclk -period 40.0 [get_ports aclk]

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode selects the scan data of every flip-flop, and test_mode high
# forces the clock gates open and hands the reset pins straight to the
# registers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# SCAN
# The tester drives and samples the chains a quarter period from the edge.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set aclk_scan_inputs [get_ports {scan_in[6] scan_in[7]}]
set aclk_scan_outputs [get_ports {scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max 10.0 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 10.0 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs
set_input_delay {*}$aclk_outside -max 10.0 $aclk_scan_inputs
set_input_delay {*}$aclk_outside -min 0.0 $aclk_scan_inputs
set_output_delay {*}$aclk_outside -max 10.0 $aclk_scan_outputs
set_output_delay {*}$aclk_outside -min 0.0 $aclk_scan_outputs

# FUNCTIONAL PORTS
# The functional ports keep their budgets while shifting, so that no path
# from or to them is left unconstrained.
set sample_inputs [get_ports smp_*]
set_input_delay {*}$clk_outside -max 3.0 $sample_inputs
set_input_delay {*}$clk_outside -min 0.0 $sample_inputs

set result_inputs [get_ports -filter "direction == input" res_*]
set result_outputs [get_ports -filter "direction == output" res_*]
set_input_delay {*}$clk_outside -max 3.8 $result_inputs
set_input_delay {*}$clk_outside -min 0.0 $result_inputs
set_output_delay {*}$clk_outside -max 3.8 $result_outputs
set_output_delay {*}$clk_outside -min 0.0 $result_outputs

set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$aclk_outside -max 6.8 $axi_inputs
set_input_delay {*}$aclk_outside -min 0.0 $axi_inputs
set_output_delay {*}$aclk_outside -max 6.8 $axi_outputs
set_output_delay {*}$aclk_outside -min 0.0 $axi_outputs

set bist_inputs [get_ports -filter "direction == input" bist_*]
set bist_outputs [get_ports -filter "direction == output" bist_*]
set_input_delay {*}$clk_outside -max 4.1 $bist_inputs
set_input_delay {*}$clk_outside -min 0.0 $bist_inputs
set_output_delay {*}$clk_outside -max 4.1 $bist_outputs
set_output_delay {*}$clk_outside -min 0.0 $bist_outputs

# RESETS
# With test_mode high the reset pins reach every register through the
# bypass. They are bounded to half a shift period, with no hold or removal
# check, because the tester holds them still while it shifts.
set reset_inputs [get_ports {rst_n aresetn}]
set_max_delay 20.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
