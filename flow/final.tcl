set clock_tree_built 1
source flow/common.tcl
source flow/corners.tcl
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
extract_routed
write_spef $results/final.spef
report_clock_skew -digits 1
report_corners 13_final
