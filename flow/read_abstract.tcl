set design $::env(BLOCK)
set failures {}

# KIT AND BLOCK VIEWS
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
if {![file exists $::env(BLOCK_LEF)]} {
  puts "READ ABSTRACT FAILED: $::env(BLOCK_LEF) is missing"
  exit 1
}
read_lef $::env(BLOCK_LEF)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "READ ABSTRACT FAILED: $::env(BLOCK_LEF) holds no macro $design"
  exit 1
}
set width [$master getWidth]
set height [$master getHeight]
puts [format "read abstract: %s, class %s, %.3f x %.3f um" $design [$master getType] \
  [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
if {![$master isBlock]} {
  lappend failures "$design is not a block"
}

proc microns {box} {
  join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.3f [ord::dbu_to_microns $value]
  }]
}

# SIGNAL PINS
# Each pin is counted on the edge that its shapes touch.
set signal_pins {}
set counts {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  dict set signal_pins $name [string tolower [$mterm getIoType]]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == 0} {
        set edge west
      } elseif {[$box xMax] == $width} {
        set edge east
      } elseif {[$box yMax] == $height} {
        set edge north
      } elseif {[$box yMin] == 0} {
        set edge south
      } else {
        lappend failures "pin $name has a shape away from the edges at [microns $box]"
        continue
      }
      regsub {\[\d+\]$} $name {} bus
      dict lappend counts "$edge $layer" $bus
    }
  }
  if {!$shapes} {
    lappend failures "pin $name has no shape"
  }
}
foreach key [lsort [dict keys $counts]] {
  set buses [lsort -unique [dict get $counts $key]]
  puts [format "read abstract: pins %-5s %-3s %3d shapes: %s" {*}$key [llength [dict get $counts $key]] [join $buses {, }]]
}
puts "read abstract: [dict size $signal_pins] signal pins"

# SUPPLY PINS
foreach {net use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
    lappend failures "no $use pin $net"
    continue
  }
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend layers [[$box getTechLayer] getName] [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]
    }
  }
  dict for {layer widths} $layers {
    puts [format "read abstract: %s pin on %s, %d straps %s um wide" $net $layer [llength $widths] \
      [join [lsort -unique -real $widths] {, }]]
  }
  if {![dict exists $layers $::env(SUPPLY_LAYER)]} {
    lappend failures "$net has no pin shape on $::env(SUPPLY_LAYER)"
  }
}

# OBSTRUCTIONS
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] $box
}
dict for {layer boxes} $obstructions {
  set area 0.0
  foreach box $boxes {
    set area [expr {$area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
  }
  puts [format "read abstract: obstruction %-5s %d rectangles, %.1f%% of the outline" $layer [llength $boxes] \
    [expr {100.0 * $area / ([ord::dbu_to_microns $width] * [ord::dbu_to_microns $height])}]]
}

# KEEP-OUT
# The chip's process monitor and thermal sensor go into the south-east corner,
# so nothing of the block may stand there on the layers below M6.
set side [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]
set keepout [list [expr {$width - $side}] 0 $width $side]
proc inside {box area} {
  lassign $area x1 y1 x2 y2
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}
set clear {}
foreach layer $::env(KEEPOUT_LAYERS) {
  set found 0
  foreach box [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
    if {[inside $box $keepout]} {
      lappend failures "obstruction on $layer in the keep-out at [microns $box]"
      incr found
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer && [inside $box $keepout]} {
          lappend failures "pin [$mterm getName] on $layer in the keep-out at [microns $box]"
          incr found
        }
      }
    }
  }
  if {!$found} {
    lappend clear $layer
  }
}
puts [format "read abstract: keep-out (%s) um clear on %s" \
  [join [lmap value $keepout {format %.3f [ord::dbu_to_microns $value]}]] [join $clear {, }]]

# TIMING VIEWS
# Each Liberty view must name the same pins, with the same directions, as
# the abstract.
foreach lib $::env(BLOCK_LIBS) {
  if {![file exists $lib]} {
    lappend failures "$lib is missing"
    continue
  }
  read_liberty $lib
  set file [open $lib]
  regexp {library\s*\(\s*"?([^")\s]+)} [read $file 4000] -> library
  close $file
  set cell [get_lib_cells -quiet $library/$design]
  if {![llength $cell]} {
    lappend failures "$lib has no cell $design"
    continue
  }
  set liberty_pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    dict set liberty_pins [get_name $pin] [get_property $pin direction]
  }
  set differences 0
  foreach name [lsort -unique [concat [dict keys $liberty_pins] [dict keys $signal_pins]]] {
    set in_lef [expr {[dict exists $signal_pins $name] ? [dict get $signal_pins $name] : "none"}]
    set in_lib [expr {[dict exists $liberty_pins $name] ? [dict get $liberty_pins $name] : "none"}]
    if {$in_lef ne $in_lib} {
      lappend failures "pin $name is $in_lef in the LEF and $in_lib in [file tail $lib]"
      incr differences
    }
  }
  puts [format "read abstract: %s: cell %s, %d pins, %d differ from the LEF, area %.1f um2" \
    [file tail $lib] $design [dict size $liberty_pins] $differences [get_property $cell area]]
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "READ ABSTRACT FAILED: $failure"
  }
  exit 1
}
puts "read abstract: the LEF and Liberty views read cleanly, the keep-out is clear and the supply pins stand on $::env(SUPPLY_LAYER)"
