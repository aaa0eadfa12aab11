source flow/common.tcl
source flow/corners.tcl

# One corner a session, as sign-off times it. The stage's own estimate, or
# the routed stage's extraction, stands for its parasitics.
set stage $::env(HOLD_STAGE)
set clock_tree_built 1
load_stage $stage
set_propagated_clock [all_clocks]
if {$::env(HOLD_PARASITICS) eq "extracted"} {
  extract_routed
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# HOLD CELLS
# Repair names its hold buffers hold*. A chain of them ends at the endpoint
# pins that it was built for, and starts at the net that feeds its first cell.
proc is_hold_cell {inst} {
  expr {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}
}

proc chain_head {inst} {
  while {1} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_hold_cell [$driver getInst]]} {
      return $inst
    }
    set inst [$driver getInst]
  }
}

proc chain_ends {inst} {
  set ends {}
  set cells {}
  set queue [list $inst]
  while {[llength $queue]} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend cells $cell
    set net [[$cell findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[is_hold_cell $load]} {
        lappend queue $load
      } else {
        lappend ends "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends [$bterm getName]
    }
  }
  list $cells $ends
}

proc min_arrival {pin} {
  set rise [get_property $pin arrival_min_rise]
  set fall [get_property $pin arrival_min_fall]
  expr {min($rise, $fall)}
}

# Each chain with its worst hold path: the startpoint, the endpoint, its
# slack and the delay that the chain adds, so that the slack before repair
# is the slack less that delay.
proc pin_master {name} {
  set inst [[ord::get_db_block] findInst [file dirname $name]]
  if {[string first / $name] < 0 || $inst eq "NULL"} {
    return port
  }
  [$inst getMaster] getName
}

set out [open $::env(HOLD_OUT) w]
puts $out "head,cells,sinks,startpoint,start_master,endpoint,end_master,slack_ps,chain_ps"
set heads {}
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} continue
  set head [chain_head $inst]
  if {[dict exists $heads [$head getName]]} continue
  dict set heads [$head getName] 1
  lassign [chain_ends $head] cells ends
  set worst ""
  foreach end $ends {
    set through [expr {[string first / $end] >= 0 ? [get_pins $end] : [get_ports $end]}]
    foreach path [find_timing_paths -path_delay min -through $through -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $path $end]
      }
    }
  }
  if {$worst eq ""} {
    puts $out [format "%s,%d,%d,,,,,," [$head getName] [llength $cells] [llength $ends]]
    continue
  }
  lassign $worst slack path end
  set start [get_full_name [get_property $path startpoint]]
  set finish [get_full_name [get_property $path endpoint]]
  set end_pin [expr {[string first / $end] >= 0 ? [get_pins $end] : [get_ports $end]}]
  set chain [expr {[min_arrival $end_pin] - [min_arrival [get_pins [$head getName]/A]]}]
  puts $out [format "%s,%d,%d,%s,%s,%s,%s,%.2f,%.2f" [$head getName] [llength $cells] [llength $ends] \
    $start [pin_master $start] $finish [pin_master $finish] $slack $chain]
}
close $out
puts "hold cells: [dict size $heads] chains written to $::env(HOLD_OUT)"
