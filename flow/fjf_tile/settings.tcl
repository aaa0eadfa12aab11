# FLOORPLAN
# The outline was fixed at RTL freeze (plan, Size), so that later RTL changes
# move neither the tile's abstract nor the cluster.
set die_width 77.22
set die_height 77.22
set core_margin 1.08                    ;# four rows
set routing_layers M2-M6

# MACROS
# The tower buffer sits near the pin corner (south-east in the tile's own
# frame) with its pins facing the logic. It stands 16 um off both core edges
# because rows narrower than 14 um beside a macro get no taps.
set buffer_master fakeregfile_64x64
set buffer_corner_offset 16.0
set macro_halo 2.0

# POWER GRID
set supply_pin_layer M6
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5}

# PINS
# Pins stay on the two edges that meet at the pin corner.
set pin_excluded_edges {top:* left:*}

# PLACEMENT
set place_density 0.62

# SPARE CELLS
# The pitch gives 16 groups, the fewest square cells that reach 1% of the
# tile's cell area; a spare's reach at SS (54 um) would allow 2 x 2 (plan,
# Spare cells).
set spare_cluster_master ""
set spare_pitch 18.8
set spare_halo 2.0                      ;# from macros and blockages
set spare_pin_clearance 3.0             ;# inside the pin edges
set spare_group_reach 8.0               ;# most that a group's cell lies from its site
set spare_clock_port clk_core
set spare_groups 16
set spare_reach 54.0                    ;# um, a spare's reach at SS (plan)
set spare_register_distance 20.0         ;# um, farthest register from a whole group (plan)
set spare_far_registers {}
set spare_far_distance 0.0

# SCAN CHAINS
# Chain k runs from scan_in[k] to scan_out[k] on the clock named here. The
# flops of one clock are shared out evenly among its chains.
set scan_chain_clocks {clk_core clk_core}
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R       ;# scan_out low while scan_en is low

# CLOCK TREE
# The skew bound keeps port registers well inside the 44 ps that sign-off
# allows around the mean arrival.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 50

# REPAIR MARGINS
# Slack in ps that the repair of each stage keeps in hand, from the gap
# between that stage's timing and sign-off's on release 1.1 (plan, Repair
# margins). The routed stage keeps what the flow's extraction reads above
# sign-off's.
set setup_margins {cts 0 global_route 0 eco 2}
set hold_margins {cts 5 global_route 4 eco 4}
set eco_rounds 3                        ;# routed repairs, while violations remain

# GLOBAL ROUTE
# Clock nets between tree cells stay on M4 and above. Every layer keeps a
# quarter of its tracks back for the detailed router.
set clock_routing_layers M4-M6
set route_layer_adjustments {M2-M6 0.25}

# FINAL
# Rows take the fill of their cells' flavour, so both flavours are listed.
set filler_masters {}
foreach flavour {L R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${cell}_ASAP7_75t_$flavour
  }
}
set netlist_removed_cells {TAPCELL* FILLER* DECAP*}
