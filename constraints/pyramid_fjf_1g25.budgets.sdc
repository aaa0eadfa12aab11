# SPEED GRADE 1G25: the main design's constraints at clk_core 800 ps, its
# budgets the same shares of the period (plan, Speed grade 1.25 GHz).
# CLOCKS AT THE BLOCK PINS
# clk_cfg is clk_core divided by two, with its rising edges aligned to
# clk_core's at the pins, so both are declared there and timed as related
# clocks. They are propagated, so the model's arcs count from the clock pins
# and carry the block's own insertion delay.
create_clock -name clk_core -period 800.0 [get_ports clk_core]
create_clock -name clk_cfg -period 1600.0 -waveform {0 800.0} [get_ports clk_cfg]
set_propagated_clock [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -setup 53 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg}]

# CHIP REGISTERS
# The block's budgets count from the mean clock arrival at its registers, so
# the chip's registers on the other end of each port are clocked that much
# after the block's clock pins. The caller sets both insertion delays in ps.
create_clock -name chip_core -period 800.0
create_clock -name chip_cfg -period 1600.0 -waveform {0 800.0}
set_clock_latency $core_insertion [get_clocks chip_core]
set_clock_latency $cfg_insertion [get_clocks chip_cfg]
set_clock_uncertainty -setup 27 [get_clocks chip_core]
set_clock_uncertainty -setup 53 [get_clocks chip_cfg]
set_clock_uncertainty -hold 8 [get_clocks {chip_core chip_cfg}]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# TOWER STREAMS
set tower_inputs [get_ports {tower_a_valid tower_a_data* tower_b_valid tower_b_data*}]
set_input_delay -clock chip_core -max 400 $tower_inputs
set_input_delay -clock chip_core -min 0 $tower_inputs
set_output_delay -clock chip_core -max 320 [get_ports {tower_a_ready tower_b_ready}]
set_output_delay -clock chip_core -min 0 [get_ports {tower_a_ready tower_b_ready}]

# JET STREAM
set_output_delay -clock chip_core -max 320 [get_ports {jet_valid jet_data*}]
set_output_delay -clock chip_core -min 0 [get_ports {jet_valid jet_data*}]
set_input_delay -clock chip_core -max 400 [get_ports jet_ready]
set_input_delay -clock chip_core -min 0 [get_ports jet_ready]

# AXI4-LITE
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay -clock chip_cfg -max 720 $axi_inputs
set_input_delay -clock chip_cfg -min 0 $axi_inputs
set_output_delay -clock chip_cfg -max 720 $axi_outputs
set_output_delay -clock chip_cfg -min 0 $axi_outputs

# RESETS
set_input_delay -clock chip_core -max 400 [get_ports core_rst_n]
set_input_delay -clock chip_core -min 0 [get_ports core_rst_n]
set_input_delay -clock chip_cfg -max 400 [get_ports cfg_rst_n]
set_input_delay -clock chip_cfg -min 0 [get_ports cfg_rst_n]

# SCAN IN FUNCTION
# scan_en stays low through function, so only the chains' own ports are
# timed here. Chain 3 holds the clk_cfg flops.
set_case_analysis 0 [get_ports scan_en]
set core_scan_inputs [delete_from_list [get_ports scan_in*] [get_ports {scan_in[3]}]]
set core_scan_outputs [delete_from_list [get_ports scan_out*] [get_ports {scan_out[3]}]]
set_input_delay -clock chip_core -max 400 $core_scan_inputs
set_input_delay -clock chip_core -min 0 $core_scan_inputs
set_output_delay -clock chip_core -max 320 $core_scan_outputs
set_output_delay -clock chip_core -min 0 $core_scan_outputs
set_input_delay -clock chip_cfg -max 400 [get_ports {scan_in[3]}]
set_input_delay -clock chip_cfg -min 0 [get_ports {scan_in[3]}]
set_output_delay -clock chip_cfg -max 320 [get_ports {scan_out[3]}]
set_output_delay -clock chip_cfg -min 0 [get_ports {scan_out[3]}]
