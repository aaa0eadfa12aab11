# SPEED GRADE 1G25: the main design's constraints at clk_core 800 ps, its
# budgets the same shares of the period (plan, Speed grade 1.25 GHz).
# CLOCKS
# clk_cfg is divided from clk_core outside the block with rising edges
# aligned at the pins, so the two are timed as synchronous clocks.
create_clock -name clk_core -period 800.0 [get_ports clk_core]
create_clock -name clk_cfg -period 1600.0 -waveform {0 800.0} [get_ports clk_cfg]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -setup 53 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg}]

# Every pin of the clock trees, at every corner: the grade's limit (plan,
# Speed grade 1.25 GHz)
set_max_transition -clock_path 57 [all_clocks]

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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]

# TOWER STREAMS
set towers [get_ports {tower_a_valid tower_a_data* tower_b_valid tower_b_data*}]
set_input_delay {*}$core -max 400 $towers
set_input_delay {*}$core -min 0 $towers
set_output_delay {*}$core -max 320 [get_ports {tower_a_ready tower_b_ready}]
set_output_delay {*}$core -min 0 [get_ports {tower_a_ready tower_b_ready}]

# JET STREAM
set_output_delay {*}$core -max 320 [get_ports {jet_valid jet_data*}]
set_output_delay {*}$core -min 0 [get_ports {jet_valid jet_data*}]
set_input_delay {*}$core -max 400 [get_ports jet_ready]
set_input_delay {*}$core -min 0 [get_ports jet_ready]

# AXI4-LITE
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$cfg -max 720 $axi_inputs
set_input_delay {*}$cfg -min 0 $axi_inputs
set_output_delay {*}$cfg -max 720 $axi_outputs
set_output_delay {*}$cfg -min 0 $axi_outputs
set_input_delay {*}$cfg -max 400 [get_ports cfg_rst_n]
set_input_delay {*}$cfg -min 0 [get_ports cfg_rst_n]

# RESET AND SCAN
# Top chain 3 holds the clk_cfg flops, so its two ports belong to clk_cfg.
set core_inputs [get_ports {core_rst_n scan_en scan_in*}]
set core_inputs [delete_from_list $core_inputs [get_ports {scan_in[3]}]]
set_input_delay {*}$core -max 400 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [delete_from_list [get_ports scan_out*] [get_ports {scan_out[3]}]]
set_output_delay {*}$core -max 320 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$cfg -max 400 [get_ports {scan_in[3]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$cfg -max 320 [get_ports {scan_out[3]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[3]}]

# SCAN ENABLE
# Sign-off holds scan_en low by case analysis in this mode, as the part holds
# it through every functional capture. The layout flow leaves it live so that
# repair also sees the shift paths, and gives its tree two cycles for setup:
# scan_en changes only between scan loads, with the clock stopped for many
# cycles before the next capture edge.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_multicycle_path -setup -end 2 -from [get_ports scan_en]
  set_multicycle_path -hold -end 1 -from [get_ports scan_en]
}
