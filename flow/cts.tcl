source flow/common.tcl
source flow/corners.tcl
load_corners 8_stitch
set_routing_layers -signal $routing_layers
set_dont_use $::env(DONT_USE)

# CLOCK TREE
# Clock wires are estimated on M5, where the tree's trunks run, instead of
# the platform's far more resistive default.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# SCAN ORDER
source flow/scan_order.tcl
order_chains_by_leaf $results/scan_chains_stitched.txt $results/scan_chains.txt
report_clock_skew -digits 1

# PORT BUDGETS ON THE BUILT TREE
set clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing -setup -hold -setup_margin [dict get $setup_margins cts] -hold_margin [dict get $hold_margins cts]

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
report_corners 9_cts

# SPARE FLOPS
# Held from here on, as the other spares are from their placement.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

save_stage 9_cts
