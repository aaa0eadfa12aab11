source flow/common.tcl
read_db $results/7_detail_place.odb

set views $::env(VIEW_DIR)
file mkdir $views
write_abstract_lef -bloat_occupied_layers $views/$design.lef
