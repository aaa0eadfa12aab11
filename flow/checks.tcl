source flow/common.tcl
load_stage $::env(CHECK_STAGE)
estimate_parasitics -placement
set failures {}

# CONSTRAINTS
with_output_to_variable setup_report { check_setup -verbose }
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  lappend failures "constraints leave paths untimed"
}

# MACROS
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $macros {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend macros $name $box
}
check_placement -verbose

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

if {[info exists ::env(CHECK_HOOK)]} {
  source $::env(CHECK_HOOK)
}

foreach failure $failures {
  puts "CHECK FAILED: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "checks passed: $::env(CHECK_STAGE)"
