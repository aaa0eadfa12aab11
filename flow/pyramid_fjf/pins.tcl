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

# FROZEN PINS
# The pins stay where the delivered views of release 1.2 have them, so the
# chip's wiring to the block does not move. Pins that the table lacks are
# placed on their edges.
set placed 0
set table [open $pin_places_file]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign $line name layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    error "$pin_places_file names $name, which the netlist lacks"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
close $table
puts "$placed pins placed from $pin_places_file"

# SIGNAL PINS
# Pins stay clear of the keep-out in the south-east corner.
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    incr unplaced
  }
}
if {$unplaced} {
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1 -min_distance 2 -min_distance_in_tracks \
    -exclude right:0-$keepout_size -exclude bottom:[expr {$width - $keepout_size}]-$width
}

save_stage 4_pins
