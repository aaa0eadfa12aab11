source flow/common.tcl
load_stage 6_global_place

# REPAIR
set_routing_layers -signal $routing_layers
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage 7_detail_place

save_stage 7_detail_place
