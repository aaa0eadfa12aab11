source flow/common.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cluster_x [expr {[[odb::dbIntProperty_find $block cluster_x] getValue] / double($dbu)}]
set cluster_y [expr {[[odb::dbIntProperty_find $block cluster_y] getValue] / double($dbu)}]

proc masters_named {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# TILES
foreach inst [masters_named $tile_master] {
  regexp {(\d+)$} [$inst getName] -> number
  lassign [dict get $tile_slots $number] column row orientation
  lassign [size_of $inst] tile_side
  set x [expr {$cluster_x + $column * ($tile_side + $channel)}]
  set y [expr {$cluster_y + $row * ($tile_side + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# CENTRE SRAMS
# Each column is centred in the slot, with its pin edge towards the middle.
set centre_x [expr {$cluster_x + $tile_side + $channel}]
set centre_y [expr {$cluster_y + $tile_side + $channel}]
set list_srams {}
set ring_srams {}
foreach inst [masters_named $sram_master] {
  if {[string match $list_sram_pattern [$inst getName]]} {
    lappend list_srams $inst
  } else {
    lappend ring_srams $inst
  }
}
foreach {column orientation} [list $list_srams MY $ring_srams R0] {
  lassign [size_of [lindex $column 0]] width height
  set count [llength $column]
  set room [expr {$tile_side - 2 * $centre_inset - $count * $height}]
  if {$room < 0} {
    error "$count SRAMs do not fit the centre slot of $tile_side um"
  }
  set gap [expr {$count > 1 ? min(2 * $macro_halo, $room / ($count - 1)) : 0}]
  set y [expr {$centre_y + ($tile_side - $count * $height - ($count - 1) * $gap) / 2}]
  if {$orientation eq "MY"} {
    set x [expr {$centre_x + $centre_inset}]
  } else {
    set x [expr {$centre_x + $tile_side - $centre_inset - $width}]
  }
  foreach inst $column {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set y [expr {$y + $height + $gap}]
  }
}

# JET FIFO
# In the east strip, level with the centre, pins towards the cluster.
foreach inst [masters_named $fifo_master] {
  lassign [size_of $inst] width height
  set x [expr {$cluster_x + 3 * $tile_side + 2 * $channel + $fifo_offset}]
  set y [expr {$centre_y + ($tile_side - $height) / 2}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# UNIT REGIONS
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
  expr {$value / double($dbu)}
}]
lassign $core_box core_x1 core_y1 core_x2 core_y2
set cluster_side [expr {3 * $tile_side + 2 * $channel}]
set region_boxes [dict create \
  west [list $core_x1 $core_y1 [expr {$cluster_x - $west_region_margin}] $core_y2] \
  east [list [expr {$cluster_x + $cluster_side + $channel / 2}] $keepout_size $core_x2 $core_y2] \
  centre [list $centre_x $centre_y [expr {$centre_x + $tile_side}] [expr {$centre_y + $tile_side}]]]
set groups {}
foreach {name patterns} $unit_regions {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value [dict get $region_boxes $name] { expr {round($value * $dbu)} }]
  $region setRegionType INCLUSIVE
  dict set groups $name [odb::dbGroup_create $region $name]
}
set members [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set best ""
  foreach {name patterns} $unit_regions {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]] && ($best eq "" || [string length $pattern] > [lindex $best 0])} {
        set best [list [string length $pattern] $name]
      }
    }
  }
  if {$best ne ""} {
    set name [lindex $best 1]
    [dict get $groups $name] addInst $inst
    dict incr members $name
  }
}
dict for {name count} $members {
  puts "region $name: $count registers"
}

save_stage 2_macros
