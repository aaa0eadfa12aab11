source flow/common.tcl

# Each buffered net is judged alone: its placement buffers are removed, the
# net is estimated and checked where its cells stand, and the buffers are put
# back as they were, so that the next net sees the stage's own netlist.
set stage [expr {[info exists ::env(BUFFER_STAGE)] ? $::env(BUFFER_STAGE) : "7_detail_place"}]
load_stage $stage
set_routing_layers -signal $routing_layers
set block [ord::get_db_block]

# WIRE VALUES
# Empty keeps the platform's signal value, and a layer name prices every
# signal wire as that layer. A second set_wire_rc -layer in one session
# gave other slacks than the same call alone, so one session takes one layer.
set wire_layer [expr {[info exists ::env(BUFFER_WIRE_LAYER)] ? $::env(BUFFER_WIRE_LAYER) : ""}]
if {$wire_layer ne ""} {
  set_wire_rc -signal -layer $wire_layer
}
estimate_parasitics -placement
set start_wns [sta::worst_slack_cmd max]
set start_tns [total_negative_slack -max]
set start_insts [llength [$block getInsts]]

# NETS
set nets {}
set file [open $::env(BUFFER_NETS)]
set header [split [gets $file] ,]
set net_column [lsearch $header original_net]
set driver_column [lsearch $header driver]
set buffer_column [lsearch $header buffer_names]
set master_column [lsearch $header unplaced_driver_master]
while {[gets $file line] >= 0} {
  set fields [split $line ,]
  lappend nets [list [lindex $fields $net_column] [lindex $fields $driver_column] [lindex $fields $buffer_column] \
    [lindex $fields $master_column]]
}
close $file

proc driver_term {name} {
  if {[string first / $name] < 0} {
    return [list port [[ord::get_db_block] findBTerm $name]]
  }
  set inst [[ord::get_db_block] findInst [file dirname $name]]
  list pin [$inst findITerm [file tail $name]]
}

proc driver_slack {name} {
  if {[string first / $name] < 0} {
    set object [get_ports $name]
  } else {
    set object [get_pins $name]
  }
  set slack [get_property $object slack_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
    return ""
  }
  format %.1f $slack
}

proc worst_path {name} {
  set object [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  set path [lindex [find_timing_paths -path_delay max -through $object -group_path_count 1] 0]
  if {$path eq ""} {
    return {"" ""}
  }
  list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# Worst slack of each limit on the net's pins, from the check report.
proc limit_slacks {net} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -net [get_nets [$net getName]] -max_count 1 -digits 2
  }
  set slacks [dict create slew "" cap "" fanout ""]
  set section ""
  foreach line [split $text \n] {
    switch -glob -- $line {
      "max slew*" { set section slew }
      "max capacitance*" { set section cap }
      "max fanout*" { set section fanout }
    }
    if {$section ne "" && [regexp {^\S+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((VIOLATED|MET)\)} $line -> limit value slack]} {
      if {[dict get $slacks $section] eq ""} {
        dict set slacks $section $slack
      }
    }
  }
  return $slacks
}

proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return 0
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  format %.1f [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($units)}]
}

# SNAPSHOT AND RESTORE
# The snapshot keeps each buffer's master and place and every pin on the
# nets of its tree, by name, so that removal may keep either net's name.
proc snapshot {names} {
  set block [ord::get_db_block]
  set cells {}
  set nets {}
  foreach name $names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lappend cells [list $name [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] [$net getSigType]
      }
    }
  }
  set terms {}
  dict for {net type} $nets {
    set dbnet [$block findNet $net]
    foreach iterm [$dbnet getITerms] {
      lappend terms [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName] $net]
    }
    foreach bterm [$dbnet getBTerms] {
      lappend terms [list bterm [$bterm getName] "" $net]
    }
  }
  list $cells $nets $terms
}

proc restore {state} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign $state cells nets terms
  dict for {net type} $nets {
    if {[$block findNet $net] eq "NULL"} {
      set dbnet [odb::dbNet_create $block $net]
      $dbnet setSigType $type
    }
  }
  foreach cell $cells {
    lassign $cell name master x y orient status
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  foreach term $terms {
    lassign $term kind owner pin net
    set dbnet [$block findNet $net]
    if {$kind eq "iterm"} {
      set object [[$block findInst $owner] findITerm $pin]
    } else {
      set object [$block findBTerm $owner]
    }
    if {[$object getNet] ne $dbnet} {
      if {[$object getNet] ne "NULL"} {
        $object disconnect
      }
      $object connect $dbnet
    }
  }
  set wrong 0
  foreach term $terms {
    lassign $term kind owner pin net
    set object [expr {$kind eq "iterm" ? [[$block findInst $owner] findITerm $pin] : [$block findBTerm $owner]}]
    if {[$object getNet] eq "NULL" || [[$object getNet] getName] ne $net} {
      incr wrong
    }
  }
  return $wrong
}

# DRIVER SIZE
# Placement also resized drivers, down to sizes that the later stages may
# not use. With BUFFER_DRIVER_SIZE=unplaced the driver takes back its size
# from before placement while its buffers are out.
set unplaced_size [expr {[info exists ::env(BUFFER_DRIVER_SIZE)] && $::env(BUFFER_DRIVER_SIZE) eq "unplaced"}]

# EACH NET
set out [open $::env(BUFFER_OUT) w]
puts $out "original_net,wire_layer,driver,driver_master,buffers,removed,fanout,hpwl_um,slew_slack_ps,cap_slack_ps,fanout_slack,slack_buffered_ps,slack_unbuffered_ps,startpoint,endpoint,restore_errors"
foreach entry $nets {
  lassign $entry net driver names unplaced_master
  set names [lsearch -all -inline -not $names ""]
  set present [lmap name $names {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]

  # remove_buffers without a name strips every buffer of the design, so a
  # tree whose buffers are not all found is skipped.
  if {![llength $names] || [llength $present] != [llength $names]} {
    puts $out [join [list $net $wire_layer $driver "" [llength $names] 0 "" "" "" "" "" "" "" "" "" ""] ,]
    continue
  }
  set slack_buffered [driver_slack $driver]
  set state [snapshot $names]
  remove_buffers $names
  set removed [llength [lmap name $names {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]]
  lassign [driver_term $driver] kind term
  set dbnet [$term getNet]
  set placed_master ""
  if {$unplaced_size && $kind eq "pin" && $unplaced_master ne ""} {
    set driver_inst [$term getInst]
    if {[[$driver_inst getMaster] getName] ne $unplaced_master} {
      set placed_master [[$driver_inst getMaster] getName]
      replace_cell [$driver_inst getName] [get_lib_cells */$unplaced_master]
    }
  }
  estimate_parasitics -placement
  set slacks [limit_slacks $dbnet]
  set slack_unbuffered [driver_slack $driver]
  lassign [worst_path $driver] startpoint endpoint
  set fanout [expr {[llength [$dbnet getITerms]] + [llength [$dbnet getBTerms]] - 1}]
  set hpwl [half_perimeter $dbnet]
  set master [expr {$kind eq "pin" ? [[[$term getInst] getMaster] getName] : ""}]
  if {$placed_master ne ""} {
    replace_cell [$driver_inst getName] [get_lib_cells */$placed_master]
  }
  set errors [restore $state]
  puts $out [join [list $net $wire_layer $driver $master [llength $names] $removed $fanout $hpwl \
    [dict get $slacks slew] [dict get $slacks cap] [dict get $slacks fanout] \
    $slack_buffered $slack_unbuffered $startpoint $endpoint $errors] ,]
  flush $out
}
close $out

# RESTORED DESIGN
estimate_parasitics -placement
set end_wns [sta::worst_slack_cmd max]
set end_tns [total_negative_slack -max]
set end_insts [llength [$block getInsts]]
puts [format "placement_buffers: %d nets; wns %.2f ps, tns %.1f ps, %d cells before; wns %.2f ps, tns %.1f ps, %d cells after" \
  [llength $nets] [expr {$start_wns * 1e12}] $start_tns $start_insts [expr {$end_wns * 1e12}] $end_tns $end_insts]
if {($end_insts != $start_insts || abs($end_wns - $start_wns) > 1e-15 || abs($end_tns - $start_tns) > 0.01)} {
  error "placement_buffers: the design was not restored"
}
