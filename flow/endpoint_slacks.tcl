source flow/common.tcl
source flow/corners.tcl

# One corner a session, with the stage's own estimate or the routed stage's
# extraction. Every register data pin, macro input and output port is
# written with its worst setup and hold slack.
set stage $::env(SLACK_STAGE)
set clock_tree_built [expr {$stage ni {6_global_place 7_detail_place 8_stitch}}]
load_stage $stage
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
switch $::env(SLACK_PARASITICS) {
  extracted { extract_routed }
  global_route { estimate_parasitics -global_routing }
  placement { estimate_parasitics -placement }
}

set endpoints [all_registers -data_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
      lappend endpoints [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set out [open $::env(SLACK_OUT) w]
puts $out "endpoint,setup_ps,hold_ps"
foreach pin $endpoints {
  puts $out "[get_full_name $pin],[get_property $pin slack_max],[get_property $pin slack_min]"
}
foreach port [all_outputs] {
  puts $out "[get_full_name $port],[get_property $port slack_max],[get_property $port slack_min]"
}
close $out
puts "endpoint slacks: [expr {[llength $endpoints] + [llength [all_outputs]]}] endpoints of $stage"
