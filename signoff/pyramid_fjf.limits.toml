kind = "block"
kit = "asap7"
cells = 28000                          # ceiling: twice the top's own 14,000-cell estimate

[limits]
ir_drop_pct = 2.0                      # the top's share of the 3% per rail; the tile has 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_128x64 = 2.0, fakeregfile_128x64 = 2.0 }

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8889                     # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 1.7778                     # 562.5 MHz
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
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.356]               # ready: the jet stream's output budget

[[timing.port]]
name = ["jet_*"]
modes = ["func"]
input_ns = [0.0, 0.444]                # ready: the tower streams' input budget
output_ns = [0.0, 0.356]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.356]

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
