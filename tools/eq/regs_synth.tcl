set results $::env(RESULT_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(CELL_LIBS) {
  read_liberty $lib
}

# RTL
# Registers keep their names and polarity, so the proof can pair them one to
# one with the golden copy's.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top fjf_regs -include rtl -ignore_assertions {*}$::env(FILES)

# BUILD
synthesize -stages $results/stages
write_netlist $results/net.v
report_self_check
