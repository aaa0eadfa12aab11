set design $::env(DESIGN)
set results $::env(RESULT_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# Cell libraries come first, since the first sets the time unit (ps).
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# RTL
# Registers keep their names and polarity, and constant or equal registers
# stay, so sign-off can pair every register of the RTL with a flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
foreach box $::env(BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $design -include rtl {*}$::env(RTL_FILES)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC)

# BUILD
synthesize -stages $results/synth_stages
write_netlist $results/synth.v

# REPORTS
report_results > $results/synth_results.rpt
report_cell_usage -flat > $results/synth_cells.rpt
report_checks -path_count 5 > $results/synth_paths.rpt
report_self_check > $results/synth_self_check.rpt
