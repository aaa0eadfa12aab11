set clock_tree_built 1
source flow/common.tcl
source flow/corners.tcl
source flow/openroad_extraction.tcl
load_corners 11_detail_route
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
lassign [split $routing_layers -] bottom_layer top_layer

# PARASITICS
# Violations are judged and repaired on OpenROAD's extraction of the routed
# layout, which sign-off's reading follows. The router's own reads long nets
# up to 8% lighter.
read_openroad_parasitics $results/11_detail_route_openroad.spef
report_corners 12_eco_before

# VIOLATIONS LEFT
# Hold under the stage's margin counts as a violation, so that the paths
# that routing leaves short are mended here.
set hold_floor [expr {[dict get $hold_margins eco] * 1e-12}]
proc violations_left {} {
  set setup [sta::worst_slack_scene [sta::find_scene slow] max]
  set hold [expr {min([sta::worst_slack_scene [sta::find_scene slow] min],
                      [sta::worst_slack_scene [sta::find_scene fast] min])}]
  expr {$setup < 0 || $hold < $::hold_floor}
}
if {![violations_left]} {
  puts "eco: no violations on the routed $design, nothing to change"
  save_stage 12_eco
  exit
}

# Each net's pins with their cells' masters and places, to find the nets
# that the repair touches. Only those lose their wires and are routed again.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# REPAIR
# The repair estimates its new wires before they are routed, and the routed
# wires can read a few ps of hold worse, so a round that leaves violations
# on the new extraction is followed by another. Each round's layout is saved
# and extracted by OpenROAD afresh for that decision.
set block [ord::get_db_block]

# The port buffers keep their size through the repair. The hold repair took
# an AXI data input's buffer at the top down to an HB1xp67, which drove 84 um
# of wire at 389 ps at SS, over the kit's 320 ps. They are released again
# before the stage is saved, since a speed grade may change their flavour.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
      $inst setDoNotTouch 1
      lappend port_buffers $inst
    }
  }
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set pins_before [net_pins]
  global_route -start_incremental
  if {[info exists hold_buffers]} {
    repair_timing -setup -setup_margin [dict get $setup_margins eco]
    unset_dont_use $hold_buffers
    repair_timing -hold -hold_margin [dict get $hold_margins eco]
    set_dont_use $hold_buffers
  } else {
    repair_timing -setup -hold -setup_margin [dict get $setup_margins eco] -hold_margin [dict get $hold_margins eco]
  }
  detailed_placement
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
  puts "eco: round $round, $rerouted nets are routed again"
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  foreach inst $port_buffers {
    $inst setDoNotTouch 0
  }
  save_stage 12_eco
  foreach inst $port_buffers {
    $inst setDoNotTouch 1
  }
  extract_openroad $results/12_eco.def $results/12_eco_openroad.spef
  report_corners 12_eco_round_$round
  if {![violations_left]} break
}
report_corners 12_eco
