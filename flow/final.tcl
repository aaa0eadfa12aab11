set clock_tree_built 1
source flow/common.tcl
source flow/corners.tcl
source flow/openroad_extraction.tcl
load_corners 12_eco

# FILL
filler_placement $filler_masters
global_connect
check_placement -verbose

# DATABASE, DEF AND NETLIST
# They are written before extraction, which drops the router's patches.
save_stage 13_final
write_def $results/final.def
write_verilog -remove_cells $netlist_removed_cells $results/final.v

# PARASITICS AND TIMING
# The router's extraction goes with the views. The stage's figures are
# taken on OpenROAD's extraction of the final DEF, as sign-off reads it.
extract_routed
write_spef $results/final.spef
report_corners 13_final_router
extract_openroad $results/final.def $results/final_openroad.spef
report_clock_skew -digits 1
report_corners 13_final
