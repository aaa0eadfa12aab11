source flow/common.tcl
load_stage 1_floorplan

# TOWER BUFFER
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $buffer_master} continue
  set width [ord::dbu_to_microns [$master getWidth]]
  set x [expr {[ord::dbu_to_microns [$core xMax]] - $buffer_corner_offset - $width}]
  set y [expr {[ord::dbu_to_microns [$core yMin]] + $buffer_corner_offset}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

save_stage 2_macros
