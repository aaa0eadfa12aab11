source flow/common.tcl
load_stage $::env(NETLIST_STAGE)

# Taps carry no logic, and the equivalence check has no model for them.
write_verilog -remove_cells {TAPCELL*} $results/$::env(NETLIST_STAGE).v
