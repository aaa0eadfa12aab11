set clock_tree_built 1
source flow/common.tcl
source flow/corners.tcl

# START
# The routed database of the frozen design, with its fill.
read_db $::env(START_DB)
read_corner_views
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
lassign [split $routing_layers -] bottom_layer top_layer
source $::env(ROUTE_REPAIR_HOOK)
source $::env(ECO_HOOK)
set block [ord::get_db_block]
report_corners eco_start

proc is_fill {inst} {
  return [string match FILLER_* [$inst getName]]
}

# Cells of the frozen design, other than fill, keep their places. The new
# cells find room among them, and fill gives way.
set frozen_places {}
set frozen_masters {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  dict set frozen_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  dict set frozen_masters [$inst getName] [[$inst getMaster] getName]
}

# Each net's pins, to find the nets that the change touches.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set entries {}
    foreach iterm [$net getITerms] {
      lappend entries "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend entries [$bterm getName]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}
set pins_before [net_pins]

# The cell that drives each output port.
set port_drivers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      dict set port_drivers [$bterm getName] [list [$inst getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
  }
}

# CHANGE
# The patched netlist is the frozen layout's own netlist with the changed
# logic cones copied in (scripts/eco_netlist.py), so the change only adds
# cells and moves the inputs of some.
eco_open_edits
set touched [eco_take_netlist $::env(ECO_NETLIST)]
puts "eco: $touched nets change their pins"


# Where a port buffer takes new logic, the router's netlist update builds a
# new buffer in its stead. The frozen buffer, with its name and place, is
# put back on the new input.
dict for {port entry} $port_drivers {
  lassign $entry name master location orient
  if {[$block findInst $name] ne "NULL"} continue
  set port_net [[$block findBTerm $port] getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "output port $port lost its buffer $name"
  }
  set input_net [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $port_net
  $buffer setOrient $orient
  $buffer setLocation {*}$location
  $buffer setPlacementStatus FIRM
  puts "eco: port buffer $name put back for $port"
}
# A frozen buffer whose output fed a port buffer that now takes new logic
# can be dropped by the update, which then joins the new logic to the
# buffer's input. The buffer is put back with its name and place, between
# its input and the new gate that took that input in its stead.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set dropped {}
foreach name [dict keys $frozen_places] {
  if {[$block findInst $name] eq "NULL"} {
    lappend dropped $name
  }
}
set dropped_pins {}
dict for {net entries} $pins_before {
  foreach entry $entries {
    if {[regexp {^(.*)/([^/]+)$} $entry -> name pin] && [lsearch -exact $dropped $name] >= 0} {
      dict set dropped_pins $name $pin $net
    }
  }
}
foreach name $dropped {
  set master [dict get $frozen_masters $name]
  if {![string match BUF* $master] || ![dict exists $dropped_pins $name A] || ![dict exists $dropped_pins $name Y]} {
    puts "eco: frozen cell $name ($master) was removed by the update"
    continue
  }
  set input_net [$block findNet [dict get $dropped_pins $name A]]
  set output_name [dict get $dropped_pins $name Y]
  if {$input_net eq "NULL"} {
    puts "eco: frozen cell $name was removed by the update, with its input net"
    continue
  }
  # The new gates that stand between the input net and the buffer's former loads.
  set takers {}
  foreach entry [dict get $pins_before $output_name] {
    if {![regexp {^(.*)/([^/]+)$} $entry -> load pin] || $load eq $name} continue
    set load_inst [$block findInst $load]
    if {$load_inst eq "NULL" || [[$load_inst findITerm $pin] getNet] eq "NULL"} continue
    set gate [net_driver [[$load_inst findITerm $pin] getNet]]
    if {$gate eq "NULL" || [dict exists $frozen_places [$gate getName]]} continue
    foreach iterm [$gate getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getNet] eq $input_net} {
        lappend takers $iterm
      }
    }
  }
  if {![llength $takers]} {
    puts "eco: frozen cell $name was removed by the update, and no new gate took its input"
    continue
  }
  set output_net [$block findNet $output_name]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block $output_name]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  foreach iterm $takers {
    $iterm disconnect
    $iterm connect $output_net
  }
  lassign [dict get $frozen_places $name] location orient status
  $buffer setOrient $orient
  $buffer setLocation {*}$location
  $buffer setPlacementStatus FIRM
  puts "eco: frozen buffer $name put back before [llength $takers] new gate inputs"
}
global_connect

# NEW REGISTERS ON FROZEN BUFFER TREES
# The netlist update hangs a new register's data input on whichever net
# carries its signal, which may lie deep in a frozen buffer tree that was
# built for loads with time to spare (the register reset's tree reaches the
# feeders only after a dozen buffers). Where four or more frozen buffers and
# inverters stand between such a net and the tree's root, the input moves to
# the root-most net of the same sense, and repair builds the new load a
# branch of its own. Inputs of new gates stay where the update put them, so
# that no frozen net near its root takes more load.
proc tree_root {net} {
  set best $net
  set inverted 0
  set depth 0
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![dict exists $::frozen_places [$driver getName]]} break
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} break
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    if {[llength [[$input getNet] getBTerms]]} break
    set net [$input getNet]
    incr depth
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    if {!$inverted} {
      set best $net
      set best_depth $depth
    }
  }
  if {$best ne "NULL" && [info exists best_depth] && $best_depth >= 4} {
    return $best
  }
  return ""
}

set moved_loads 0
foreach inst [$block getInsts] {
  if {[is_fill $inst] || [dict exists $frozen_places [$inst getName]]} continue
  if {[$inst findITerm SI] eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne "D"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set root [tree_root $net]
    if {$root eq ""} continue
    $iterm disconnect
    $iterm connect $root
    incr moved_loads
    puts "eco: [$inst getName]/[[$iterm getMTerm] getName] moves from [$net getName] to the tree root [$root getName]"
  }
}
puts "eco: $moved_loads new register inputs move to the roots of frozen buffer trees"

# Fill leaves the rows before the new cells are placed, and is laid again
# once the change is routed.
remove_fillers

set new_cells {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  if {![dict exists $frozen_places [$inst getName]]} {
    lappend new_cells $inst
  } else {
    $inst setPlacementStatus FIRM
  }
}
puts "eco: [llength $new_cells] new cells"

# PLACEMENT
# Every new cell moves to the mean place of the pins that it shares nets
# with (nets of up to 24 pins, so clock, scan enable and resets aside), a
# few times over, from the place that the netlist update gave it. A new
# register stays inside the unit region of its name, as in the floorplan.
# The legalizer keeps cells of no group out of a unit region, so each new
# cell then joins the group of the region in which it stands, and is
# legalized among the frozen cells near the place found.
proc region_of_name {name} {
  set best ""
  foreach {region patterns} $::unit_regions {
    foreach pattern $patterns {
      if {[string match $pattern $name] && ($best eq "" || [string length $pattern] > [lindex $best 0])} {
        set best [list [string length $pattern] $region]
      }
    }
  }
  return [lindex $best 1]
}

proc region_box {region} {
  set box [lindex [[[ord::get_db_block] findRegion $region] getBoundaries] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new cell's home is the unit region of the registers that it drives.
# Other cells take the region of the registers whose outputs reach them
# through new logic: most of them decide. Their inputs then come from near
# by, and a net that crosses the die leaves from their outputs, where repair
# buffers it. A cell that only frozen logic outside the regions or ports
# feed has no home and moves freely.
proc is_register {inst} {
  return [expr {[$inst findITerm SI] ne "NULL" || [$inst findITerm CLK] ne "NULL"}]
}

proc region_at {x y} {
  foreach {region patterns} $::unit_regions {
    lassign [region_box $region] x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $region
    }
  }
  return ""
}

proc home_region {inst} {
  # A gate that drives registers, itself or through new cells of one load
  # each, stands with them.
  set votes {}
  set current $inst
  for {set step 0} {$step < 8} {incr step} {
    set loads {}
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {![$load isOutputSignal]} {
          lappend loads [$load getInst]
        }
      }
    }
    foreach load $loads {
      if {[is_register $load]} {
        set region [region_of_name [$load getName]]
        if {$region ne ""} {
          dict incr votes $region
        }
      }
    }
    if {[dict size $votes] || [llength $loads] != 1} break
    set current [lindex $loads 0]
    if {[dict exists $::frozen_places [$current getName]]} break
  }
  if {[dict size $votes]} {
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  }
  set votes {}
  set seen [dict create $inst 1]
  set queue [list $inst]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach input [$current getITerms] {
      if {[$input isOutputSignal] || [$input getNet] eq "NULL"} continue
      if {[[$input getMTerm] getName] in {CLK SI SE}} continue
      if {[[$input getNet] getSigType] ne "SIGNAL"} continue
      set driver [net_driver [$input getNet]]
      if {$driver eq "NULL" || [dict exists $seen $driver]} continue
      dict set seen $driver 1
      if {[is_register $driver]} {
        set region [region_of_name [$driver getName]]
      } elseif {[dict exists $::frozen_places [$driver getName]]} {
        lassign [pin_centre $driver] x y
        set region [region_at $x $y]
      } else {
        lappend queue $driver
        continue
      }
      if {$region ne ""} {
        dict incr votes $region
      }
    }
  }
  set best ""
  set best_votes 0
  dict for {region count} $votes {
    if {$count > $best_votes} {
      set best $region
      set best_votes $count
    }
  }
  return $best
}

set new_flops {}
foreach inst $new_cells {
  if {[$inst findITerm SI] ne "NULL"} {
    lappend new_flops $inst
  }
}

set home {}
set home_count {}
set boxes {}
foreach inst $new_cells {
  if {[is_register $inst]} {
    set region [region_of_name [$inst getName]]
  } else {
    set region [home_region $inst]
  }
  if {$region ne ""} {
    dict set home $inst $region
    dict incr home_count $region
  }
}
dict for {region count} $home_count {
  puts "eco: $count new cells have their home in region $region"
}

# A cell with a home counts only the pins inside that region, so that a net
# that crosses the die, and gets buffers anyway, does not draw it out of
# its unit.
foreach {region patterns} $unit_regions {
  dict set boxes $region [region_box $region]
}
proc inside {box x y} {
  lassign $box x1 y1 x2 y2
  return [expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}]
}

for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set box [expr {[dict exists $home $inst] ? [dict get $boxes [dict get $home $inst]] : ""}]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK SI SE}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set others [$net getITerms]
      if {[llength $others] > 24} continue
      foreach other $others {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        lassign [pin_centre $other_inst] x y
        if {$box ne "" && ![inside $box $x $y]} continue
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set pin_box [$bterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {$box ne "" && ![inside $box $x $y]} continue
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    if {[dict exists $home $inst]} {
      lassign [region_box [dict get $home $inst]] x1 y1 x2 y2
      set x [expr {min(max($x, $x1), $x2 - [[$inst getMaster] getWidth])}]
      set y [expr {min(max($y, $y1), $y2 - [[$inst getMaster] getHeight])}]
    }
    $inst setLocation $x $y
  }
}

# Each new cell joins the group of the region in which it stands.
set wanted {}
set joined {}
foreach inst $new_cells {
  dict set wanted $inst [$inst getLocation]
  lassign [pin_centre $inst] x y
  set region [region_at $x $y]
  if {$region ne ""} {
    [$block findGroup $region] addInst $inst
    dict incr joined $region
  }
}
dict for {region count} $joined {
  puts "eco: $count new cells join region $region"
}
detailed_placement
check_placement -verbose
set moves {}
foreach inst $new_cells {
  lassign [dict get $wanted $inst] wx wy
  lassign [$inst getLocation] x y
  lappend moves [list [expr {abs($x - $wx) + abs($y - $wy)}] $inst $wx $wy $x $y]
}
set dbu [$block getDbUnitsPerMicron]
foreach move [lrange [lsort -integer -decreasing -index 0 $moves] 0 9] {
  lassign $move distance inst wx wy x y
  puts [format "eco: legalized %s by %.1f um, from (%.1f, %.1f) to (%.1f, %.1f)" [$inst getName] \
    [expr {$distance / double($dbu)}] [expr {$wx / double($dbu)}] [expr {$wy / double($dbu)}] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# CLOCKS
# A new register on a clock without a gate takes the ungated clock leaf of
# the nearest old register on the same clock, so that it hangs on the built
# tree where it stands. A leaf takes a few new registers at most, so that
# its slew stays near what was built.
set max_new_per_leaf 8
# A clock net is gated when a clock gate lies on its way back to the port,
# through the tree's buffers.
proc gated {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# SCAN
# Each new scan flop joins the chain of its clock right after the nearest
# old flop on the same clock net's tree, ahead of that flop's successor.
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach pin {CLK A} {
      set input [[$iterm getInst] findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [clock_port [$input getNet]]
      }
    }
  }
  return ""
}

# The scan input that a flop's output reaches next, through buffers and
# inverters, since a chain link can share a buffered functional net.
proc next_scan_input {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return $iterm
      }
      if {[string match scan_out_gate_* [$inst getName]]} {
        return $iterm
      }
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return NULL
}

set old_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [lsearch -exact $new_flops $inst] >= 0} continue
  dict lappend old_flops [clock_port [[$inst findITerm CLK] getNet]] $inst
}
set ungated {}
set leaf_loads {}
dict for {clock flops} $old_flops {
  foreach other $flops {
    set net [[$other findITerm CLK] getNet]
    if {![dict exists $ungated $net] && [net_driver $net] ne "NULL" && ![gated $net]} {
      dict set ungated $net 1
    }
  }
}
foreach flop $new_flops {
  set clock_pin [$flop findITerm CLK]
  set clock [clock_port [$clock_pin getNet]]
  if {![dict exists $old_flops $clock]} {
    error "new flop [$flop getName] is on clock '$clock', which no old flop has"
  }
  if {[gated [$clock_pin getNet]]} continue
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 0
  foreach other [dict get $old_flops $clock] {
    set net [[$other findITerm CLK] getNet]
    if {![dict exists $ungated $net]} continue
    if {[dict exists $leaf_loads $net] && [dict get $leaf_loads $net] >= $max_new_per_leaf} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no ungated clock leaf of $clock has room for [$flop getName]"
  }
  $clock_pin disconnect
  $clock_pin connect $best
  dict incr leaf_loads $best
  puts [format "eco: clock of %s from %s, %.1f um from a register on it" [$flop getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# A leaf that took four new registers or more gets a copy of its buffer on
# the same parent net, at the mean place of those registers, and they move
# to the copy. The old leaf keeps its load, and the new registers get a
# short clock wire at the same depth of the tree.
set leaf_groups {}
foreach flop $new_flops {
  set net [[$flop findITerm CLK] getNet]
  if {[dict exists $leaf_loads $net]} {
    dict lappend leaf_groups $net $flop
  }
}
set copies 0
dict for {net flops} $leaf_groups {
  if {[llength $flops] < 4} continue
  set driver [net_driver $net]
  set parent [[$driver findITerm A] getNet]
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [pin_centre $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set name "eco_[$driver getName]_copy"
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set copy_net [odb::dbNet_create $block "eco_[$net getName]_copy"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $copy_net
  foreach flop $flops {
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $copy_net
  }
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  lappend new_cells $copy
  incr copies
  puts "eco: [llength $flops] new registers of [$net getName] move to the copy $name of its buffer"
}
if {$copies} {
  global_connect
  detailed_placement
  check_placement -verbose
}

foreach flop $new_flops {
  set clock [clock_port [[$flop findITerm CLK] getNet]]
  if {![dict exists $old_flops $clock]} {
    error "new flop [$flop getName] is on clock '$clock', which no chain carries"
  }
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 0
  foreach other [dict get $old_flops $clock] {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set link [[$best findITerm QN] getNet]
  set successor [next_scan_input $link]
  if {$successor eq "NULL"} {
    error "the chain after [$best getName] has no next scan input"
  }
  set successor_net [$successor getNet]
  set output [[$flop findITerm QN] getNet]
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $successor_net
  $successor disconnect
  $successor connect $output
  dict lappend old_flops $clock $flop
  puts "eco: scan flop [$flop getName] after [$best getName]"
}

# Repair may buffer and size the new logic and the nets that the change
# touched, and nothing else.
foreach inst [$block getInsts] {
  if {![is_fill $inst] && [dict exists $frozen_places [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set changed_nets 0
dict for {name entries} [net_pins] {
  set net [$block findNet $name]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $entries} {
    $net setDoNotTouch 1
  } else {
    incr changed_nets
  }
}
puts "eco: $changed_nets nets are new or change their pins"

set hold_floor [dict get $hold_margins eco]

# REPAIR BEFORE ROUTING
# The new logic comes as synthesis sized it for short wires. Its long nets,
# such as the skip pulses that cross the die to their counts, get buffers
# and sizes on estimated wires first, so that routing starts from a netlist
# that can meet timing. Frozen cells and nets are dont_touch.
eco_repair_placed [dict get $setup_margins eco] $hold_floor
detailed_placement
report_corners eco_placed

# PLACE AND ROUTE
# Only the new cells are placed, then the nets that changed are routed.
set result [eco_route_edits $bottom_layer $top_layer]
puts "eco: routed edits $result"

# REPAIR
# The new logic loads nets of the frozen design, so slew, capacitance and
# timing are repaired on the extracted wires. Frozen cells stay in place.
eco_repair [dict get $setup_margins eco] $hold_floor $bottom_layer $top_layer

set moved 0
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {[is_fill $inst]} continue
  set name [$inst getName]
  if {[dict exists $frozen_places $name]} {
    lassign [dict get $frozen_places $name] location orient status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      puts "eco: frozen cell $name moved"
      incr moved
    }
    $inst setPlacementStatus $status
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
if {$moved} {
  error "$moved cells of the frozen design moved"
}

# ANTENNAS
check_antennas -report_file $reports/antenna_eco.rpt

# FILL
filler_placement $filler_masters
global_connect
check_placement -verbose

# DATABASE, DEF AND NETLIST
save_stage 13_final
write_def $results/final.def
write_verilog -remove_cells $netlist_removed_cells $results/final.v

# SCAN CHAINS
# Each chain of the frozen design is walked from its scan input to its end,
# new flops included, in the format of the stitching stage.
set chains_in [open $::env(START_CHAINS)]
set chain_report [open $results/scan_chains.txt w]
foreach line [split [read $chains_in] "\n"] {
  if {![regexp {^chain (\d+) clock (\S+)} $line -> chain clock]} continue
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while 1 {
    set next [next_scan_input $net]
    if {$next eq "NULL"} {
      error "chain $chain ends without its scan_out gate after [llength $flops] flops"
    }
    set inst [$next getInst]
    if {[string match scan_out_gate_* [$inst getName]]} break
    lappend flops [$inst getName]
    set net [[$inst findITerm QN] getNet]
  }
  puts $chain_report "chain $chain clock $clock length [llength $flops]"
  foreach name $flops {
    puts $chain_report "  $name"
  }
  puts "eco: scan chain $chain: $clock, [llength $flops] flops"
}
close $chains_in
close $chain_report

# PARASITICS AND TIMING
extract_routed
write_spef $results/final.spef
report_clock_skew -digits 1
report_corners 13_final
