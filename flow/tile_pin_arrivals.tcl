source flow/common.tcl
source flow/corners.tcl

# The earliest data at each tile input pin, counted from the mean clock
# arrival at the top's registers, which is where the tile's port budgets
# start. One corner a session, on the routed top's extraction.
set clock_tree_built 1
load_stage $::env(ARRIVAL_STAGE)
extract_routed
set block [ord::get_db_block]

set total 0.0
set count 0
foreach register [all_registers -clock clk_core -edge_triggered] {
  set inst [$block findInst [get_full_name $register]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
  set total [expr {$total + [get_property [get_pins [get_full_name $register]/CLK] arrival_min_rise]}]
  incr count
}
set mean [expr {$total / $count}]
puts [format "mean clk_core arrival at %d registers: %.1f ps" $count $mean]

set out [open $::env(ARRIVAL_OUT) w]
puts $out "pin,earliest_ps"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fjf_tile"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[string match */clk_core $name]} continue
    set pin [get_pins $name]
    set arrival [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    if {abs($arrival) > 1e6} continue
    puts $out [format "%s,%.1f" $name [expr {$arrival - $mean}]]
  }
}
close $out
