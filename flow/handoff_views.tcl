set clock_tree_built 1
source flow/common.tcl
read_db $results/13_final.odb

# ONE CORNER
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

# PARASITICS
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/${design}_$corner.spef

# CONSTRAINTS
# The SDC is read once the wires are extracted, as sign-off reads it, so the
# port budgets take their reference register from the routed clock arrivals.
# It is the func SDC without set_driving_cell, whose cell would otherwise be
# counted into every arc of the model.
read_constraints
set_propagated_clock [all_clocks]
foreach clock {clk_core clk_cfg} {
  puts [format "clock insertion %s %s: mean %.1f ps at the registers" \
    $corner $clock [mean_clock_arrival $clock]]
}
report_clock_latency -digits 1

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# ABSTRACT
# Every occupied layer is closed over the whole die here. The keep-out is
# opened afterwards, once the layout is seen to be clear there.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.closed.lef
}
