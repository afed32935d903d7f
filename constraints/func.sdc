# CLOCKS
create_clock -name clk -period 7.52 [get_ports clk]

# aclk rises with every second rising edge of clk from the same source, so the
# two clocks are timed together and need no groups.
create_clock -name aclk -period 15.04 -waveform {0 7.52} [get_ports aclk]

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds the chains in capture, and test_mode low keeps every
# clock gate under its enable and the resets behind their synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# SAMPLE PORT
set sample_inputs [get_ports smp_*]
set_input_delay {*}$clk_outside -max 3.0 $sample_inputs
set_input_delay {*}$clk_outside -min 0.0 $sample_inputs

# RESULT STREAM
set result_inputs [get_ports -filter "direction == input" res_*]
set result_outputs [get_ports -filter "direction == output" res_*]
set_input_delay {*}$clk_outside -max 3.8 $result_inputs
set_input_delay {*}$clk_outside -min 0.0 $result_inputs
set_output_delay {*}$clk_outside -max 3.8 $result_outputs
set_output_delay {*}$clk_outside -min 0.0 $result_outputs

# AXI4-LITE
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$aclk_outside -max 6.8 $axi_inputs
set_input_delay {*}$aclk_outside -min 0.0 $axi_inputs
set_output_delay {*}$aclk_outside -max 6.8 $axi_outputs
set_output_delay {*}$aclk_outside -min 0.0 $axi_outputs

# BIST
set bist_inputs [get_ports -filter "direction == input" bist_*]
set bist_outputs [get_ports -filter "direction == output" bist_*]
set_input_delay {*}$clk_outside -max 4.1 $bist_inputs
set_input_delay {*}$clk_outside -min 0.0 $bist_inputs
set_output_delay {*}$clk_outside -max 4.1 $bist_outputs
set_output_delay {*}$clk_outside -min 0.0 $bist_outputs

# SCAN
# The chain ports come from the same test controller as the BIST bus and get
# its budget. Chains 0 to 5 run on clk, chains 6 and 7 on aclk.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set aclk_scan_inputs [get_ports {scan_in[6] scan_in[7]}]
set aclk_scan_outputs [get_ports {scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max 4.1 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 4.1 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs
set_input_delay {*}$aclk_outside -max 4.1 $aclk_scan_inputs
set_input_delay {*}$aclk_outside -min 0.0 $aclk_scan_inputs
set_output_delay {*}$aclk_outside -max 4.1 $aclk_scan_outputs
set_output_delay {*}$aclk_outside -min 0.0 $aclk_scan_outputs

# RESETS
# rst_n and aresetn assert asynchronously. Their paths into the reset
# synchronizers are bounded to one cycle of clk and have no hold or removal
# check, because the pin has no timing relation to either clock.
set reset_inputs [get_ports {rst_n aresetn}]
set_max_delay 7.52 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
