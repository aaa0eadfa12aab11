source flow/common.tcl
load_stage 3_pdn

# EDGES
set block [ord::get_db_block]
foreach {edge patterns} $pin_sides {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  set_io_pin_constraint -pin_names $names -region $edge:*
}

# SIGNAL PINS
# Pins stay clear of the keep-out in the south-east corner.
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1 -min_distance 2 -min_distance_in_tracks \
  -exclude right:0-$keepout_size -exclude bottom:[expr {$width - $keepout_size}]-$width

save_stage 4_pins
