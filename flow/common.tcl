set design $::env(DESIGN)
set results $::env(RESULT_DIR)
set reports $::env(RESULT_DIR)/reports
file mkdir $reports
set_thread_count $::env(THREADS)
source flow/$design/settings.tcl
# A speed grade's settings follow and change only what the grade needs.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source flow/$design/settings_$::env(GRADE).tcl
}

proc read_timing_views {} {
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc load_stage {name} {
  read_db $::results/$name.odb
  read_timing_views
  read_constraints
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

proc report_stage {name} {
  set file $::reports/$name.rpt
  report_design_area > $file
  report_worst_slack -max >> $file
  report_tns >> $file
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
}
