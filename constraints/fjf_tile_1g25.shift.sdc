# SPEED GRADE 1G25: the main design's constraints at clk_core 800 ps, its
# budgets the same shares of the period (plan, Speed grade 1.25 GHz).
# CLOCK
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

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

# The tower buffer has only a typical view, so it is derated by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# BOUNDARY
# The tile's timing views leave the clock port undriven, since its driving
# cell would be counted into every arc of the view.
set driven [all_inputs]
if {[info exists ::timing_view] && $::timing_view} {
  set driven [all_inputs -no_clocks]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $driven
set_load 5 [all_outputs]

# PORT BUDGETS
# The tester's shift budget is 4 ns each way at every port. Inputs still
# come from the top's registers, so their earliest change is the func
# mode's.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set inputs [all_inputs -no_clocks]
set inputs [delete_from_list $inputs [get_ports scan_en]]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 30 [delete_from_list $inputs [get_ports scan_in*]]
set_input_delay {*}$core -min 15 [get_ports scan_in*]
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
