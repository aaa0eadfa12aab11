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
# The tile is square and sized from the synthesized cell and macro area.
set block [ord::get_db_block]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_side [expr {sqrt($area / $utilization)}]
set die_side [expr {ceil(($core_side + 2 * $core_margin) / $outline_grid) * $outline_grid}]
set core_top [expr {$die_side - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin $core_top $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts "tile outline: $die_side um square for [format %.0f $area] um2 of cells and macros"

save_stage 1_floorplan
