# SPEED GRADE 1G25: the main design's constraints at clk_core 800 ps, its
# budgets the same shares of the period (plan, Speed grade 1.25 GHz).
# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -setup 53 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg}]

# Every pin of the clock trees, at every corner: the grade's limit (plan,
# Speed grade 1.25 GHz)
set_max_transition -clock_path 57 [all_clocks]

# MODE
# Shift holds scan_en high, so every flop takes its scan input and the clock
# gates stay open.
set_case_analysis 1 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs and the jet FIFO have only a typical view, so they are derated by 10%.
set macros [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# The tester's shift budget is 4 ns each way at every port. Top chain 3 holds
# the clk_cfg flops, so its two ports belong to clk_cfg.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {axi_* cfg_rst_n scan_in[3]} -filter "direction == input"]
set cfg_outputs [get_ports {axi_* scan_out[3]} -filter "direction == output"]
set core_inputs [all_inputs -no_clocks]
set core_inputs [delete_from_list $core_inputs [concat $cfg_inputs [get_ports scan_en]]]
set core_outputs [delete_from_list [all_outputs] $cfg_outputs]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$cfg -max 4000 $cfg_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_output_delay {*}$cfg -max 4000 $cfg_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs
