# SPEED GRADE 1G25
# clk_core at 1.25 GHz. Every stage up to and with the routed ECO is the main
# design's, with its settings; the grade's own stages then start from that
# database under the grade's constraints (plan, Speed grade 1.25 GHz).

# FLAVOUR
# Setup slack in ps that each path keeps at SS once its cells have taken a
# faster flavour, the steps in order (LVT, then SLVT), and the rounds of
# each step while paths stay under the margin.
set flavour_margin 10
set flavour_steps {L SL}
set flavour_rounds 6

# FINAL
# Rows take the fill of their cells' flavour, so SLVT's fill is listed too.
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend filler_masters ${cell}_ASAP7_75t_SL
}

# CLOCK TRUNK
# Buffer, load and new buffer of each split of the clock trunk (none here).
set trunk_splits {}
