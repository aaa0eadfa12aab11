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
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  dict set frozen_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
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
global_connect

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
# A new register joins the unit region of its name, as in the floorplan,
# next to the old register of that region whose name it shares most of.
# The new logic then moves to the mean place of the pins that it connects
# to, a few times over, and is legalized among the frozen cells.
proc common_prefix {first second} {
  set length 0
  foreach a [split $first ""] b [split $second ""] {
    if {$a ne $b} break
    incr length
  }
  return $length
}

set new_flops {}
foreach inst $new_cells {
  if {[$inst findITerm SI] ne "NULL"} {
    lappend new_flops $inst
  }
}
foreach flop $new_flops {
  set name [$flop getName]
  foreach {region patterns} $unit_regions {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} continue
    set group [$block findGroup $region]
    set best NULL
    set best_length -1
    foreach other [$group getInsts] {
      set length [common_prefix $name [$other getName]]
      if {$length > $best_length} {
        set best $other
        set best_length $length
      }
    }
    $group addInst $flop
    if {$best ne "NULL"} {
      $flop setLocation {*}[$best getLocation]
    }
    break
  }
}

proc pin_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set new_logic {}
foreach inst $new_cells {
  if {[lsearch -exact $new_flops $inst] < 0} {
    lappend new_logic $inst
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_logic {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set others [$net getITerms]
      if {[llength $others] > 24} continue
      foreach other $others {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        lassign [pin_centre $other_inst] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
    }
  }
}
detailed_placement
check_placement -verbose

# CLOCKS
# A new register on a clock without a gate takes the clock leaf of the
# nearest old register on the same clock, so that it hangs on the built
# tree where it stands.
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
    if {[gated $net]} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $clock_pin disconnect
  $clock_pin connect $best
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

# PLACE AND ROUTE
# Only the new cells are placed, then the nets that changed are routed.
set result [eco_route_edits $bottom_layer $top_layer]
puts "eco: routed edits $result"

# REPAIR
# The new logic loads nets of the frozen design, so slew, capacitance and
# timing are repaired on the extracted wires. Frozen cells stay in place.
set hold_floor [expr {[info exists eco_hold_floor] ? $eco_hold_floor : 0}]
eco_repair $setup_margin $hold_floor $bottom_layer $top_layer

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
