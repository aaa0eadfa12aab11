set clock_tree_built 1
source flow/common.tcl
source flow/corners.tcl

# SPEED GRADE ECO
# A speed grade starts from the main design's routed and repaired database
# (GRADE_BASE, its ECO stage with the grade's trunk split) and is timed
# against the grade's constraints.
# Cells on the paths that miss the grade's setup margin take a faster
# flavour of the same footprint, step by step as the settings list them.
# The flavours' layouts differ only in their implant layers, so no wire is
# touched. Setup and hold left over after that are repaired as the ECO stage
# does, on the router's extraction, with the changed nets routed again.
read_db $::env(GRADE_BASE)
foreach lef $::env(GRADE_LEFS) {
  read_lef $lef
}
read_corner_views
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
lassign [split $routing_layers -] bottom_layer top_layer
set block [ord::get_db_block]

# The flavour is chosen on OpenROAD's extraction of the same wires
# (flow/parasitics.tcl), which reads long nets as sign-off does. The
# kit has one set of extraction rules, so both corners take it.
proc read_base_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(GRADE_PARASITICS)
  }
  read_constraints
  set_propagated_clock [all_clocks]
}
read_base_parasitics
report_corners 12_grade_before

# SPARE CELLS
# The main design's spare cells are kept for its metal-only ECOs, so the
# grade never changes one. Every cell named spare_* and every dont_touch cell
# keeps its flavour, place and pins. The spare flops are not dont_touch in the
# database; they are held so for this session only, to keep repair off them,
# and released before the stage is saved.
set spare_cells [dict create]
set dont_touch_cells [dict create]
set spare_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    dict set spare_cells $name 1
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend spare_flops $inst
    }
  } elseif {[$inst isDoNotTouch]} {
    dict set dont_touch_cells $name 1
  }
}

# FLAVOUR
# The clock tree keeps its cells: its balance was built with them.
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set clock_cells [[$iterm getInst] getName] 1 }
  }
}

# The standard cells on the data part of each path that is under the margin.
# Spare and dont_touch cells met on a path are counted and left out.
set skipped_spares [dict create]
set skipped_dont_touch [dict create]
proc cells_under_margin {margin} {
  set names [dict create]
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $margin]
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $::clock_cells $name]} continue
      if {[dict exists $::spare_cells $name]} {
        dict set ::skipped_spares $name 1
        continue
      }
      if {[dict exists $::dont_touch_cells $name]} {
        dict set ::skipped_dont_touch $name 1
        continue
      }
      set inst [$::block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
      dict set names $name 1
    }
  }
  return [list [llength $paths] [dict keys $names]]
}

# The flavours by speed; a cell only ever moves to a faster one. Each path
# must keep the margin on both extractions: OpenROAD's, which sign-off's
# reading follows, and the router's, on which the timing views are written
# (the router's reads the tile's short nets heavier). A change of flavour
# moves no wire, so the rounds on the router's extraction follow without a
# new route.
set flavour_rank {R 0 L 1 SL 2}
# A cell that the kit settings exclude keeps its flavour: the main design's
# hold repair put the delay cells in, and no repair may take them.
proc dont_use {master} {
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}
set swapped [dict create]
proc swap_rounds {label} {
  foreach flavour $::flavour_steps {
    for {set round 1} {$round <= $::flavour_rounds} {incr round} {
      lassign [cells_under_margin $::flavour_margin] path_count names
      set changed 0
      foreach name $names {
        set master [[[$::block findInst $name] getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base from]} continue
        if {[dict get $::flavour_rank $from] >= [dict get $::flavour_rank $flavour]} continue
        set target ${base}_ASAP7_75t_$flavour
        if {[[ord::get_db] findMaster $target] eq "NULL" || [dont_use $target]} continue
        replace_cell $name $target
        dict set ::swapped $name $target
        incr changed
      }
      puts "grade eco: $label, $flavour round $round, $path_count paths under $::flavour_margin ps, $changed cells to $flavour"
      if {$changed == 0} break
    }
  }
}
swap_rounds "OpenROAD's extraction"
extract_routed
swap_rounds "the router's extraction"
set counts [dict create]
dict for {name master} $swapped {
  regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour
  dict incr counts $flavour
}
puts "grade eco: flavour changed on [dict size $swapped] cells ([join [lmap {k v} $counts {list $v $k}] {, }])"
puts [format "grade eco: flavour kept on %d spare cells and %d other dont_touch cells on paths under %s ps (the layout holds %d and %d)" \
  [dict size $skipped_spares] [dict size $skipped_dont_touch] $flavour_margin [dict size $spare_cells] [dict size $dont_touch_cells]]
report_corners 12_grade_flavour_router
read_base_parasitics
report_corners 12_grade_flavour

# REPAIR
# As the ECO stage: hold under its margin counts as a violation, setup is
# repaired before hold, and only nets whose pins changed are routed again.
set hold_floor [expr {[dict get $hold_margins eco] * 1e-12}]
proc violations_left {} {
  set setup [sta::worst_slack_scene [sta::find_scene slow] max]
  set hold [expr {min([sta::worst_slack_scene [sta::find_scene slow] min],
                      [sta::worst_slack_scene [sta::find_scene fast] min])}]
  expr {$setup < 0 || $hold < $::hold_floor}
}

# A net's pins with their cells' places. The flavour is left out of the
# master's name, since a change of flavour moves no pin.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} master
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName] $master [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# Whether anything is left is judged on OpenROAD's extraction, as sign-off
# would judge it; each repair round routes and is judged on the router's,
# as the ECO stage judges.
set repair [violations_left]
extract_routed
for {set round 1} {$round <= $eco_rounds && $repair} {incr round} {
  set pins_before [net_pins]
  global_route -start_incremental
  repair_timing -setup -setup_margin [dict get $setup_margins eco]
  if {[info exists hold_buffers]} {
    unset_dont_use $hold_buffers
    repair_timing -hold -hold_margin [dict get $hold_margins eco]
    set_dont_use $hold_buffers
  } else {
    repair_timing -hold -hold_margin [dict get $hold_margins eco]
  }
  # Legalization moves no spare or dont_touch cell.
  set held {}
  foreach name [concat [dict keys $spare_cells] [dict keys $dont_touch_cells]] {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set rerouted 0
  dict for {name entries} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $entries} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "grade eco: repair round $round, $rerouted nets are routed again"
  global_route -end_incremental
  detailed_route -output_drc $reports/grade_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  extract_routed
  report_corners 12_grade_round_$round
  set repair [violations_left]
}

foreach inst $spare_flops {
  $inst setDoNotTouch 0
}
save_stage 12_eco
extract_routed
report_corners 12_eco
