include = "signoff/pyramid_fjf.limits.toml"
design = "designs/pyramid_fjf_eco.json"
patience = 4

# clk_cfg is divided from clk_core outside the block, with rising edges
# aligned at the pins, so paths between them are timed as synchronous.
related_clocks = [["clk_core", "clk_cfg"]]

# The tile views come from the routed tile; CI points this at the placed
# tile's views with -D tile_views=build/fjf_tile/placed_views.
[vars]
tile_views = "build/fjf_tile/abstract"

[files]
synth = "build/pyramid_fjf_eco/synth.v"
def = "build/pyramid_fjf_eco/final.def"
gds = "build/pyramid_fjf_eco/final.gds"

# RELEASE 1.7 ECO
# Release 1.6's routed top takes the trailer flag by metal alone: the logic
# is wired from spare cells, and only the nets that the change touches are
# routed (plan, Metal-only ECOs). V1 onto a spare's pin counts on M1, so no
# signal layer is held by name; M8 and M9 carry only supply.
[frozen]
start = "build/pyramid_fjf/final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "metal-only ECO on release 1.6's routed top"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The change's own nets: the five signals that it takes from the design,
# the jet FIFO's write-data bit 62 leaving its tie, the scan input and scan
# enable of the chain link, the group's TIELO net and the eight new nets
# between the spares (eco.rpt of the ECO's build). No other net may move.
[[goal]]
figure = "nets_rerouted"
max = 17

# RELEASE 1.4 GOALS
# The goals of release 1.3, which gave 64.68 mW (the SRAMs at the assumed
# 2 mW each) and left the cell area at 3,905.3 um2.
[[goal]]
figure = "power_mw"
max = 67.0

# Release 1.6 adds the 43.5 um2 of the top's spare cells to the cell area
# (plan, Spare cells).
[[goal]]
figure = "cell_area_um2"
max = 3893.5

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pyramid_fjf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pyramid_fjf.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fjf_tile"
lef = "$tile_views/fjf_tile.lef"
gds = "build/fjf_tile/final.gds"
lib = { slow = "$tile_views/fjf_tile_ss.lib", typical = "$tile_views/fjf_tile_tt.lib", fast = "$tile_views/fjf_tile_ff.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers and the list window are word addressed, so address bits 1:0 are ignored"

# FAULTS
# The own checks of the ECO layout, each on the built ECO of a copy of the
# project with one fault planted. make's -o keeps the copy from rebuilding
# the layout that the fault was planted in.
[[fault]]
name = "tile_clocked_from_port"
build = "python3 scripts/plant_fault.py tile3-clock-from-port build/pyramid_fjf_eco/final.v build/pyramid_fjf_eco/final.v"
command = "make TOP_TILE_VIEWS=build/fjf_tile/abstract -o build/pyramid_fjf_eco/final.v -o build/fjf_tile/final.v -o build/pyramid_fjf_eco/final_openroad.spef -o build/fjf_tile/final_openroad.spef flat-timing-eco"
needs = ["build/pyramid_fjf_eco/final.v", "build/pyramid_fjf_eco/final_openroad.spef", "build/fjf_tile/final.v", "build/fjf_tile/final_openroad.spef"]
says = "FLAT TIMING FAILED"

[[fault]]
name = "wire_moved_and_spare_pin_open"
build = "python3 scripts/plant_fault.py eco-wire-moved-m1-jog-spare-open build/pyramid_fjf_eco/final.def build/pyramid_fjf_eco/final.def"
command = "make TOP_TILE_VIEWS=build/fjf_tile/abstract -o build/pyramid_fjf_eco/final.def -o build/pyramid_fjf/final.def eco-wires"
needs = ["build/pyramid_fjf_eco/final.def", "build/pyramid_fjf/final.def"]
says = "FAIL every net whose pins stayed keeps its wires"

[[fault]]
name = "cell_and_wires_in_keepout"
build = "python3 scripts/plant_keepout_fault.py --def build/pyramid_fjf_eco --settings flow/pyramid_fjf/settings.tcl --out build/pyramid_fjf_eco/final.def"
command = "make TOP_TILE_VIEWS=build/fjf_tile/abstract -o build/pyramid_fjf_eco/final.def keepout-eco"
needs = ["build/pyramid_fjf_eco/final.def", "build/fjf_tile/abstract/fjf_tile.lef"]
says = "inside the keep-out"
