# SPEED GRADE 1G25 (plan, Speed grade 1.25 GHz)
# The grade's layout is the main design's to the routed ECO stage, and so is
# its netlist before layout, both rebuilt in the grade's base folder.
include = "signoff/fjf_tile_1g25.limits.toml"
design = "designs/fjf_tile_1g25.json"

[files]
synth = "build/1g25/base/fjf_tile/synth.v"
def = "build/1g25/fjf_tile/final.def"
gds = "build/1g25/fjf_tile/final.gds"

# FROZEN
# The grade is the main design's routed ECO layout with cells in other
# flavours.
[frozen]
start = "build/1g25/base/fjf_tile/12_eco.def"
keep = ["logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fjf_tile_1g25.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fjf_tile_1g25.shift.sdc"]

# PORTS
# The tile's budgets are the main design's shares of the 800 ps period (plan,
# Speed grade 1.25 GHz). Every input but stall meets a register at the pins. The
# earliest input change is the top's shortest path to a tile pin, about half
# of what the routed top of release 1.1 gave at FF (plan, Tile port
# budgets): 30 ps, and 15 ps at scan_in.
[[timing.port]]
name = ["list_*", "load_*", "threshold*"]
modes = ["func"]
input_ns = [0.03, 0.48]

[[timing.port]]
name = ["fill_a_*", "fill_b_*"]
modes = ["func"]
input_ns = [0.03, 0.558]

[[timing.port]]
name = ["stall"]
modes = ["func"]
input_ns = [0.03, 0.27]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.015, 0.48]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.015, 4.0]

[[timing.port]]
name = ["result_*"]
modes = ["func"]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.03, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.03, 4.0]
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

# FAULTS
# The own checks of the grade's tile, each on the built grade of a copy of
# the project with one fault planted. The floorplan is the main design's,
# whose configuration plants the misplaced pin.
[[fault]]
name = "flop_clocked_from_port"
build = "make GRADE=1g25 -o build/1g25/fjf_tile/13_final.odb plant-clock-bypass"
command = "make GRADE=1g25 -o build/1g25/fjf_tile/13_final.odb -o build/1g25/fjf_tile/final_openroad.spef clock-check-tile"
needs = ["build/1g25/fjf_tile/13_final.odb", "build/1g25/fjf_tile/final_openroad.spef"]
says = "CLOCK CHECK FAILED: skew"

[[fault]]
name = "scan_input_tied_low"
build = "python3 scripts/plant_fault.py scan-input-low build/1g25/fjf_tile/final.v build/1g25/fjf_tile/final.v"
command = "make GRADE=1g25 -o build/1g25/fjf_tile/final.v scan-flush-tile"
needs = ["build/1g25/fjf_tile/final.v", "build/1g25/fjf_tile/scan_chains.txt"]
says = "scan_flush: FAIL"

[[fault]]
name = "third_of_cells_slvt"
build = "python3 scripts/plant_fault.py third-of-cells-slvt build/1g25/fjf_tile/final.v build/1g25/fjf_tile/final.v"
command = "make GRADE=1g25 slvt-share-tile"
needs = ["build/1g25/fjf_tile/final.v"]
says = "FAIL: SLVT share over"
