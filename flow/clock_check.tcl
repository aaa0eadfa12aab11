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
set mode [lindex [split [file tail $sdc] .] end-1]
set label "[file rootname [file tail $sdc]] $corner"
set skew_limit $::env(CLOCK_SKEW_LIMIT)

# SLEW LIMITS
# set_max_transition is wrapped while the SDC is read, so the check takes
# the clock-path limits that the SDC applied, with its conditions and
# variables. A clock without one fails the check.
set clock_path_limits {}
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -glob $args -*]
    lappend ::clock_path_limits [lindex $words 0] [lindex $words 1]
  }
  uplevel 1 [list ::sdc_set_max_transition {*}$args]
}
read_sdc $sdc
rename ::set_max_transition ""
rename ::sdc_set_max_transition ::set_max_transition

set slew_limits [dict create]
foreach {value objects} $clock_path_limits {
  foreach object $objects {
    set name [get_full_name $object]
    if {![dict exists $slew_limits $name] || $value < [dict get $slew_limits $name]} {
      dict set slew_limits $name $value
    }
  }
}
set unlimited {}
foreach clock [all_clocks] {
  if {![dict exists $slew_limits [get_full_name $clock]]} {
    lappend unlimited [get_full_name $clock]
  }
}
if {[llength $unlimited]} {
  puts "CLOCK CHECK FAILED: $sdc sets no clock-path slew limit (set_max_transition -clock_path) for [join $unlimited {, }]"
  exit 1
}

# EXTRACTED LAYOUT
# Skew and slew are judged on OpenROAD's extraction, which loads long clock
# nets as sign-off does. The router's own reads them lighter (a trunk input
# at 52.2 ps there read 58.5 ps in OpenROAD's), so it is only reported.
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_PARASITICS)

# CLOCK NETWORK
# The network is walked from each clock port through every cell that passes
# the clock on: buffers, inverters, clock gates and any other logic. It ends
# at sequential cells and blocks. A cell with no output on the net (a tie or
# a diode) is measured but is no sink.
set block [ord::get_db_block]
set pin_kind [dict create]
set pin_cell [dict create]
set pin_clock [dict create]
set sinks {}
set stops {}
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  foreach source [get_property $clock sources] {
    set nets [list [[$block findBTerm [get_full_name $source]] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$master isBlock]} {
          set kind macro
        } elseif {[string match ICG* [$master getName]]} {
          set kind gate
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
          set kind buffer
        } elseif {[$master isSequential]} {
          set kind register
        } else {
          set kind logic
        }
        dict set pin_kind $pin $kind
        dict set pin_cell $pin [$master getName]
        dict set pin_clock $pin $clock_name
        if {[$iterm isOutputSignal]} continue
        if {$kind in {macro register}} {
          lappend sinks $pin
          continue
        }
        set outputs {}
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend outputs $output
          }
        }
        if {![llength $outputs]} {
          lappend stops $pin
        }
        foreach output $outputs {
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

# The timer's own register clock pins must all lie on the walk, or the walk
# stopped early at some kind of cell.
set walked [dict create]
foreach pin [dict keys $pin_kind] {
  dict set walked [string map {\\ ""} $pin] 1
}
set missed {}
set timer_pins 0
foreach pin [all_registers -clock_pins] {
  incr timer_pins
  if {![dict exists $walked [get_full_name $pin]]} {
    lappend missed [get_full_name $pin]
  }
}
puts [format "clock check %s: walk reached %d clock pins, %d sinks and %d loose ends; the timer has %d register clock pins" \
  $label [dict size $pin_kind] [llength $sinks] [llength $stops] $timer_pins]
if {[llength $missed]} {
  puts "CLOCK CHECK FAILED: the walk misses [llength $missed] register clock pins that the timer clocks, such as [join [lrange $missed 0 9] {, }]"
  exit 1
}

# SKEW
# A level may name blocks whose own registers lie behind their clock pins
# (skew_excluded_masters). Their pins are left out here, and flat timing
# judges the skew through them.
set skew_sinks {}
foreach pin $sinks {
  if {[info exists skew_excluded_masters] && [dict get $pin_cell $pin] in $skew_excluded_masters} continue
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
puts [format "clock check %s: %d registers, skew %.1f ps from %s to %s (limit %s ps)" \
  $label [llength $skew_sinks] $skew [lindex $earliest 1] [lindex $latest 1] $skew_limit]

# SLEW
set csv $results/logs/clock_slew_${mode}_$corner.csv
file mkdir [file dirname $csv]
set stream [open $csv w]
puts $stream "pin,kind,cell,clock,slew_ps,limit_ps"
set over {}
set worst [dict create]
foreach pin [lsort [dict keys $pin_kind]] {
  set kind [dict get $pin_kind $pin]
  set clock [dict get $pin_clock $pin]
  set limit [dict get $slew_limits $clock]
  set slew [get_property [get_pins $pin] slew_max]
  if {$slew eq "" || $slew eq "INF"} {
    puts "CLOCK CHECK FAILED: $pin has no slew"
    exit 1
  }
  puts $stream [format "%s,%s,%s,%s,%.1f,%s" $pin $kind [dict get $pin_cell $pin] $clock $slew $limit]
  dict incr count $kind
  if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew $pin]
  }
  if {$slew > $limit} {
    lappend over [list $slew $pin $kind $limit]
  }
}
close $stream
foreach kind {buffer gate logic register macro} {
  if {![dict exists $worst $kind]} continue
  puts [format "clock check %s: %-8s %5d pins, worst slew %.1f ps at %s" \
    $label $kind [dict get $count $kind] {*}[dict get $worst $kind]]
}
puts "clock check $label: slew limits [join [lmap {clock limit} $slew_limits {string cat "$clock $limit ps"}] {, }], every pin in $csv"

# THE ROUTER'S EXTRACTION
set openroad_worst [lindex [lsort -real -decreasing -index 0 [dict values $worst]] 0]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set router_worst ""
foreach pin [dict keys $pin_kind] {
  set slew [get_property [get_pins $pin] slew_max]
  if {$router_worst eq "" || $slew > [lindex $router_worst 0]} {
    set router_worst [list $slew $pin]
  }
}
puts [format "clock check %s: worst clock pin slew %.1f ps at %s on OpenROAD's extraction, %.1f ps at %s on the router's" \
  $label {*}$openroad_worst {*}$router_worst]

set failed 0
if {$skew > $skew_limit} {
  puts "CLOCK CHECK FAILED: skew [format %.1f $skew] ps is over $skew_limit ps"
  set failed 1
}
if {[llength $over]} {
  set pins [expr {[llength $over] == 1 ? "pin" : "pins"}]
  puts "CLOCK CHECK FAILED: [llength $over] clock $pins over the slew limit, the worst:"
  foreach entry [lrange [lsort -decreasing -real -index 0 $over] 0 9] {
    lassign $entry slew pin kind limit
    puts [format "  %s (%s) %.1f ps over %s ps" $pin $kind $slew $limit]
  }
  set failed 1
}
exit $failed
