source flow/common.tcl
load_stage 5_scan

# GLOBAL PLACEMENT
set_routing_layers -signal $routing_layers
set_dont_use $::env(DONT_USE)
global_placement -timing_driven -routability_driven -density $place_density \
  -keep_resize_below_overflow $place_repair_overflow
estimate_parasitics -placement
report_stage 6_global_place

save_stage 6_global_place
