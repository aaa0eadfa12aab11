# SPEED GRADE 1G25
# The 1.25 GHz grade of the main design: the targets of the grade, with
# every other target the specification's as for the main design. Not locked.
kind = "block"
kit = "asap7"
cells = 52000                          # ceiling: twice the tile's 26,000-cell estimate

[limits]
ir_drop_pct = 1.0                      # the tile's share of the 3% per rail; the top has 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_64x64 = 2.2 }    # 2 mW scaled with the clock

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8                       # 1.25 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0                       # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# OUTLINE
[[goal]]
figure = "die_area_um2"                # 77.22 x 77.22 um, 52% utilization from the areas measured at RTL freeze
max = 5963

# CELL AREA
[[goal]]
figure = "cell_area_um2"               # the main design's goal of 3,214.8 um2 plus 5%
max = 3375
