# SPARE CELLS
# Groups of spare cells for metal-only ECOs, placed FIXED before global
# placement (plan, Spare cells). Every input reads the group's TIELO cell
# and every output is open. The flops' clock pins are on the clock port's
# net, so the tree builder balances them with the registers. The TIEHI
# cell gives a later ECO a constant one.
set spare_group {
  flop  SDFHx1_ASAP7_75t_L  2
  nand  NAND2x1_ASAP7_75t_L 2
  nor   NOR2x1_ASAP7_75t_L  2
  and   AND2x2_ASAP7_75t_L  1
  or    OR2x2_ASAP7_75t_L   1
  xor   XOR2x1_ASAP7_75t_L  1
  xnor  XNOR2x1_ASAP7_75t_L 1
  ao    AO22x1_ASAP7_75t_L  2
  inv   INVx2_ASAP7_75t_L   2
  buf   BUFx4_ASAP7_75t_L   1
  tiehi TIEHIx1_ASAP7_75t_L 1
  tielo TIELOx1_ASAP7_75t_L 1
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($spare_halo * $dbu)}]

# AREAS
# The tile's standard-cell area is its core. The top's are the strips west
# and east of the tile cluster (the east one above the keep-out), the band
# south of it, and each placement region inside it. The channels hold the
# clock trunk, its crossings and the tiles' pins, so they get no group.
set blocks {}
set obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[[$inst getMaster] getName] eq $spare_cluster_master} {
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
if {![llength $blocks]} {
  set areas [list core $core_box]
} else {
  set cluster_x1 [tcl::mathfunc::min {*}[lmap box $blocks { lindex $box 0 }]]
  set cluster_y1 [tcl::mathfunc::min {*}[lmap box $blocks { lindex $box 1 }]]
  set cluster_x2 [tcl::mathfunc::max {*}[lmap box $blocks { lindex $box 2 }]]
  set east_floor [$core yMin]
  set south_end [$core xMax]
  foreach box $hard_blockages {
    lassign $box x1 y1 x2 y2
    if {$x2 > $cluster_x2} {
      set east_floor [expr {max($east_floor, $y2 + $halo)}]
    }
    if {$y1 < $cluster_y1} {
      set south_end [expr {min($south_end, $x1 - $halo)}]
    }
  }
  set west_end [expr {$cluster_x1 - $halo}]
  set areas [list \
    west [list [$core xMin] [$core yMin] $west_end [$core yMax]] \
    east [list [expr {$cluster_x2 + $halo}] $east_floor [$core xMax] [$core yMax]] \
    south [list $west_end [$core yMin] $south_end [expr {$cluster_y1 - $halo}]]]
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    if {[$box xMin] > $cluster_x1 && [$box xMax] < $cluster_x2 && [$box yMin] > $cluster_y1} {
      lappend areas [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# The level's own pins: the band inside each pin edge stays clear.
set pin_band [expr {round($spare_pin_clearance * $dbu)}]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    lappend obstacles [list [expr {[$box xMin] - $pin_band}] [expr {[$box yMin] - $pin_band}] \
      [expr {[$box xMax] + $pin_band}] [expr {[$box yMax] + $pin_band}]]
  }
}

# FREE SITES
# Occupied spans of each row: placed cells (taps), and the obstacles above.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [$site getWidth] [$row getName]]
}
set busy [dict create]
proc mark_busy {x1 y1 x2 y2} {
  foreach row $::rows {
    lassign $row row_x1 row_y1 row_x2 row_y2 orient site name
    if {$y2 <= $row_y1 || $y1 >= $row_y2 || $x2 <= $row_x1 || $x1 >= $row_x2} continue
    dict lappend ::busy $name [list $x1 $x2]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  mark_busy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach box $obstacles {
  mark_busy {*}$box
}

# The free place in a row nearest to x for a cell of the given width, as
# {cost x}, or {} where none is within reach.
proc nearest_free {row x width reach} {
  lassign $row row_x1 row_y1 row_x2 row_y2 orient site name
  set spans [lsort -integer -index 0 [expr {[dict exists $::busy $name] ? [dict get $::busy $name] : {}}]]
  set gaps {}
  set start $row_x1
  foreach span $spans {
    lassign $span x1 x2
    if {$x1 > $start} {
      lappend gaps [list $start $x1]
    }
    set start [expr {max($start, $x2)}]
  }
  if {$start < $row_x2} {
    lappend gaps [list $start $row_x2]
  }
  set best {}
  foreach gap $gaps {
    lassign $gap gap_x1 gap_x2
    set first [expr {$row_x1 + (($gap_x1 - $row_x1 + $site - 1) / $site) * $site}]
    set last [expr {$row_x1 + (($gap_x2 - $width - $row_x1) / $site) * $site}]
    if {$last < $first} continue
    set wanted [expr {$row_x1 + round(double($x - $width / 2 - $row_x1) / $site) * $site}]
    set place [expr {min(max($wanted, $first), $last)}]
    set cost [expr {abs($place + $width / 2 - $x)}]
    if {$cost <= $reach && ($best eq "" || $cost < [lindex $best 0])} {
      set best [list $cost $place]
    }
  }
  return $best
}

# GROUPS
# Each area is cut into the fewest equal cells no wider or taller than the
# pitch, and a group stands at the middle of each. Its cells go to the free
# places nearest that point, the widest first.
set pitch [expr {$spare_pitch * $dbu}]
set reach [expr {round($spare_group_reach * $dbu)}]
set clock_net [[$block findBTerm $spare_clock_port] getNet]
set members {}
foreach {role master count} $spare_group {
  for {set index 0} {$index < $count} {incr index} {
    lappend members [list $role$index [$db findMaster $master]]
  }
}
set members [lsort -command {apply {{a b} {
  expr {[[lindex $b 1] getWidth] - [[lindex $a 1] getWidth]}
}}} $members]

set list_file [open $results/spares.txt w]
puts $list_file "# group area column row site_x site_y instance master x y orient"
set total_area 0.0
set groups 0
foreach {area box} $areas {
  lassign $box x1 y1 x2 y2
  set columns [expr {max(1, int(ceil(($x2 - $x1) / $pitch)))}]
  set area_rows [expr {max(1, int(ceil(($y2 - $y1) / $pitch)))}]
  set region [$block findRegion $area]
  for {set column 0} {$column < $columns} {incr column} {
    for {set area_row 0} {$area_row < $area_rows} {incr area_row} {
      set site_x [expr {round($x1 + ($column + 0.5) * ($x2 - $x1) / $columns)}]
      set site_y [expr {round($y1 + ($area_row + 0.5) * ($y2 - $y1) / $area_rows)}]
      set group spare_${area}_${column}_${area_row}
      set low [odb::dbNet_create $block ${group}_low]
      foreach member $members {
        lassign $member name master
        set best {}
        foreach row $rows {
          set row_middle [expr {([lindex $row 1] + [lindex $row 3]) / 2}]
          set dy [expr {abs($row_middle - $site_y)}]
          if {$dy > $reach} continue
          set place [nearest_free $row $site_x [$master getWidth] $reach]
          if {$place eq ""} continue
          set cost [expr {[lindex $place 0] + $dy}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost [lindex $place 1] $row]
          }
        }
        if {$best eq ""} {
          error "spares: no free place for ${group}_$name within $spare_group_reach um of its site"
        }
        lassign $best cost x row
        set inst [odb::dbInst_create $block $master ${group}_$name]
        $inst setOrient [lindex $row 4]
        $inst setLocation $x [lindex $row 1]
        $inst setPlacementStatus FIRM
        if {$region ne "NULL"} {
          set region_box [lindex [$region getBoundaries] 0]
          if {$x >= [$region_box xMin] && $x + [$master getWidth] <= [$region_box xMax] &&
              [lindex $row 1] >= [$region_box yMin] && [lindex $row 3] <= [$region_box yMax]} {
            [$block findGroup $area] addInst $inst
          }
        }
        mark_busy $x [lindex $row 1] [expr {$x + [$master getWidth]}] [lindex $row 3]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
          set iterm [$inst findITerm [$mterm getName]]
          if {[$mterm getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $low
          }
        }
        if {[string match tielo* $name]} {
          [$inst findITerm L] connect $low
        }
        # A held flop stops the tree builder, so the flops are held once
        # the tree is built.
        if {![string match flop* $name]} {
          $inst setDoNotTouch 1
        }
        set area_um2 [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set total_area [expr {$total_area + $area_um2}]
        puts $list_file [format "%s %s %d %d %.3f %.3f %s %s %.3f %.3f %s" $group $area $column $area_row \
          [expr {$site_x / double($dbu)}] [expr {$site_y / double($dbu)}] ${group}_$name [$master getName] \
          [expr {$x / double($dbu)}] [expr {[lindex $row 1] / double($dbu)}] [lindex $row 4]]
      }
      $low setDoNotTouch 1
      incr groups
    }
  }
}
close $list_file
global_connect
puts [format "spares: %d groups of %d cells, %.2f um2" $groups [llength $members] $total_area]
