set clock_tree_built 1
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_DIR)
file mkdir $reports
set_thread_count $::env(THREADS)

# NETLISTS
# The tile comes in as its routed netlist, so every copy is timed through
# its own cells and wires. The hierarchy is kept for the per-copy parasitics
# and for the tile pins that the paths are reported through.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(FLAT_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(FLAT_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pyramid_fjf -hier

set tiles {}
foreach cell [get_cells *] {
  # Linking keeps u_tile0 as fjf_tile and gives the other copies names of
  # their own (fjf_tile_u_tile1 and so on).
  if {[string match fjf_tile* [get_property $cell ref_name]]} {
    lappend tiles [get_full_name $cell]
  }
}
set tiles [lsort -dictionary $tiles]
if {![llength $tiles]} {
  puts "FLAT TIMING FAILED: no fjf_tile instance in $::env(TOP_NETLIST)"
  exit 1
}

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}

# CONSTRAINTS
# The top's SDC of the mode is read once the wires are in, because it takes
# the port budgets from the mean register clock arrival. The tile's tower
# buffer has only a typical view and is derated as in the tile's own SDC.
read_sdc $::env(SDC)
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_propagated_clock [all_clocks]

# PATHS ACROSS THE TILE PINS
# In func the stall path runs from the stall flop through each tile's stall
# pin to its clock-gate enables, and the broadcast paths from the launch
# registers through the tile's list, load and threshold pins to its L3
# registers. Both are checked for setup and hold at each corner.
# In shift each tile's chains enter from the top's scan_in ports and leave
# to its scan_out ports through the top's buffers, with no top flop between.
# Setup is checked at SS and hold at FF.
set checks {setup max hold min}
if {$mode eq "shift"} {
  set checks [dict get {slow {setup max} fast {hold min}} $corner]
}
set failed {}
set summary [open $reports/flat_${mode}_$corner.rpt w]
puts $summary [format "%-8s %-10s %-5s %9s  %s" instance path check "slack ps" "start -> end"]
foreach tile $tiles {
  if {$mode eq "shift"} {
    set groups [list scan_in [get_pins $tile/scan_in*] scan_out [get_pins $tile/scan_out*]]
  } else {
    set groups [list \
      stall [get_pins $tile/stall] \
      broadcast [get_pins [list $tile/list_* $tile/load_* $tile/threshold*]]]
  }
  foreach {name pins} $groups {
    foreach {check delay} $checks {
      set path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
      if {![llength $path]} {
        puts "FLAT TIMING FAILED: no $name path through $tile"
        lappend failed "$tile $name"
        continue
      }
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts $summary [format "%-8s %-10s %-5s %9.1f  %s -> %s" $tile $name $check $slack $start $end]
      puts [format "flat timing %s %s: %s %s %s slack %.1f ps" $mode $corner $tile $name $check $slack]
      if {$slack < 0} {
        lappend failed "$tile $name $check [format %.1f $slack] ps"
      }
    }
  }
}

# SKEW ACROSS THE HIERARCHY
# Every flop of clk_core counts, in the top and in each tile. SRAM clock
# pins are listed apart. Shift runs the same tree, so only func is judged.
if {$mode eq "func"} {
  set earliest ""
  set latest ""
  set flops 0
  set macro_arrivals {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set name [get_full_name $pin]
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macro_arrivals $arrival
      continue
    }
    incr flops
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $name]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $name]
    }
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set skew_limit $::env(CLOCK_SKEW_LIMIT)
  set line [format "flat timing %s: clk_core skew %.1f ps over %d flops, from %s (%.1f ps) to %s (%.1f ps), limit %s ps" \
    $corner $skew $flops [lindex $earliest 1] [lindex $earliest 0] \
    [lindex $latest 1] [lindex $latest 0] $skew_limit]
  puts $line
  puts $summary "\n$line"
  if {[llength $macro_arrivals]} {
    set line [format "flat timing %s: %d SRAM clock pins from %.1f to %.1f ps" $corner [llength $macro_arrivals] \
      [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
    puts $line
    puts $summary $line
  }
  if {$skew > $skew_limit} {
    lappend failed [format "skew %.1f ps" $skew]
  }
}
close $summary

# WORST PATHS IN FULL
set through [dict get {func stall shift scan_in*} $mode]
foreach tile [list [lindex $tiles 0] [lindex $tiles end]] {
  foreach {check delay} $checks {
    report_checks -through [get_pins $tile/$through] -path_delay $delay -format full_clock_expanded \
      -digits 1 >> $reports/flat_${mode}_${corner}_paths.rpt
  }
}

if {[llength $failed]} {
  puts "FLAT TIMING FAILED: $mode $corner: [join $failed {; }]"
  exit 1
}
if {$mode eq "func"} {
  puts "flat timing func $corner: every stall and broadcast path met, skew within the limit"
} else {
  puts "flat timing shift $corner: every scan path across the tile pins met"
}
