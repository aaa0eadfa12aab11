source flow/common.tcl
source flow/corners.tcl
load_corners 7_detail_place

set db [ord::get_db]
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# CLOCK OF EACH FLOP
# A flop's clock is the input port that its clock net leads back to, through
# clock gates and buffers. No chain mixes clocks, so no lockup latch is needed.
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

# ORDER BY LOCATION
# Flops are taken row by row, left to right on even rows and right to left on
# odd ones, so neighbours in a chain are neighbours on the die. A level with
# blocks across its rows names the regions whose east edges cut the die into
# stripes (scan_stripe_regions). The chain then runs up the first stripe and
# down the next, so that no link crosses a block.
set stripe_edges {}
if {[info exists scan_stripe_regions]} {
  foreach name $scan_stripe_regions {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
      error "scan stripe region $name is not in the floorplan"
    }
    lappend stripe_edges [[lindex [$region getBoundaries] 0] xMax]
  }
}
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm QN] eq "NULL"} continue
  if {[string match spare_* [$inst getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set stripe 0
  foreach edge $stripe_edges {
    if {$x >= $edge} {
      incr stripe
    }
  }
  set row [expr {$y / $row_height}]
  if {$stripe % 2} {
    set row [expr {-$row}]
  }
  if {$row % 2} {
    set x [expr {-$x}]
  }
  dict lappend flops $clock [list $row $x $inst $stripe]
}
foreach clock [dict keys $flops] {
  if {$clock ni $scan_chain_clocks} {
    error "[llength [dict get $flops $clock]] scan flops on clock '$clock' have no chain"
  }
}

# STITCH
# The clock tree stage orders each chain again by clock leaf and writes the
# final order to scan_chains.txt.
set chain_report [open $results/scan_chains_stitched.txt w]
set port_buffer_master [$db findMaster $scan_out_buffer]
foreach clock [lsort -unique $scan_chain_clocks] {
  set chains [lsearch -all $scan_chain_clocks $clock]
  if {![dict exists $flops $clock]} {
    error "chains [join $chains ,] are on clock $clock, which clocks no scan flop"
  }
  set ordered [lsort -integer -index 3 [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]]]
  set total [llength $ordered]
  set count [llength $chains]

  set index 0
  foreach chain $chains {
    set first [expr {$total * $index / $count}]
    set last [expr {$total * ($index + 1) / $count - 1}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "chain $chain has no scan_in\[$chain\] or scan_out\[$chain\] port"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }

    puts $chain_report "chain $chain clock $clock length [expr {$last - $first + 1}]"
    foreach entry [lrange $ordered $first $last] {
      set flop [lindex $entry 2]
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $previous
      }
      puts $chain_report "  [$flop getName]"
    }

    # A level may gate each chain's end with scan_en (scan_out_gate), so that
    # scan_out stays low in functional mode, where the last flop of a chain
    # may hold no reset value.
    if {[info exists scan_out_gate]} {
      set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] scan_out_gate_$chain]
      set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
      [$gate findITerm A] connect $previous
      [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
      [$gate findITerm Y] connect $gated
      set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
      $gate setLocation [$pin_box xMin] [$pin_box yMin]
      $gate setPlacementStatus PLACED
      set previous $gated
    }

    # The RTL drives scan_out low through a port buffer. The buffer now takes
    # the chain's last flop instead of the tie cell.
    set port_net [$scan_out getNet]
    set driver NULL
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer_input [[$driver getInst] findITerm A]
      $buffer_input disconnect
      $buffer_input connect $previous
    } else {
      if {$driver ne "NULL"} {
        $driver disconnect
      }
      set buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$chain]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $port_net
      set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
      $buffer setLocation [$pin_box xMin] [$pin_box yMin]
      $buffer setPlacementStatus PLACED
    }
    puts "scan chain $chain: $clock, [expr {$last - $first + 1}] flops"
    incr index
  }
}
close $chain_report

# UNUSED TIE CELLS
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set unused 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
      set unused 0
    }
  }
  if {$unused} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

# PORT BUFFERS
# Every input port gets a buffer of its own, since some of them (the valids,
# scan_en and stall) meet logic straight after the pin. The buffer also adds
# delay to input paths, whose budget starts at 0 ps for hold.
set_routing_layers -signal $routing_layers
set_dont_use $::env(DONT_USE)
buffer_ports -inputs

# SCAN ENABLE
# scan_en reaches every flop and clock gate. Repair keeps it a buffer tree.
estimate_parasitics -placement
repair_design
set scan_enable [[$block findBTerm scan_en] getNet]
puts "scan_en port drives [llength [$scan_enable getITerms]] pins"

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners 8_stitch

save_stage 8_stitch
