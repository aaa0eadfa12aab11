# SPEED GRADE 1G25
# The 1.25 GHz grade of the main design: the targets of the grade, with
# every other target the specification's as for the main design. Not locked.
kind = "block"
kit = "asap7"
cells = 28000                          # ceiling: twice the top's own 14,000-cell estimate

[limits]
ir_drop_pct = 2.0                      # the top's share of the 3% per rail; the tile has 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_128x64 = 2.2, fakeregfile_128x64 = 2.2 }    # 2 mW scaled with the clock

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8                       # 1.25 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 1.6                       # 625 MHz
uncertainty_ns = [0.008, 0.053]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0                       # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.053]

# PORTS
[[timing.port]]
name = ["tower_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.32]               # ready: the jet stream's output budget

[[timing.port]]
name = ["jet_*"]
modes = ["func"]
input_ns = [0.0, 0.4]                # ready: the tower streams' input budget
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_event_cycles"          # reference workload, events back to back
max = 506

[[goal]]
figure = "bench_nostall_event_cycles"  # 80 entries, no stall
max = 360

# OUTLINE
[[goal]]
figure = "die_area_um2"                # 358.56 x 287.28 um, 53% utilization from the areas measured at RTL freeze
max = 103008

# POWER AND CELL AREA
[[goal]]
figure = "power_mw"                    # release 1.4's goal of 67.0 mW scaled with the clock
max = 74.4

[[goal]]
figure = "cell_area_um2"               # the main design's goal of 3,893.5 um2 plus 5%
max = 4088
