include = "signoff/fjf_tile.limits.toml"
design = "designs/fjf_tile.json"

[files]
synth = "build/fjf_tile/synth.v"
def = "build/fjf_tile/final.def"
gds = "build/fjf_tile/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fjf_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fjf_tile.shift.sdc"]

# PORTS
# The tile's budgets are set from the top's floorplan (plan, Clocking and
# port budgets). Every input but stall meets a register at the pins.
[[timing.port]]
name = ["list_*", "load_*", "threshold*"]
modes = ["func"]
input_ns = [0.0, 0.533]

[[timing.port]]
name = ["fill_a_*", "fill_b_*"]
modes = ["func"]
input_ns = [0.0, 0.62]

[[timing.port]]
name = ["stall"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["result_*"]
modes = ["func"]
output_ns = [0.0, 0.533]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# MACROS
# The top's macros are named here because the tile is tested where it stands,
# in the top's testbench.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# TILE BENCH
# The tile's own bench gives what the top never does at the tile's pins:
# random fields in cycles without a list or load word, and a reset while the
# stall is high.
[[extra_bench]]
top = "fjf_tile_tb"
files = ["tests/units/fjf_tile_tb.sv"]
plusargs = ["+seed=11"]
