source flow/common.tcl
load_stage 5_scan
source flow/spares.tcl

# GLOBAL PLACEMENT
# Timing-driven placement keeps no buffers or sizes of its own. On release
# 1.1 it made 10,697 of the top's 11,755 placement buffers in its spread-out
# middle rounds, 3,575 of them on nets that need none once the cells are
# placed (run record recovery-analysis), and 963 of the tile's 971. Repair
# after legalization buffers the nets that still need it.
set_routing_layers -signal $routing_layers
set_dont_use $::env(DONT_USE)
global_placement -timing_driven -routability_driven -density $place_density \
  -keep_resize_below_overflow 0
estimate_parasitics -placement
report_stage 6_global_place

save_stage 6_global_place
