set clock_tree_built 1
source flow/common.tcl
source flow/corners.tcl

# CLOCK TRUNK SPLITS
# Each entry of trunk_splits names a trunk buffer, one of its loads and a
# new buffer. The new buffer is a copy of the first, placed beside it and
# fed from the same net, and takes over that load, so the branch keeps its
# number of stages and each driver sees one load and its wire. Only the new
# cell moves in legalization, and only the three nets whose pins changed are
# routed again.
read_db $::env(GRADE_BASE)
read_corner_views
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
lassign [split $routing_layers -] bottom_layer top_layer
set block [ord::get_db_block]

# SPLITS TO MAKE
# A split whose new buffer the main design already carries is not made again.
# The trunk buffers are dont_touch in the main design to keep repair off the
# clock trunk, and only they may be split. A spare cell, or a dont_touch cell
# outside the clock tree, is left as it is.
set splits {}
foreach {driver load name} $trunk_splits {
  set existing [$block findInst $name]
  if {$existing ne "NULL"} {
    set loads {}
    set output [$existing findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [[$iterm getInst] getName]
        }
      }
    }
    puts "grade trunk: $name is already in the main design's layout, driving [expr {[llength $loads] ? [join $loads {, }] : {nothing}}], so it is not split again"
    continue
  }
  set refused {}
  foreach cell [list $driver $load] {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      puts "grade trunk: $cell is not in the layout"
      exit 1
    }
    set output [$inst findITerm Y]
    set clock_cell [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
    if {[string match spare_* $cell]} {
      lappend refused "$cell is a spare cell"
    } elseif {[$inst isDoNotTouch] && !$clock_cell} {
      lappend refused "$cell is dont_touch outside the clock tree"
    }
  }
  if {[llength $refused] > 0} {
    puts "grade trunk: $driver to $load is not split, since [join $refused { and }]"
    continue
  }
  lappend splits $driver $load $name
}

if {[llength $splits] == 0} {
  puts "grade trunk: no split made, the layout is the main design's as it is"
  save_stage 12_trunk
  exit
}

set status [dict create]
foreach inst [$block getInsts] {
  dict set status $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
set changed {}
foreach {driver load name} $splits {
  set source [$block findInst $driver]
  set master [$source getMaster]
  set input [[$source findITerm A] getNet]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  set rule [[[$source findITerm Y] getNet] getNonDefaultRule]
  if {$rule ne "NULL"} {
    $output setNonDefaultRule $rule
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  unset_dont_touch [get_cells $load]
  set pin [[$block findInst $load] findITerm A]
  lappend changed $input [$pin getNet] $output
  $pin disconnect
  $pin connect $output
  $inst setOrient [$source getOrient]
  $inst setLocation {*}[$source getLocation]
  $inst setPlacementStatus PLACED
  if {[$source getGroup] ne "NULL"} {
    [$source getGroup] addInst $inst
  }
  puts "grade trunk: $name beside $driver drives $load"
}
global_connect
detailed_placement
check_placement -verbose
dict for {inst placement} $status {
  $inst setPlacementStatus $placement
}

foreach net [lsort -unique $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/grade_trunk_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
foreach {driver load name} $splits {
  set_dont_touch [list $load $name]
}

save_stage 12_trunk
extract_routed
report_corners 12_trunk
