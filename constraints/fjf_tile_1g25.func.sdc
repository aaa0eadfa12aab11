# SPEED GRADE 1G25: the main design's constraints at clk_core 800 ps, its
# budgets the same shares of the period (plan, Speed grade 1.25 GHz).
# CLOCK
create_clock -name clk_core -period 800.0 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Every pin of the clock trees, at every corner: the grade's limit (plan,
# Speed grade 1.25 GHz)
set_max_transition -clock_path 57 [all_clocks]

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
# The tile sees only the top's registers, so every budget below is the top's
# share of the cycle, counted from the mean clock arrival at the registers.
# A list or load word leaves the broadcast launch register in the centre and
# crosses at most one channel junction to the pin corner (about 100 um with
# its fan-out to eight tiles). A fill word comes from the west strip and
# crosses up to two tiles and two channels (about 260 um). At roughly 1 ps/um
# for buffered M4 to M7 at SS, plus 60 ps of clock-to-output, the top needs
# about 160 ps and 320 ps. The main design gives it 533 ps (60%) and 620 ps;
# the 1.25 GHz grade keeps those shares of its 800 ps period, 480 ps and 558 ps,
# which leaves the tile at least 240 ps from pin to its input register.
# Results leave registers at the pins and need about 160 ps in the top, so
# the top gets 480 ps there as well.
#
# Every functional input is launched by a register of the top, and scan_in
# and scan_en come through the top's buffers, so the earliest change comes
# well after the clock edge. On the routed top of release 1.1 at FF it was
# 57 ps after the mean register arrival at a functional pin and 26 ps at
# scan_in. The tile counts on about half of that and leaves the rest of each
# hold check to the top, which sees it in the tile's timing view. A
# broadcast or fill net is then padded once for all eight tiles.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set earliest_input 30
set earliest_scan_input 15

# LIST BROADCAST
set broadcast [get_ports {list_* load_* threshold*}]
set_input_delay {*}$core -max 480 $broadcast
set_input_delay {*}$core -min $earliest_input $broadcast

# FILL BUSES
set fill [get_ports {fill_a_* fill_b_*}]
set_input_delay {*}$core -max 558 $fill
set_input_delay {*}$core -min $earliest_input $fill

# STALL
# The stall flop in the centre reaches every tile pin corner in at most
# 300 ps, 270 ps in the 1.25 GHz grade (the same share of its period). Inside
# the tile, stall drives clock-gate enables, and those gates see
# the clock about 80 ps early at SS because they sit ahead of their flops in
# the tree. Before the tree is built that early clock is added to the budget
# here, so placement already works against it. Afterwards the propagated
# clock carries it.
set stall_delay 270
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set stall_delay [expr {$stall_delay + 80}]
}
set_input_delay {*}$core -max $stall_delay [get_ports stall]
set_input_delay {*}$core -min $earliest_input [get_ports stall]

# RESULTS
set_output_delay {*}$core -max 480 [get_ports result_*]
set_output_delay {*}$core -min 0 [get_ports result_*]

# RESET AND SCAN
set control [get_ports {core_rst_n scan_en scan_in*}]
set_input_delay {*}$core -max 480 $control
set_input_delay {*}$core -min $earliest_input [get_ports {core_rst_n scan_en}]
set_input_delay {*}$core -min $earliest_scan_input [get_ports scan_in*]
set_output_delay {*}$core -max 480 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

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
