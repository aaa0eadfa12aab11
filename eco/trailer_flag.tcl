# Release 1.7: trailer bit 62 from spare cells (plan, Metal-only ECOs).
# The flag is held inverted at the spare flop's D, so its QN gives the flag
# itself: D is low when a saturated jet word is written or the flag stands,
# and high while the core is in reset or the trailer is written.

# SIGNALS FROM THE DESIGN
# A pin's net, or a register's value taken from the net of its buffer tree
# nearest to the group that has the right polarity.
set eco_signals {
  write     {pin u_output.u_jet_fifo.u_macro wen_in}
  trailer   {pin u_output.u_jet_fifo.u_macro {wdata_in[63]}}
  seed_full {pin u_output.u_jet_fifo.u_macro {wdata_in[27]}}
  ring_full {pin u_output.u_jet_fifo.u_macro {wdata_in[13]}}
  running   {register {u_reset.core_reset_n$_DFF_P_}}
}

# GATES
# Spare roles of one group and their pins. "zero" and "one" are the group's
# tie cells, and every other name that no entry above gives is a new net.
# The jet FIFO's write data needs 50 ps of hold at FF, which the flop and the
# AO22 alone give with 0.6 ps to spare, so the group's buffer drives the pin.
set eco_gates {
  or0   {A seed_full B ring_full Y saturated}
  ao0   {A1 write A2 saturated B1 flag B2 flag Y flag_set}
  nand0 {A write B trailer Y no_trailer_write}
  and0  {A running B no_trailer_write Y flag_kept}
  nand1 {A flag_kept B flag_set Y flag_next_n}
  flop0 {D flag_next_n QN flag}
  ao1   {A1 flag A2 trailer B1 zero B2 zero Y flag_out}
  buf0  {A flag_out Y trailer_flag}
}

# The design's pins that leave their nets for a new signal.
set eco_loads {
  u_output.u_jet_fifo.u_macro {wdata_in[62]} trailer_flag
}

# The spare flop joins the clk_core scan chain that passes nearest to it.
set eco_scan_flops {flop0}
