include = "signoff/fjf_tile.limits.toml"
design = "designs/fjf_tile.json"

[files]
synth = "build/fjf_tile/synth.v"
def = "build/fjf_tile/final.def"
gds = "build/fjf_tile/final.gds"

# RELEASE 1.6 GOALS
# Release 1.3's cell area (3,180 um2, held at release 1.2's recovery) plus
# the 34.8 um2 of the tile's spare cells (plan, Spare cells).
[[goal]]
figure = "cell_area_um2"
max = 3214.8

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fjf_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fjf_tile.shift.sdc"]

# PORTS
# The tile's budgets are set from the top's floorplan (plan, Clocking and
# port budgets). Every input but stall meets a register at the pins. The
# earliest input change is the top's shortest path to a tile pin, about half
# of what the routed top of release 1.1 gave at FF (plan, Tile port
# budgets): 30 ps, and 15 ps at scan_in.
[[timing.port]]
name = ["list_*", "load_*", "threshold*"]
modes = ["func"]
input_ns = [0.03, 0.533]

[[timing.port]]
name = ["fill_a_*", "fill_b_*"]
modes = ["func"]
input_ns = [0.03, 0.62]

[[timing.port]]
name = ["stall"]
modes = ["func"]
input_ns = [0.03, 0.3]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.015, 0.533]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.015, 4.0]

[[timing.port]]
name = ["result_*"]
modes = ["func"]
output_ns = [0.0, 0.533]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.03, 0.533]
output_ns = [0.0, 0.533]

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
# The own checks of the tile, each on the built tile of a copy of the project
# with one fault planted. make's -o keeps the copy from rebuilding the layout
# that the fault was planted in.
[[fault]]
name = "pin_on_west_edge"
build = "python3 scripts/misplace_pin.py build/fjf_tile/7_detail_place.def build/fjf_tile/7_detail_place.def scan_en"
command = "make -o build/fjf_tile/7_detail_place.odb check-floorplan"
needs = ["build/fjf_tile/1_floorplan.def", "build/fjf_tile/7_detail_place.def"]
says = "pin scan_en is on the left edge"

[[fault]]
name = "flop_clocked_from_port"
build = "make -o build/fjf_tile/13_final.odb plant-clock-bypass"
command = "make -o build/fjf_tile/13_final.odb -o build/fjf_tile/final_openroad.spef clock-check-tile"
needs = ["build/fjf_tile/13_final.odb", "build/fjf_tile/final_openroad.spef"]
says = "CLOCK CHECK FAILED: skew"

[[fault]]
name = "scan_input_tied_low"
build = "python3 scripts/plant_fault.py scan-input-low build/fjf_tile/final.v build/fjf_tile/final.v"
command = "make -o build/fjf_tile/final.v scan-flush-tile"
needs = ["build/fjf_tile/final.v", "build/fjf_tile/scan_chains.txt"]
says = "scan_flush: FAIL"

[[fault]]
name = "third_of_cells_slvt"
build = "python3 scripts/plant_fault.py third-of-cells-slvt build/fjf_tile/final.v build/fjf_tile/final.v"
command = "make slvt-share-tile"
needs = ["build/fjf_tile/final.v"]
says = "FAIL: SLVT share over"
