source flow/common.tcl
source flow/corners.tcl

# A routed level timed at SS against another set of constraints (a speed
# grade's), one session. Every failing endpoint's worst path goes to
# PATHS_OUT with its input pins, for scripts/grade_paths.py to sort by
# cause. Then two estimates of what cell flavour alone would give: the cells
# on those paths are swapped in this session only, first to the flavour of
# SWAP_FIRST, then to SWAP_SECOND, and each time the design is timed again.
# The database is never written.
set clock_tree_built 1
load_stage 13_final
foreach lef $::env(SWAP_LEFS) {
  read_lef $lef
}
foreach lib $::env(SWAP_LIBS) {
  read_liberty $lib
}
extract_routed

proc failing_paths {} {
  return [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
}

proc summary {label} {
  set worst [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]
  set tns [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  set count [llength [failing_paths]]
  puts "grade paths $label: worst setup $worst ps, tns $tns ps, $count failing endpoints"
}

summary "as built"
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 \
  -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 1 > $::env(PATHS_OUT)

# Standard cells on the data part of each failing path.
set cells [dict create]
foreach path_end [failing_paths] {
  foreach pin [[$path_end path] pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
}
# Clock tree cells keep their flavour: the what-if is about the data paths.
set clock_cells {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} { lappend clock_cells [[$driver getInst] getName] }
}
foreach name $clock_cells { dict unset cells $name }
puts "grade paths: [dict size $cells] cells on the failing paths"

proc swap_to {cells suffix} {
  set swapped 0
  dict for {name master} $cells {
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} continue
    if {$flavour eq $suffix} continue
    if {$suffix eq "L" && $flavour eq "SL"} continue
    set target ${base}_ASAP7_75t_$suffix
    if {[[ord::get_db] findMaster $target] eq "NULL"} continue
    replace_cell $name $target
    incr swapped
  }
  return $swapped
}

set swapped [swap_to $cells $::env(SWAP_FIRST)]
summary "with $swapped of those cells in $::env(SWAP_FIRST)"
set swapped [swap_to $cells $::env(SWAP_SECOND)]
summary "with $swapped of those cells in $::env(SWAP_SECOND)"
