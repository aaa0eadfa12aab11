set clock_tree_built 1
source flow/common.tcl
read_db $results/$::env(CHECK_STAGE).odb

# ONE CORNER AND MODE
set corner $::env(CHECK_CORNER)
set libraries [dict get {slow {CELL_LIBS MACRO_LIBS} fast {CELL_LIBS_FAST MACRO_LIBS_FAST}} $corner]
foreach variable $libraries {
  foreach lib $::env($variable) {
    read_liberty $lib
  }
}
set sdc $::env(CHECK_SDC)
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# SLEW LIMIT
# The clock slew limit is the SDC's set_max_transition -clock_path, if it has
# one, else the level's own limit from the make variable.
set slew_limit ""
set sdc_text [read [open $sdc]]
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_max_transition\s+(?:.*\s)?-clock_path\s} $line] &&
      [regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> value]} {
    set slew_limit $value
  }
}
if {$slew_limit eq "" && [info exists ::env(CLOCK_SLEW_LIMIT)]} {
  set slew_limit $::env(CLOCK_SLEW_LIMIT)
}
set skew_limit $::env(CLOCK_SKEW_LIMIT)

# CLOCK NETWORK
# The network is walked from each clock port through buffers, inverters and
# clock gates. Every other pin that it reaches is a register or macro clock pin.
set block [ord::get_db_block]
set tree_pins {}
set sinks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set nets [list [[$block findBTerm [get_full_name $source]] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        lappend tree_pins $pin
        if {[$iterm isOutputSignal]} continue
        set output [$inst findITerm GCLK]
        if {$output eq "NULL" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          set output [$inst findITerm Y]
        }
        if {$output eq "NULL"} {
          lappend sinks $pin
        } elseif {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
if {![llength $sinks]} {
  puts "CLOCK CHECK FAILED: no register is reached from the clock ports"
  exit 1
}

# SKEW
# A level may name blocks whose own registers lie behind their clock pins
# (skew_excluded_masters). Their pins are left out here, and flat timing
# judges the skew through them.
set skew_sinks {}
foreach pin $sinks {
  set master [[[$block findInst [string range $pin 0 [string last / $pin]-1]] getMaster] getName]
  if {[info exists skew_excluded_masters] && $master in $skew_excluded_masters} continue
  lappend skew_sinks $pin
}
set earliest ""
set latest ""
foreach pin $skew_sinks {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    puts "CLOCK CHECK FAILED: $pin has no clock arrival"
    exit 1
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival $pin]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival $pin]
  }
}
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

# SLEW
set worst_slew {0 none}
foreach pin [lsort -unique $tree_pins] {
  set slew [get_property [get_pins $pin] slew_max]
  if {$slew > [lindex $worst_slew 0]} {
    set worst_slew [list $slew $pin]
  }
}

set mode [file rootname [file tail $sdc]]
puts [format "clock check %s %s: %d registers, skew %.1f ps from %s to %s (limit %s ps)" \
  $mode $corner [llength $skew_sinks] $skew [lindex $earliest 1] [lindex $latest 1] $skew_limit]
puts [format "clock check %s %s: %d clock pins, worst slew %.1f ps at %s (limit %s)" \
  $mode $corner [llength [lsort -unique $tree_pins]] {*}$worst_slew \
  [expr {$slew_limit eq "" ? "none" : "$slew_limit ps"}]]
set failed 0
if {$skew > $skew_limit} {
  puts "CLOCK CHECK FAILED: skew [format %.1f $skew] ps is over $skew_limit ps"
  set failed 1
}
if {$slew_limit ne "" && [lindex $worst_slew 0] > $slew_limit} {
  puts "CLOCK CHECK FAILED: clock slew [format %.1f [lindex $worst_slew 0]] ps is over $slew_limit ps"
  set failed 1
}
exit $failed
