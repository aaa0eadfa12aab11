set clock_tree_built 1
source flow/common.tcl
source flow/corners.tcl
load_corners 10_global_route

# ROUTE
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# ANTENNAS
check_antennas -report_file $reports/antenna_detail_route.rpt
save_stage 11_detail_route

# TIMING
# Extraction comes after the save, because it drops the router's patches.
extract_routed
report_corners 11_detail_route
