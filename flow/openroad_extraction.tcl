# Both corners take the one SPEF, since the kit has one set of extraction
# rules. The SDC is read again because the port budgets follow the clock
# arrivals on the new wires.
proc read_openroad_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_constraints
  set_propagated_clock [all_clocks]
}

# OpenROAD extracts a written DEF in a process of its own
# (flow/parasitics.tcl), and the session then times on that SPEF.
proc extract_openroad {def spef} {
  set ::env(PARASITICS_DEF) $def
  set ::env(PARASITICS_OUT) $spef
  exec {*}$::env(EXTRACT) flow/parasitics.tcl > $::results/logs/[file rootname [file tail $spef]].log 2>@1
  puts "parasitics: $def extracted by OpenROAD to $spef"
  read_openroad_parasitics $spef
}
