source flow/common.tcl
source flow/corners.tcl
load_corners 8_stitch
set_routing_layers -signal $routing_layers
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# OUTPUT PORT BUFFERS
# Some AXI outputs (axi_arready, axi_bvalid, axi_rvalid) also feed logic
# inside, so every output gets a buffer of its own before the tree is built.
buffer_ports -outputs

# Setup repair may take out a port's only buffer and leave the pin on logic,
# as it did to two AXI data inputs. The nets between the ports and their
# buffers are held as they are. The clock ports' nets are the tree's.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getName] ni $clock_ports} {
    $net setDoNotTouch 1
  }
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master] && ![[$inst getMaster] isBlock]}
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

proc register_clock_pins {clock} {
  set pins {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    set name [get_full_name $register]
    if {[is_register [[ord::get_db_block] findInst $name]]} {
      lappend pins $name/CLK
    }
  }
  return $pins
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on the tiles' early branch. Their
# clock pins come off the clock net here and go onto the register tree
# once it is built. A pin behind its wrapper's clock gate stays on the gate,
# and the gate comes off the clock net instead.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $sram_master $fifo_master]} continue
  foreach pin $sram_clock_pin_names {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set entry [list $iterm $inst [$iterm getBBox]]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      [$iterm getNet] setSigType CLOCK
      set iterm [[$driver getInst] findITerm CLK]
      lset entry 0 $iterm
    }
    lappend sram_clock_pins [linsert $entry 1 [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "[llength $sram_clock_pins] SRAM clock pins taken off the clock nets"

# TILE CLOCK PINS
# The tiles take clk_core from a trunk of their own, built after the tree.
# As sinks of the tree, with 160 ps of insertion behind each pin, they had
# the tree builder run an early branch to every tile across the die.
set tile_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  set iterm [$inst findITerm clk_core]
  lappend tile_clock_pins $iterm
  $iterm disconnect
}

# CLOCK TREE
# Clock wires are estimated on M5, where the trunks run. The tree serves
# the top's own registers and clock gates.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# CLOCK BUFFERS IN THE UNIT REGIONS
# Cells of no group are kept out of the regions, so the tree builder had
# lined the feeders' leaf buffers up along the west region's edge, with
# 145 um of wire and 97 ps of slew at SS on their parent net. A clock
# buffer whose loads all lie in one region joins it at the middle of its
# loads, leaves first and then the buffers above them.
set moved 0
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set groups {}
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach load [$output getITerms] {
      if {[$load isOutputSignal]} continue
      set group [[$load getInst] getGroup]
      lappend groups [expr {$group eq "NULL" ? "" : [$group getName]}]
      lassign [[$load getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr loads
    }
    set groups [lsort -unique $groups]
    if {!$loads || [llength $groups] != 1 || [lindex $groups 0] eq ""} continue
    [$block findGroup [lindex $groups 0]] addInst $inst
    $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
    incr moved
  }
}
puts "$moved clock buffers joined the unit region of their loads"
detailed_placement

# SCAN ORDER
source flow/scan_order.tcl
order_chains_by_leaf $results/scan_chains_stitched.txt $results/scan_chains.txt

# The unit region next to a point, if any lies within reach of it. Cells of
# no group are kept out of the regions.
proc region_near {x y} {
  set reach [ord::microns_to_dbu 5.0]
  set best ""
  foreach region [[ord::get_db_block] getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    set distance [expr {$dx + $dy}]
    if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance [$region getName]]
    }
  }
  lindex $best 1
}

proc region_inside {name x y} {
  set box [lindex [[[ord::get_db_block] findRegion $name] getBoundaries] 0]
  set x [expr {round($x * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set y [expr {round($y * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin takes a buffer of its own, beside the pin, on the net
# that feeds the leaf nearest to it below its old clock net. A 25 fF macro
# pin straight on a leaf made that leaf's flops 40 ps late. A gated pin's
# clock gate takes the buffer's place and size: an ICGx1 ten microns off
# the pin reached it 150 ps late at FF. The gate joins the unit region next
# to the pin, or none, since its own unit's region may lie far from it. Its
# clock comes from a buffer of its own beside the buffer that drives the
# leaf's parent net, so the gate keeps the leaves' depth: hung on that net
# itself, the wire to the gate slowed the gate's and the leaves' clock edges
# to 100 ps at SS.
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_feeds {}
set sram_gate_master [[ord::get_db] findMaster $sram_clock_gate]
foreach entry $sram_clock_pins {
  lassign $entry iterm root_name sram pin_box
  lassign [$sram getLocation] pin_x pin_y
  set nets [list [$block findNet $root_name]]
  set best ""
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      if {[is_register $inst]} {
        set leaf 1
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    if {!$leaf} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set leaf_buffer [$driver getInst]
      lassign [$leaf_buffer getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [[$leaf_buffer findITerm A] getNet] $leaf_buffer]
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of the tree below $root_name for [$sram getName]"
  }
  lassign $best distance parent leaf_buffer
  set gate [$iterm getInst]
  if {$gate ne $sram} {
    $gate swapMaster $sram_gate_master
    if {[$gate getGroup] ne "NULL"} {
      [$gate getGroup] removeInst $gate
    }
    set region [region_near [$pin_box xMin] [$pin_box yMin]]
    if {$region ne ""} {
      [$block findGroup $region] addInst $gate
    }
    set source $parent
    set source_buffer $leaf_buffer
    set driver [$parent getFirstOutput]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set source_buffer [$driver getInst]
      set source [[$source_buffer findITerm A] getNet]
    }
    set name [string map {. _} "clkbuf_[$gate getName]"]
    set buffer [odb::dbInst_create $block $sram_buffer_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    lassign [$source_buffer getLocation] source_x source_y
    $buffer setLocation $source_x $source_y
    $buffer setPlacementStatus PLACED
    $gate setLocation [$pin_box xMin] [$pin_box yMin]
    $gate setPlacementStatus PLACED
    puts "[$gate getName] on [$source getName] through $name beside [$source_buffer getName]"
    lappend sram_feeds [list $buffer $gate]
    continue
  }
  set name [string map {. _} "clkbuf_[$sram getName]_[[$iterm getMTerm] getName]"]
  set buffer [odb::dbInst_create $block $sram_buffer_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts "[$sram getName]/[[$iterm getMTerm] getName] on [$parent getName] beside [$leaf_buffer getName]"
}
detailed_placement
estimate_parasitics -placement

# SRAM CLOCKS AGAINST THE REGISTERS
# Behind its buffer and gate an SRAM took its clock 35 to 65 ps after the
# mean of the top's registers at SS. While it is later than the tolerance
# allows, the buffer moves one level up the tree, beside the buffer that
# drove its net.
set core_arrival [mean_arrival [register_clock_pins clk_core]]
foreach feed $sram_feeds {
  lassign $feed buffer gate
  set output [[$gate findITerm GCLK] getNet]
  set steps 0
  while {$steps < $clock_balance_steps} {
    set arrival 0.0
    foreach load [$output getITerms] {
      if {![$load isOutputSignal]} {
        set arrival [expr {max($arrival, [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] arrival_max_rise])}]
      }
    }
    if {$arrival - $core_arrival <= $clock_balance_tolerance} break
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    set upper [[[$driver getInst] findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upper
    $buffer setLocation {*}[[$driver getInst] getLocation]
    estimate_parasitics -placement
    incr steps
  }
  puts [format "%s: %d levels up, clock at %.1f ps, registers at %.1f ps" [$gate getName] $steps $arrival $core_arrival]
}
detailed_placement
estimate_parasitics -placement

# TILE TIMING
# The tile's registers lie between the minimum and maximum clock tree path
# of its timing view behind its clock pin.
proc tile_insertion {lib slew} {
  set text [read [open $lib]]
  set start [string first {pin("clk_core")} $text]
  set pin_text [string range $text $start [string first {pin(} $text [expr {$start + 1}]]]
  set slews {0 5 10 20 40 80 160}
  set total 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set arc [string range $pin_text [string first "timing_type : $type" $pin_text] end]
    regexp {values\("([^"]*)"} $arc -> values
    set values [split $values ,]
    set value [lindex $values [llength $slews]]
    for {set index 0} {$index < [llength $slews] - 1} {incr index} {
      set low [lindex $slews $index]
      set high [lindex $slews $index+1]
      if {$slew <= $high} {
        set fraction [expr {($slew - $low) / double($high - $low)}]
        set value [expr {[lindex $values $index] + $fraction * ([lindex $values $index+1] - [lindex $values $index])}]
        break
      }
    }
    set total [expr {$total + $value}]
  }
  expr {$total / 2}
}

set tile_lib [lsearch -inline [concat $::env(MACRO_LIBS)] *${tile_master}_ss.lib]
set core_pins [register_clock_pins clk_core]
set core_arrival [mean_arrival $core_pins]

# TILE CLOCK TRUNK
# From the port over tile 5 to the channel below the centre, up to the
# centre's middle, where two buffers drive the west and east crossings of
# the channels, each the same distance away. Each crossing drives the
# buffers beside the clock pins of the two tiles named for it, which lie the
# same distance from it (plan, Clock distribution). One hub for all four
# crossings, or crossings that drove the pins themselves, left 60 to 66 ps
# at the far ends at SS, and taking the nearest free crossing tile by tile
# paired the tiles only by their order.
# The south-west crossing has a hub of its own beside the west one: with
# both west crossings on one hub its input read 60.6 ps at SS on OpenROAD's
# extraction, over the 60 ps limit.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cluster_x [expr {[[odb::dbIntProperty_find $block cluster_x] getValue] / double($dbu)}]
set cluster_y [expr {[[odb::dbIntProperty_find $block cluster_y] getValue] / double($dbu)}]
set tile_side [ord::dbu_to_microns [[[ord::get_db] findMaster $tile_master] getWidth]]
set west_channel [expr {$cluster_x + $tile_side + $channel / 2}]
set east_channel [expr {$cluster_x + 2 * $tile_side + 1.5 * $channel}]
set middle [expr {$cluster_x + 1.5 * $tile_side + $channel}]
set lower_channel [expr {$cluster_y + $tile_side + $channel / 2}]
set upper_channel [expr {$cluster_y + 2 * $tile_side + 1.5 * $channel}]
set centre_y [expr {($lower_channel + $upper_channel) / 2}]
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set tile_trunk [list \
  tile_clock_root  {}               $port_x                    [expr {$cluster_y - $tile_trunk_inset}] \
  tile_clock_feed  tile_clock_root  $middle                    $lower_channel \
  tile_clock_west  tile_clock_feed  $middle                    $centre_y \
  tile_clock_west_sw tile_clock_feed $middle                   $centre_y \
  tile_clock_east  tile_clock_feed  $middle                    $centre_y \
  tile_clock_sw    tile_clock_west_sw $west_channel            $lower_channel \
  tile_clock_nw    tile_clock_west  $west_channel              $upper_channel \
  tile_clock_se    tile_clock_east  $east_channel              $lower_channel \
  tile_clock_ne    tile_clock_east  $east_channel              $upper_channel]
set trunk_master [[ord::get_db] findMaster $tile_trunk_buffer]
set crossings {}
foreach {name parent x y} $tile_trunk {
  set inst [odb::dbInst_create $block $trunk_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  if {$parent eq ""} {
    [$inst findITerm A] connect [[$block findBTerm clk_core] getNet]
  } else {
    [$inst findITerm A] connect [[[$block findInst $parent] findITerm Y] getNet]
  }
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu) - [$trunk_master getWidth] / 2}] [expr {round($y * $dbu) - [$trunk_master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set region [region_near [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  if {$region ne "" && [region_inside $region $x $y]} {
    [$block findGroup $region] addInst $inst
  }
  if {$name in {tile_clock_sw tile_clock_se tile_clock_nw tile_clock_ne}} {
    lappend crossings [list $inst $x $y]
  }
}
set pin_master [[ord::get_db] findMaster $tile_pin_buffer]
set distances {}
foreach iterm $tile_clock_pins {
  set box [$iterm getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set tile [$iterm getInst]
  set crossing [$block findInst tile_clock_[dict get $tile_crossings [$tile getName]]]
  lassign [lsearch -inline -index 0 $crossings $crossing] crossing x y
  set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  lappend distances $distance
  set name tile_clock_[$tile getName]
  set inst [odb::dbInst_create $block $pin_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect [[$crossing findITerm Y] getNet]
  [$inst findITerm Y] connect $output
  $iterm connect $output
  $inst setLocation [expr {round($pin_x * $dbu) - [$pin_master getWidth] / 2}] [expr {round($pin_y * $dbu) - [$pin_master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend tile_trunk $name [$crossing getName] $pin_x $pin_y
  puts [format "%s/clk_core on %s beside the pin, %.1f um from %s" [$tile getName] $name $distance [$crossing getName]]
}
set spread [expr {[tcl::mathfunc::max {*}$distances] - [tcl::mathfunc::min {*}$distances]}]
if {$spread > $tile_crossing_spread} {
  error [format "tile clock trunk: the pins lie %.1f to %.1f um from their crossings" \
    [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances]]
}
detailed_placement
estimate_parasitics -placement

# The trunk is delayed at its root while the tiles' registers, on average,
# are earlier than the top's by more than the tolerance.
proc tile_register_arrival {} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::tile_master} continue
    set pin [get_pins [$inst getName]/clk_core]
    set total [expr {$total + [get_property $pin arrival_max_rise] + [tile_insertion $::tile_lib [get_property $pin slew_max]]}]
    incr count
  }
  expr {$total / $count}
}
set step 0
set tiles_arrival [tile_register_arrival]
while {$core_arrival - $tiles_arrival > $clock_balance_tolerance && $step < $clock_balance_steps} {
  insert_buffer -load_pins tile_clock_root/A -buffer_cell $clock_delay_buffer \
    -buffer_name tile_clock_delay -net_name tile_clock_delay
  estimate_parasitics -placement
  set tiles_arrival [tile_register_arrival]
  incr step
}
puts [format "tile clock trunk: %d delay buffers at its root, tiles' registers at %.1f ps, top's at %.1f ps" \
  $step $tiles_arrival $core_arrival]
foreach {name parent x y} $tile_trunk {
  set_dont_touch $name
}

# TILES AGAINST THE TOP'S REGISTERS
# Delay buffers ahead of a tile put the middle of its registers' range on
# the mean of the top's registers. A buffer is only added while the gap
# left is over half the delay of one.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  set pin [get_pins [$inst getName]/clk_core]
  set step 0
  while {1} {
    set insertion [tile_insertion $tile_lib [get_property $pin slew_max]]
    set tile_arrival [expr {[get_property $pin arrival_max_rise] + $insertion}]
    set gap [expr {$core_arrival - $tile_arrival}]
    if {$step > 0} {
      set delay_step [expr {$last_gap - $gap}]
    }
    if {$gap <= $clock_balance_tolerance || $step >= $clock_balance_steps} break
    if {[info exists delay_step] && $gap < $delay_step / 2} break
    insert_buffer -load_pins [list [$inst getName]/clk_core] -buffer_cell $clock_delay_buffer \
      -buffer_name [$inst getName]_clock_delay -net_name [$inst getName]_clock_delay
    estimate_parasitics -placement
    set last_gap $gap
    incr step
  }
  puts [format "%s: %d delay buffers, registers at %.1f ps (%.1f ps behind the pin), top's registers at %.1f ps" \
    [$inst getName] $step $tile_arrival $insertion $core_arrival]
}

# CLK_CFG AGAINST CLK_CORE
# The two clocks are timed as synchronous, so the smaller clk_cfg tree is
# delayed at its root until its registers' mean arrival meets clk_core's.
set cfg_pins [register_clock_pins clk_cfg]
set cfg_arrival [mean_arrival $cfg_pins]
set cfg_port_net [[$block findBTerm clk_cfg] getNet]
set root_driver [[lindex [$cfg_port_net getITerms] 0] getInst]
set root_location [lmap value [$root_driver getLocation] { ord::dbu_to_microns $value }]
set step 0
while {$core_arrival - $cfg_arrival > $clock_balance_tolerance && $step < $clock_balance_steps} {
  if {[info exists delay_step] && $core_arrival - $cfg_arrival < $delay_step / 2} break
  insert_buffer -net [$cfg_port_net getName] -buffer_cell $clock_delay_buffer \
    -location $root_location -buffer_name clk_cfg_delay -net_name clk_cfg_delay
  estimate_parasitics -placement
  set last_arrival $cfg_arrival
  set cfg_arrival [mean_arrival $cfg_pins]
  set delay_step [expr {$cfg_arrival - $last_arrival}]
  incr step
}
puts [format "clk_cfg: %d delay buffers, registers at %.1f ps, clk_core's at %.1f ps" \
  $step $cfg_arrival $core_arrival]
detailed_placement
report_clock_skew -digits 1

# PORT BUDGETS ON THE BUILT TREE
set clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK SLEW
# The tree builder aims at its slew on the register pins alone, and some
# long trunks came out at 70 to 90 ps at SS, which routing keeps. The driver
# of each clock net over the aim is sized up. A gate can't be, so a buffer
# behind a gate moves halfway to it: one feeder gate stood 100 um from the
# first buffer of its branch.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set clock_sizes [lmap cell $clock_buffers { string map {_ASAP7_75t_L ""} $cell }]
set clock_sizes [lsort -unique [concat $clock_sizes [string map {_ASAP7_75t_L ""} $clock_root_buffer]]]
set clock_sizes [lsort -command {apply {{a b} {expr {[regsub -all {\D} $a ""] - [regsub -all {\D} $b ""]}}}} $clock_sizes]
set resized 0
set moved_halfway 0
set largest {}
for {set round 0} {$round < $clock_slew_rounds} {incr round} {
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} continue
    foreach load [clock_loads $net] {
      set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
      if {[get_property [get_pins $pin] slew_max] > $clock_slew_aim} {
        lappend over $net
        break
      }
    }
  }
  if {![llength $over]} break
  set largest {}
  foreach net $over {
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      lassign [$driver getLocation] gate_x gate_y
      foreach load [clock_loads $net] {
        set inst [$load getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        $inst setLocation [expr {($x + $gate_x) / 2}] [expr {($y + $gate_y) / 2}]
        incr moved_halfway
      }
      continue
    }
    regexp {^(BUFx\d+f?)_ASAP7_75t_(L|R)$} [[$driver getMaster] getName] -> size flavour
    set index [lsearch $clock_sizes $size]
    if {$index >= 0 && $index < [llength $clock_sizes] - 1} {
      $driver swapMaster [[ord::get_db] findMaster [lindex $clock_sizes $index+1]_ASAP7_75t_L]
      incr resized
      continue
    }
    lappend largest [$driver getName]
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "clock slew: $resized drivers sized up, $moved_halfway buffers moved halfway to their gate; over $clock_slew_aim ps after $round rounds: [llength $over] nets, [llength $largest] of them with a driver of the largest size"

# A net whose driver is of the largest size gets a repeater halfway to its
# farthest load over the aim, where that load lies beyond the repeater
# distance. With the spare cells placed, the clk_cfg tree ran one net 170 um
# from the centre to the halo map's registers in the west strip, and its
# far buffer read 94 ps at SS on OpenROAD's extraction.
set repeaters 0
foreach name $largest {
  set driver [$block findInst $name]
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  foreach load [clock_loads [[$driver findITerm Y] getNet]] {
    set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
    if {[get_property [get_pins $pin] slew_max] <= $clock_slew_aim} continue
    lassign [[$load getInst] getLocation] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$far eq "" || $distance > [lindex $far 1]} {
      set far [list $pin $distance $x $y $load]
    }
  }
  if {$far eq "" || [ord::dbu_to_microns [lindex $far 1]] < $clock_repeater_distance} continue
  lassign $far pin distance x y load
  set middle [list [ord::dbu_to_microns [expr {($x + $driver_x) / 2}]] [ord::dbu_to_microns [expr {($y + $driver_y) / 2}]]]
  insert_buffer -load_pins [list $pin] -buffer_cell [lindex $clock_buffers 0] -location $middle \
    -buffer_name clkbuf_repeater_$repeaters -net_name clknet_repeater_$repeaters
  [$load getNet] setSigType CLOCK
  puts [format "clock slew: repeater %d at %.1f %.1f um for %s (%.1f ps), %.1f um from %s" $repeaters {*}$middle $pin \
    [get_property [get_pins $pin] slew_max] [ord::dbu_to_microns $distance] $name]
  incr repeaters
}
if {$repeaters} {
  detailed_placement
  estimate_parasitics -placement
}

# REPAIR
repair_timing -setup -setup_margin [dict get $setup_margins cts]
if {[dict exists $hold_margins cts]} {
  unset_dont_use $hold_buffers
  repair_timing -hold -hold_margin [dict get $hold_margins cts]
  set_dont_use $hold_buffers
}

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
report_corners 9_cts

# SPARE FLOPS
# Held from here on, as the other spares are from their placement.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

save_stage 9_cts
