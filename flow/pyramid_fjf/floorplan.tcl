source flow/common.tcl

# NETLIST
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_timing_views
read_verilog $results/synth.v
link_design $design
read_constraints

# OUTLINE
# Utilization counts the top's cells, its SRAMs and the eight tiles over the
# core less the keep-out.
set block [ord::get_db_block]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] eq $tile_master} {
    set tile_side [ord::dbu_to_microns [$master getWidth]]
  }
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin) - $keepout_size * $keepout_size}]
puts [format "top starting utilization %.3f for %.0f um2 of cells, SRAMs and tiles" [expr {$area / $core_area}] $area]

# CLUSTER
# The 3 x 3 tile cluster sits below the north edge. The strips share the
# extra width with at least 42 um to the east, and the south band takes the
# height that is left.
set cluster [expr {3 * $tile_side + 2 * $channel}]
set extra_width [expr {$die_width - 2 * $core_margin - $cluster}]
set east_strip [expr {max($east_strip_min, $extra_width / 2.0)}]
set west_strip [expr {$extra_width - $east_strip}]
set south_band [expr {$die_height - 2 * $core_margin - $north_gap - $cluster}]
if {$west_strip <= 0 || $south_band <= 0} {
  error "the cluster of [format %.1f $cluster] um does not fit the core"
}
set cluster_x [expr {$core_margin + $west_strip}]
set cluster_y [expr {$core_margin + $south_band}]
puts [format "top outline: %.2f x %.2f um, tile %.2f um, west strip %.1f, east strip %.1f, south band %.1f" \
  $die_width $die_height $tile_side $west_strip $east_strip $south_band]

# KEEP-OUT
# No cells in the south-east corner, and no wires below M6. The rows there
# are cut short as well, since taps ignore placement blockages.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set keepout [lmap value [list [expr {$die_width - $keepout_size}] 0 $die_width $keepout_size] {
  expr {round($value * $dbu)}
}]
odb::dbBlockage_create $block {*}$keepout
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {$y >= $keepout_y2} continue
  set site [$row getSite]
  set sites [expr {($keepout_x1 - $x) / [$site getWidth]}]
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orientation HORIZONTAL $sites [$site getWidth]
}
foreach layer_name $keepout_routing_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$keepout
}

# The macro stage reads the cluster's place from the block.
odb::dbIntProperty_create $block cluster_x [expr {round($cluster_x * $dbu)}]
odb::dbIntProperty_create $block cluster_y [expr {round($cluster_y * $dbu)}]

save_stage 1_floorplan
