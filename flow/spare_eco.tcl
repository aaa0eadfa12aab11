set clock_tree_built 1
source flow/common.tcl
source flow/corners.tcl
source flow/openroad_extraction.tcl

# START
# The final database of the frozen top, fill included. Nothing is placed,
# sized or removed here: the change takes spare cells by their pins and is
# wired on the signal layers.
read_db $::env(START_DB)
read_corner_views
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
lassign [split $routing_layers -] bottom_layer top_layer
set block [ord::get_db_block]
source $::env(ECO_RECIPE)

proc fail {message} {
  puts "spare eco: $message"
  exit 1
}

proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Each net's pins, to find the nets whose wires the change invalidates.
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

set instances_before {}
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [net_pins]

# SPARE GROUPS
# A group is free when every cell of it is still held: inputs on the
# group's tie net and outputs without a load.
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\w+_\d+_\d+)_([a-z]+\d+)$} [$inst getName] -> group role]} continue
  dict set groups $group roles $role $inst
}
proc group_free {group} {
  set low [[ord::get_db_block] findNet spare_${group}_low]
  if {$low eq "NULL"} {
    return 0
  }
  dict for {role inst} [dict get $::groups $group roles] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "CLK"} continue
      if {[$iterm isInputSignal] && $net ne $low} {
        return 0
      }
      if {[$iterm isOutputSignal] && $net ne $low && [llength [$net getITerms]] > 1} {
        return 0
      }
    }
  }
  return 1
}

# The group's site: the middle of its cells.
proc group_site {group} {
  set xs {}
  set ys {}
  dict for {role inst} [dict get $::groups $group roles] {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# SIGNALS
# A register's value is taken where its buffer tree, which starts at the
# register's QN, passes nearest to the group with the value's polarity.
proc register_nets {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "register $name is not in the layout"
  }
  set found {}
  set todo [list [list [[$inst findITerm QN] getNet] 1]]
  while {[llength $todo] > 0} {
    lassign [lindex $todo 0] net inverted
    set todo [lrange $todo 1 end]
    lappend found $net $inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {![regexp {^(BUF|HB|INV)} $master]} continue
      set next [[output_iterm $load] getNet]
      if {$next eq "NULL"} continue
      lappend todo [list $next [expr {[string match INV* $master] ? !$inverted : $inverted}]]
    }
  }
  return $found
}

proc net_nearest {net point} {
  set best {}
  foreach iterm [$net getITerms] {
    set d [distance [iterm_point $iterm] $point]
    if {$best eq {} || $d < $best} {
      set best $d
    }
  }
  return $best
}

proc signal_net {name group} {
  set site [group_site $group]
  set entry [dict get $::eco_signals $name]
  switch [lindex $entry 0] {
    pin {
      lassign $entry kind cell pin
      set inst [[ord::get_db_block] findInst $cell]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        fail "signal $name: $cell/$pin is not a connected pin of the layout"
      }
      set net [[$inst findITerm $pin] getNet]
      return [list $net [net_nearest $net $site]]
    }
    register {
      set best {}
      foreach {net inverted} [register_nets [lindex $entry 1]] {
        if {$inverted} continue
        set d [net_nearest $net $site]
        if {$best eq {} || $d < [lindex $best 1]} {
          set best [list $net $d]
        }
      }
      if {$best eq {}} {
        fail "signal $name: no net of [lindex $entry 1]'s tree carries its value"
      }
      return $best
    }
  }
  fail "signal $name: unknown kind [lindex $entry 0]"
}

# THE NEAREST FREE GROUP
# A group serves if it is free and holds every role of the change. Its cost
# is the wire to the signals that it takes and to the pins that it drives.
set roles [dict keys $eco_gates]
set choice {}
foreach group [lsort [dict keys $groups]] {
  set missing [lmap role $roles {expr {[dict exists $groups $group roles $role] ? [continue] : $role}}]
  if {[llength $missing] > 0 || ![group_free $group]} continue
  set cost 0.0
  foreach name [dict keys $eco_signals] {
    set cost [expr {$cost + [lindex [signal_net $name $group] 1]}]
  }
  foreach {cell pin signal} $eco_loads {
    set cost [expr {$cost + [distance [iterm_point [[$block findInst $cell] findITerm $pin]] [group_site $group]]}]
  }
  lappend choice [list $group $cost]
}
if {[llength $choice] == 0} {
  fail "no free group holds the roles $roles"
}
set choice [lsort -real -index 1 $choice]
foreach entry [lrange $choice 0 2] {
  puts [format "spare eco: group %s, %.1f um to the signals and loads" {*}$entry]
}
set group [lindex $choice 0 0]
puts "spare eco: the change takes group $group"

# NETS OF THE CHANGE
global_route -start_incremental
set low [$block findNet spare_${group}_low]
set signal_nets [dict create zero $low]
set report [open $results/eco.rpt w]
puts $report "group $group"
foreach name [dict keys $eco_signals] {
  lassign [signal_net $name $group] net d
  dict set signal_nets $name $net
  puts $report [format "signal %s net %s nearest pin %.1f um" $name [$net getName] $d]
}
# A new net for each new signal, and the group's TIEHI gets a net when the
# change first takes a constant one.
proc change_net {name} {
  if {[dict exists $::signal_nets $name]} {
    return [dict get $::signal_nets $name]
  }
  set block [ord::get_db_block]
  if {$name eq "one"} {
    set tiehi [dict get $::groups $::group roles tiehi0]
    set net [odb::dbNet_create $block spare_${::group}_high]
    $tiehi setDoNotTouch 0
    [$tiehi findITerm H] connect $net
    $tiehi setDoNotTouch 1
  } else {
    set net [odb::dbNet_create $block eco_$name]
  }
  dict set ::signal_nets $name $net
  return $net
}

# EDITS
# dont_touch on a cell or net is lifted for the one connection and set again.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  if {$old eq $net} return
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

dict for {role pins} $eco_gates {
  set inst [dict get $groups $group roles $role]
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    reconnect $iterm [change_net $name]
  }
  set place [lmap value [$inst getLocation] {format %.3f [microns $value]}]
  puts $report "cell [$inst getName] [[$inst getMaster] getName] at $place: [join $pins { }]"
}
foreach {cell pin name} $eco_loads {
  set iterm [[$block findInst $cell] findITerm $pin]
  set old [$iterm getNet]
  reconnect $iterm [change_net $name]
  puts $report "load $cell/$pin leaves [$old getName] for eco_$name"
}

# SCAN
# Each spare flop that the change takes joins the clk_core chain that passes
# nearest: between two neighbours A and B, it takes B's scan input net (A's
# output, through any hold buffer) and B's scan enable, and B shifts from the
# flop's output.
set chains {}
set file [open $::env(START_CHAINS)]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> chain clock length]} {
    dict set chains $chain [dict create clock $clock flops {}]
  } elseif {[string trim $line] ne ""} {
    dict with chains $chain {
      lappend flops [string map {\\ {}} [string trim $line]]
    }
  }
}
close $file
foreach role $eco_scan_flops {
  set flop [dict get $groups $group roles $role]
  set site [iterm_point [$flop findITerm CLK]]
  set best {}
  dict for {chain entry} $chains {
    if {[dict get $entry clock] ne "clk_core"} continue
    set flops [dict get $entry flops]
    for {set index 0} {$index + 1 < [llength $flops]} {incr index} {
      set a [$block findInst [lindex $flops $index]]
      set b [$block findInst [lindex $flops $index+1]]
      set d [expr {[distance [iterm_point [$a findITerm QN]] $site] + [distance $site [iterm_point [$b findITerm SI]]]}]
      if {$best eq {} || $d < [lindex $best 2]} {
        set best [list $chain $index $d]
      }
    }
  }
  lassign $best chain index d
  set flops [dict get $chains $chain flops]
  set next [$block findInst [lindex $flops $index+1]]
  set scan_in [[$next findITerm SI] getNet]
  set scan_enable [[$next findITerm SE] getNet]
  set output [[$flop findITerm QN] getNet]
  reconnect [$flop findITerm SI] $scan_in
  reconnect [$flop findITerm SE] $scan_enable
  reconnect [$next findITerm SI] $output
  dict set chains $chain flops [linsert $flops $index+1 [$flop getName]]
  puts $report [format "scan chain %d: %s between %s and %s, %.1f um of link" $chain [$flop getName] \
    [lindex $flops $index] [lindex $flops $index+1] $d]
}
set file [open $results/scan_chains.txt w]
dict for {chain entry} $chains {
  set flops [dict get $entry flops]
  puts $file "chain $chain clock [dict get $entry clock] length [llength $flops]"
  foreach name $flops {
    puts $file "  [string map {\[ \\\[ \] \\\]} $name]"
  }
}
close $file

# ROUTING
# Only the nets whose pins changed lose their wires; every other wire stays.
set rerouted {}
dict for {name entries} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $entries} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
puts $report "nets routed: [llength $rerouted]: [join $rerouted { }]"
puts "spare eco: [llength $rerouted] nets are routed: [join $rerouted {, }]"
global_route -end_incremental
detailed_route -output_drc $reports/spare_eco_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# FROZEN CELLS
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name] ||
      [dict get $instances_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "spare eco: $name is new, moved or resized"
    incr moved
  }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $instances_before]} {
  fail "the change added, moved or resized cells"
}
close $report

# The spares in use with each pin's net, for the spare check and the list.
set file [open $results/spares_in_use.txt w]
dict for {role pins} $eco_gates {
  set inst [dict get $groups $group roles $role]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    puts $file "[$inst getName] [[$iterm getMTerm] getName] [$net getName]"
  }
}
close $file

# DATABASE, DEF AND NETLIST
save_stage 13_final
write_def $results/final.def
write_verilog -remove_cells $netlist_removed_cells $results/final.v

# PARASITICS AND TIMING
extract_routed
write_spef $results/final.spef
report_corners 13_final_router
extract_openroad $results/final.def $results/final_openroad.spef
report_corners 13_final

# The new nets' paths at SS (setup) and FF (hold), on OpenROAD's extraction.
set new_pins {}
foreach role [dict keys $eco_gates] {
  set inst [dict get $groups $group roles $role]
  lappend new_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
}
set paths $reports/spare_eco_paths.rpt
report_checks -through [concat {*}$new_pins] -path_delay max -corner slow -group_path_count 8 \
  -fields {slew cap} -digits 1 > $paths
report_checks -through [concat {*}$new_pins] -path_delay min -corner fast -group_path_count 8 \
  -fields {slew cap} -digits 1 >> $paths
set file [open $reports/spare_eco_nets.txt w]
puts $file "net setup_ss_ps hold_ff_ps"
foreach name $rerouted {
  set slacks {}
  foreach {kind corner} {max slow min fast} {
    set path [lindex [find_timing_paths -through [get_nets $name] -path_delay $kind -corner $corner] 0]
    lappend slacks [expr {$path eq "" ? "untimed" : [format %.1f [get_property $path slack]]}]
  }
  puts $file "$name [join $slacks { }]"
}
close $file
foreach {kind corner} {max slow min fast} {
  set worst [sta::worst_slack_scene [sta::find_scene $corner] $kind]
  set path [lindex [find_timing_paths -through [concat {*}$new_pins] -path_delay $kind -corner $corner] 0]
  puts [format "spare eco: new paths %s at %s: %.1f ps, to %s (design %.1f ps)" $kind $corner \
    [get_property $path slack] [get_full_name [get_property $path endpoint]] [expr {$worst * 1e12}]]
}
