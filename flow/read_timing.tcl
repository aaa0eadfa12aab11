set design $::env(BLOCK)
set corner $::env(READ_CORNER)
set work $::env(READ_DIR)
file mkdir $work

# CHIP
# The chip around the block is the block alone, its pins wired to chip ports
# of the same names, as the Liberty view lists them.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(BLOCK_LEF)
foreach lib $::env(CELL_LIBS) {
  read_liberty $lib
}
read_liberty $::env(BLOCK_LIB)
set cell [get_lib_cells */$design]
if {[llength $cell] != 1} {
  puts "READ TIMING FAILED: $::env(BLOCK_LIB) has no cell $design"
  exit 1
}
set widths {}
set directions {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  set bit -1
  regexp {^(\w+)\[(\d+)\]$} $name -> name bit
  if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
    dict set widths $name [expr {$bit + 1}]
  }
  dict set directions $name [get_property $pin direction]
}
set ports {}
set connections {}
dict for {name width} $widths {
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend ports "  [dict get $directions $name] $range$name"
  lappend connections "    .$name\($name\)"
}
set netlist $work/fjf_chip.v
set file [open $netlist w]
puts $file "module fjf_chip (\n[join [dict keys $widths] {, }]\n);"
puts $file "[join $ports ";\n"];"
puts $file "  $design u_block (\n[join $connections ",\n"]\n  );\nendmodule"
close $file
read_verilog $netlist
link_design fjf_chip

# INSERTION DELAY
# The chip balances its registers to the middle of the block's clock tree
# path, from the Liberty view, as the top does for its tiles.
proc clock_tree_middle {library pin} {
  set text [read [open $library]]
  set start [string first "pin(\"$pin\")" $text]
  set next [string first "pin(" $text [expr {$start + 1}]]
  set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)}
  set found {}
  foreach kind {min max} {
    set matched [regexp -start $start -indices [string map [list KIND $kind] $pattern] $text -> value]
    if {$start < 0 || !$matched || ($next > 0 && [lindex $value 0] > $next)} {
      return ""
    }
    lappend found [string range $text {*}$value]
  }
  expr {([lindex $found 0] + [lindex $found 1]) / 2.0}
}
foreach {variable pin} {core_insertion clk_core cfg_insertion clk_cfg} {
  set $variable [clock_tree_middle $::env(BLOCK_LIB) $pin]
  if {[set $variable] eq ""} {
    puts "READ TIMING FAILED: $::env(BLOCK_LIB) gives no clock tree path for $pin"
    exit 1
  }
  puts [format "read timing %s: %s insertion delay %.1f ps (middle of the clock tree path)" $corner $pin [set $variable]]
}

# BUDGETS
read_sdc $::env(SDC)

# SLACK BY INTERFACE
# Every budgeted port must meet setup and hold. A port that no path reaches
# has no slack and fails, unless it is one of the unread address bits: the
# register map is word addressed, so address bits 1:0 reach no register.
set interfaces {
  "tower streams" input  {tower_a_valid tower_a_data* tower_b_valid tower_b_data*}
  "tower ready"   output {tower_a_ready tower_b_ready}
  "jet stream"    output {jet_valid jet_data*}
  "jet ready"     input  {jet_ready}
  "AXI4-Lite"     input  {axi_*}
  "AXI4-Lite"     output {axi_*}
  "resets"        input  {core_rst_n cfg_rst_n}
  "scan chains"   input  {scan_in*}
  "scan chains"   output {scan_out*}
}
set unread_inputs {axi_araddr[0] axi_araddr[1] axi_awaddr[0] axi_awaddr[1]}
set failures {}
set unreached {}
set unread {}
foreach {interface direction patterns} $interfaces {
  set ports [get_ports $patterns -filter "direction == $direction"]
  set label "$interface [expr {$direction eq "input" ? "in" : "out"}]"
  set worst {}
  foreach delay {max min} {
    set least ""
    set where ""
    foreach port $ports {
      set name [get_full_name $port]
      set slack [get_property $port slack_$delay]
      if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
        if {$name in $unread_inputs} {
          lappend unread $name
        } else {
          lappend unreached $name
        }
        continue
      }
      if {$least eq "" || $slack < $least} {
        set least $slack
        set where $name
      }
    }
    lappend worst $least $where
    if {$least ne "" && $least < 0} {
      lappend failures [format "%s %s slack %.1f ps at %s" $label \
        [expr {$delay eq "max" ? "setup" : "hold"}] $least $where]
    }
  }
  lassign $worst setup setup_port hold hold_port
  puts [format "read timing %s: %-17s %3d ports, setup %s ps (%s), hold %s ps (%s)" $corner $label \
    [llength $ports] [expr {$setup eq "" ? "none" : [format %.1f $setup]}] $setup_port \
    [expr {$hold eq "" ? "none" : [format %.1f $hold]}] $hold_port]
}
if {[llength $unread]} {
  puts "read timing $corner: untimed, as the register map ignores them: [join [lsort -unique $unread] {, }]"
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $work/paths_$corner.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $work/paths_$corner.rpt

set unreached [lsort -unique $unreached]
if {[llength $unreached]} {
  lappend failures "[llength $unreached] budgeted ports without a timed path: [lrange $unreached 0 4]"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "READ TIMING FAILED: $failure"
  }
  exit 1
}
puts "read timing $corner: every budgeted port meets setup and hold"
