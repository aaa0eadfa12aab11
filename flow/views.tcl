# The views are written without the clock port's driving cell, which would
# otherwise be counted into every arc.
set clock_tree_built 1
set timing_view 1
source flow/common.tcl
read_db $results/13_final.odb

# ONE CORNER
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow {CELL_LIBS MACRO_LIBS} fast {CELL_LIBS_FAST MACRO_LIBS_FAST}} $corner]
foreach variable $libraries {
  foreach lib $::env($variable) {
    read_liberty $lib
  }
}
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# VIEWS
set views $results/abstract
file mkdir $views
set suffix [dict get {slow ss fast ff} $corner]
write_timing_model -library_name ${design}_$suffix -cell_name $design $views/${design}_$suffix.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
