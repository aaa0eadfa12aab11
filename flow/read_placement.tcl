set design $::env(BLOCK)
set work $::env(READ_DIR)
file mkdir $work
set failures {}

# KIT AND BLOCK
# The technology LEF declares the OVERLAP layer, so the placer takes the
# block's footprint from the abstract, with the keep-out cut out of it.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(BLOCK_LEF)
set db [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  puts "READ PLACEMENT FAILED: $::env(BLOCK_LEF) holds no macro $design"
  exit 1
}

# CHIP
# An empty die with the block and a margin of ten rows on every side.
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip fjf_chip]
set margin 10.8
set die_width [expr {[ord::dbu_to_microns [$master getWidth]] + 2 * $margin}]
set die_height [expr {[ord::dbu_to_microns [$master getHeight]] + 2 * $margin}]
set inst [odb::dbInst_create $block $master u_block]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# BLOCK
# The block stands on a site and on an even row, so its rows keep their
# orientation.
set row [lindex [$block getRows] 0]
lassign [$row getOrigin] row_x row_y
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set x [expr {$row_x + ([ord::microns_to_dbu $margin] - $row_x) / $site_width * $site_width}]
set y [expr {$row_y + ([ord::microns_to_dbu $margin] - $row_y) / (2 * $row_height) * 2 * $row_height}]
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus FIRM
set box [$inst getBBox]
puts [format "read placement: %s placed at (%.3f %.3f) in a %.2f x %.2f um die" $design \
  [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $die_width $die_height]

# SENSOR STAND-INS
# Two buffers stand for the monitor and sensor cells. They sit on rows in the
# middle of the keep-out and are wired in a chain between two pins on the
# south edge, so that their wires have to cross the keep-out below M6.
set side [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]
set keepout [list [expr {[$box xMax] - $side}] [$box yMin] [$box xMax] [expr {[$box yMin] + $side}]]
set buffer [$db findMaster $::env(SENSOR_CELL)]
set stand_ins {}
foreach {name column rows} {u_sensor_0 0.4 20 u_sensor_1 0.6 60} {
  set cell [odb::dbInst_create $block $buffer $name]
  set target [expr {[lindex $keepout 0] + round($column * $side)}]
  set cell_x [expr {$row_x + ($target - $row_x + $site_width - 1) / $site_width * $site_width}]
  set cell_y [expr {$y + $rows * $row_height}]
  foreach candidate [$block getRows] {
    if {[lindex [$candidate getOrigin] 1] == $cell_y} {
      $cell setOrient [$candidate getOrient]
    }
  }
  $cell setLocation $cell_x $cell_y
  $cell setPlacementStatus FIRM
  lappend stand_ins $cell
}
set nets {}
foreach name {sensor_in sensor_link sensor_out} {
  lappend nets [odb::dbNet_create $block $name]
}
lassign $nets sensor_in sensor_link sensor_out
[odb::dbBTerm_create $sensor_in sensor_in] setIoType INPUT
[odb::dbBTerm_create $sensor_out sensor_out] setIoType OUTPUT
lassign $stand_ins first second
[$first findITerm A] connect $sensor_in
[$first findITerm Y] connect $sensor_link
[$second findITerm A] connect $sensor_link
[$second findITerm Y] connect $sensor_out
set_io_pin_constraint -pin_names {sensor_in sensor_out} -region bottom:*
place_pins -hor_layers M4 -ver_layers M5

# PLACEMENT CHECK
if {[catch {check_placement -verbose -report_file_name $work/placement.rpt}]} {
  lappend failures "the placement is illegal, see $work/placement.rpt"
}
proc within {box area} {
  lassign $area x1 y1 x2 y2
  expr {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2}
}
foreach cell $stand_ins {
  set cell_box [$cell getBBox]
  if {![within $cell_box $keepout]} {
    lappend failures "[$cell getName] does not lie in the keep-out"
  }
  puts [format "read placement: %s (%s) at (%.3f %.3f) in the keep-out" [$cell getName] \
    [$buffer getName] [ord::dbu_to_microns [$cell_box xMin]] [ord::dbu_to_microns [$cell_box yMin]]]
}

# ROUTING CHECK
set_routing_layers -signal $::env(ROUTING_LAYERS)
lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer
set violations 0
if {[catch {global_route}]} {
  lappend failures "global routing failed"
} else {
  detailed_route -output_drc $work/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  set report [open $work/route_drc.rpt]
  set text [read $report]
  close $report
  set violations [regexp -all -line {^\s*violation type} $text]
  if {!$violations && [string trim $text] ne ""} {
    lappend failures "$work/route_drc.rpt holds something other than violations"
  }
}
set wired 0
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
puts "read placement: $wired of [llength $nets] sensor nets routed on $::env(ROUTING_LAYERS), $violations routing violations"
if {$wired != [llength $nets]} {
  lappend failures "[expr {[llength $nets] - $wired}] sensor nets were not routed"
}
if {$violations} {
  lappend failures "$violations routing violations, see $work/route_drc.rpt"
}
write_def $work/fjf_chip.def

if {[llength $failures]} {
  foreach failure $failures {
    puts "READ PLACEMENT FAILED: $failure"
  }
  exit 1
}
puts "read placement: the block places in an empty die, and cells and wires below M6 fit in its keep-out"
