# Stages from scan stitching on time the slow and the fast corner in one
# session, so repair sees setup at SS and hold at FF together.
proc read_corner_views {} {
  define_corners slow fast
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(CELL_LIBS_FAST) $::env(MACRO_LIBS_FAST)] {
    read_liberty -corner fast $lib
  }
}

# Behind the tree the SDC is read with ::clock_tree_built set, which moves the
# port budgets onto the mean register clock arrival.
proc load_corners {name} {
  read_db $::results/$name.odb
  read_corner_views
  read_constraints
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc report_corners {name} {
  set file $::reports/$name.rpt
  report_design_area > $file
  set summary [open $file a]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [format %.1f [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
    set tns [format %.1f [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
    set hold [format %.1f [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
    puts "timing $name $corner: setup $setup ps, tns $tns ps, hold $hold ps"
    puts $summary "corner $corner: setup $setup ps, tns $tns ps, hold $hold ps"
  }
  close $summary
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -digits 1 >> $file
}

# The port budgets count from the mean register clock arrival, which the SDC
# takes when it is read. It is read again once the wires are extracted, as
# sign-off does.
proc extract_routed {} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  read_constraints
  set_propagated_clock [all_clocks]
}
