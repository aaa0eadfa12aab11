source flow/common.tcl
load_stage 3_pdn

# SIGNAL PINS
set excluded {}
foreach edge $pin_excluded_edges {
  lappend excluded -exclude $edge
}
place_pins -hor_layers M4 -ver_layers M5 {*}$excluded -corner_avoidance 1 -min_distance 2 -min_distance_in_tracks

save_stage 4_pins
