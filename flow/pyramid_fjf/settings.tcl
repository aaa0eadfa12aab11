# FLOORPLAN
# The outline was fixed at RTL freeze (plan, Size), so that later RTL changes
# do not move the die or the cluster.
set die_width 358.56
set die_height 287.28
set core_margin 1.08
set channel 9.9                         ;# at most 10 um once the tiles snap to the track grid
set north_gap 2.16                      ;# between the cluster and the core's north edge
set east_strip_min 42.0
set keepout_size 40.0                   ;# process monitor and thermal sensor, south-east corner
set keepout_routing_layers {M1 M2 M3 M4 M5}
set routing_layers M2-M7

# MACROS
# Each tile is mirrored so that its pin corner (south-east in its own frame)
# faces the centre. Slots count columns and rows from the south-west.
set tile_master fjf_tile
set tile_slots {
  0 {0 2 R0}
  1 {1 2 R0}
  2 {2 2 MY}
  3 {2 1 MY}
  4 {2 0 R180}
  5 {1 0 R180}
  6 {0 0 MX}
  7 {0 1 MX}
}
# List SRAMs stand along the west side of the centre and ring-sum SRAMs
# along its east side, each with its pin edge towards the logic between.
set sram_master fakeram7_128x64
set list_sram_pattern *u_sequencer*
set fifo_master fakeregfile_128x64
set centre_inset 2.16
set fifo_offset 12.0                    ;# from the cluster's east edge
set macro_halo 2.0

# UNIT REGIONS
# Only registers keep their unit's name after synthesis, so the registers
# of each unit are held to its area and their logic follows them. A
# register takes the region of the longest pattern that it matches. Each
# setting stands with the logic that reads it: the halo map with the
# feeders, and the threshold, the row count, the list window's select and
# its staged data with the sequencer and its list SRAMs. The AXI channels, the
# read-back and the counters stay in the east strip.
set unit_regions {
  west   {u_feeders.* u_regs.halo_map*}
  east   {u_regs.* u_output.u_skid.* u_output.u_fifo_control.*}
  centre {u_sequencer.* u_output.* u_fill_repeater.* u_regs.threshold* u_regs.row_count* u_regs.staging*
          u_regs.window_select*}
}
# The feeders' registers crowd the west region's east edge, and their
# rotation logic spills beyond it. The margin keeps that logic in the strip
# and out of the mouths of the channels.
set west_region_margin 16.0

# SPARE CELLS
# The pitch is a spare's reach at SS in a quarter of the clk_core period
# (plan, Spare cells). Tiles and channels get no group of the top's.
set spare_cluster_master fjf_tile
set spare_pitch 54.0
set spare_halo 2.0                      ;# from tiles, SRAMs and the keep-out
set spare_pin_clearance 3.0             ;# inside the pin edges
set spare_group_reach 8.0               ;# most that a group's cell lies from its site
set spare_clock_port clk_core
set spare_groups 20
set spare_reach 54.0                    ;# um, a spare's reach at SS (plan)
set spare_register_distance 50.0         ;# um, farthest register from a whole group (plan)
set spare_far_registers {u_reset.*}       ;# the reset tree, in the channels and beside them
set spare_far_distance 90.0

# POWER GRID
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 8.64 -offset 2.0}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 8.64 -offset 2.0}
set strap_m7 {-width 0.544 -spacing 0.128 -pitch 10.24 -offset 2.0}
# The top carries the eight tiles' 83 mW as well as its own. At a 30 um
# pitch the M8 and M9 mesh left 2.5% of drop on VDD and 2.9% on VSS at the
# centre's SRAMs, over the top's 2.0% share. No signal routes above M7, so
# the mesh takes a 10 um pitch.
set strap_m8 {-width 1.6 -spacing 1.0 -pitch 10.0 -offset 5.0}
set strap_m9 {-width 1.6 -spacing 1.0 -pitch 10.0 -offset 5.0}

# PINS
set pin_places_file flow/pyramid_fjf/pin_places.txt
set pin_sides {
  left   {tower_*}
  right  {jet_*}
  top    {axi_* clk_cfg cfg_rst_n}
  bottom {clk_core core_rst_n scan_*}
}

# PLACEMENT
set place_density 0.60

# SCAN CHAINS
# Chains 0 to 2 share the clk_core flops. Chain 3 holds the clk_cfg flops
# alone, so no chain mixes clocks. The tiles' chains pass through their own
# ports and are not stitched here.
set scan_chain_clocks {clk_core clk_core clk_core clk_cfg}
set scan_stripe_regions {west centre}
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R       ;# scan_out low while scan_en is low

# CLOCK TREE
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 50
set clock_slew_aim 48                   ;# at SS on the placement estimate, under the SDC's 60 ps
set clock_slew_rounds 4
set clock_repeater_distance 120.0       ;# um, from a largest driver to a load over the aim

# REPAIR MARGINS
# Slack in ps that the repair of each stage keeps in hand, from the gap
# between that stage's timing and sign-off's on release 1.1 (plan, Repair
# margins). The routed stage keeps what the flow's extraction reads above
# sign-off's.
# Hold is left alone at global route. On release 1.2, 1,084 of the top's
# 1,721 hold cells sat on paths that the extracted layout gives over 15 ps
# without them, and global route had added 1,143 of the 1,721. The routed
# stage mends hold on the extraction, with the routed gap's 3.5 ps and some
# in hand.
set setup_margins {cts 6 global_route 0 eco 2}
set hold_margins {cts 4 eco 6}
# Hold repair at the top may also use the kit's delay cells, which give
# two to three times a BUFx2's delay for at most 1.4 times its area.
set hold_buffers {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set eco_rounds 3                        ;# routed repairs, while violations remain
set skew_excluded_masters $tile_master  ;# tiles' registers are judged by flat timing
set sram_clock_pin_names {clk wclk rclk}
set sram_clock_buffer BUFx16f_ASAP7_75t_L
set sram_clock_gate ICGx8DC_ASAP7_75t_R        ;# the SRAM wrappers' gates, sized for the macro's clock pin
set clock_delay_buffer BUFx4_ASAP7_75t_R
set clock_balance_tolerance 20          ;# about half a BUFx4 with its wire at SS
set clock_balance_steps 20
set tile_trunk_buffer BUFx16f_ASAP7_75t_L
set tile_pin_buffer BUFx8_ASAP7_75t_L
set tile_crossings {
  u_tile0 nw  u_tile7 nw
  u_tile1 ne  u_tile2 ne
  u_tile3 se  u_tile4 se
  u_tile5 sw  u_tile6 sw
}
set tile_crossing_spread 1.0            ;# um, most that the pins' distances to their crossings may differ
set tile_trunk_inset 3.0                ;# from the cluster's south edge into the south band

# GLOBAL ROUTE
set clock_routing_layers M4-M7
# Horizontal top wires can only use the 10 um channels between tiles. At a
# quarter held back, their mouths overflowed by 2,800 tracks, and at 0.15
# by 22.
set route_layer_adjustments {M2-M7 0.15}
# Among the tiles the router's repair also buffers for crosstalk, to edges of
# about 72 ps that no slew limit asks for. That was 14,700 buffers in half of
# the top's nets, so those cures stay off.
set route_crosstalk_repair 0

# FINAL
set filler_masters {}
foreach flavour {L R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${cell}_ASAP7_75t_$flavour
  }
}
set netlist_removed_cells {TAPCELL* FILLER* DECAP*}
