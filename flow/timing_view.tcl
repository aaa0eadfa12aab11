# The views are written without the clock port's driving cell, which would
# otherwise be counted into every arc.
set timing_view 1
source flow/common.tcl
load_stage 7_detail_place
estimate_parasitics -placement

set corner $::env(CORNER)
set views $::env(VIEW_DIR)
file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
