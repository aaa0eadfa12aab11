set clock_tree_built 1
source flow/common.tcl
source flow/corners.tcl
load_corners 9_cts
set_dont_use $::env(DONT_USE)

# LAYERS
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# ROUTE
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 10_global_route_before_repair

# REPAIR
# Repairs run on the global routes. Each round of moved cells is legalized and
# only the nets that it touched are routed again.
if {[info exists ::env(ROUTE_REPAIR_HOOK)]} {
  source $::env(ROUTE_REPAIR_HOOK)
}
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
if {[dict exists $hold_margins global_route]} {
  repair_timing -setup -hold -setup_margin [dict get $setup_margins global_route] -hold_margin [dict get $hold_margins global_route]
} else {
  repair_timing -setup -setup_margin [dict get $setup_margins global_route]
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_timing.rpt

# ANTENNAS
check_antennas -report_file $reports/antenna_global_route.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_corners 10_global_route

save_stage 10_global_route
