# The views are written without the clock port's driving cell, which would
# otherwise be counted into every arc.
set clock_tree_built 1
set timing_view 1
source flow/common.tcl
read_db $results/13_final.odb

# ONE CORNER
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# VIEWS
set views $results/abstract
file mkdir $views
set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
