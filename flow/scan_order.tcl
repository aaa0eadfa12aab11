# SCAN ORDER BY CLOCK LEAF
# Chains are stitched by location before the clock tree exists. Once it is
# built, each chain keeps its flops but takes them leaf by leaf, in the order
# in which the chain first reached each leaf. A shift path between two flops
# of one leaf sees no skew. On release 1.1 every scan hold chain of the tile,
# and all but 5 of the top's 1,455, sat on a path between two leaves.
proc order_chains_by_leaf {stitched_file chains_file} {
  set block [ord::get_db_block]
  set chains {}
  set file [open $stitched_file]
  foreach line [split [string trim [read $file]] \n] {
    if {[regexp {^chain (\d+) clock (\S+) length \d+$} $line -> chain clock]} {
      dict set chains $chain [list $clock {}]
      continue
    }
    set names [lindex [dict get $chains $chain] 1]
    dict set chains $chain [list $clock [linsert $names end [string trim $line]]]
  }
  close $file

  set report [open $chains_file w]
  dict for {chain entry} $chains {
    lassign $entry clock names
    set flops [lmap name $names { $block findInst $name }]
    if {"NULL" in $flops} {
      error "chain $chain names a flop that the layout does not hold"
    }

    # LEAVES IN CHAIN ORDER
    set leaves {}
    foreach flop $flops {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set ordered [concat {*}[dict values $leaves]]

    # The chain's end: the scan_out gate or buffer, reached from the last
    # flop's output through buffers that repair put between them for the
    # scan path alone. A buffer that also drives logic stays where it is,
    # and the pin that it drives on the scan path moves instead.
    set end ""
    foreach name [list scan_out_gate_$chain scan_out_buffer_$chain] {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        set end [$inst findITerm A]
        break
      }
    }
    if {$end eq ""} {
      error "chain $chain ends on no scan_out gate or buffer"
    }
    set last_net [[[lindex $flops end] findITerm QN] getNet]
    while {[$end getNet] ne $last_net} {
      set net [$end getNet]
      set driver [[$net getFirstOutput] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        error "chain $chain reaches [[$end getInst] getName] through [$driver getName], not from its last flop"
      }
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} break
      set end [$driver findITerm A]
    }

    # RESTITCH
    set previous [[[lindex $flops 0] findITerm SI] getNet]
    foreach flop $ordered {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    $end disconnect
    $end connect $previous

    puts $report "chain $chain clock $clock length [llength $ordered]"
    foreach flop $ordered {
      puts $report "  [$flop getName]"
    }
    puts "scan chain $chain: [llength $ordered] flops on [dict size $leaves] clock leaves"
  }
  close $report
}
