include = "signoff/pyramid_fjf.limits.toml"
design = "designs/pyramid_fjf.json"
patience = 4

# clk_cfg is divided from clk_core outside the block, with rising edges
# aligned at the pins, so paths between them are timed as synchronous.
related_clocks = [["clk_core", "clk_cfg"]]

# The tile views come from the routed tile; CI points this at the placed
# tile's views with -D tile_views=build/fjf_tile/placed_views.
[vars]
tile_views = "build/fjf_tile/abstract"

[files]
synth = "build/pyramid_fjf/synth.v"
def = "build/pyramid_fjf/final.def"
gds = "build/pyramid_fjf/final.gds"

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
# The own checks of the top, each on the built top of a copy of the project
# with one fault planted. make's -o keeps the copy from rebuilding the layout
# that the fault was planted in, and the keep-out check reads the routed
# tile's abstract, as under make signoff.
[[fault]]
name = "tile_clocked_from_port"
build = "python3 scripts/plant_fault.py tile3-clock-from-port build/pyramid_fjf/final.v build/pyramid_fjf/final.v"
command = "make -o build/pyramid_fjf/final.v -o build/fjf_tile/final.v -o build/pyramid_fjf/final_openroad.spef -o build/fjf_tile/final_openroad.spef flat-timing-top"
needs = ["build/pyramid_fjf/final.v", "build/pyramid_fjf/final_openroad.spef", "build/fjf_tile/final.v", "build/fjf_tile/final_openroad.spef"]
says = "FLAT TIMING FAILED"

[[fault]]
name = "cell_and_wires_in_keepout"
build = "python3 scripts/plant_keepout_fault.py --def build/pyramid_fjf --settings flow/pyramid_fjf/settings.tcl --out build/pyramid_fjf/final.def"
command = "make TOP_TILE_VIEWS=build/fjf_tile/abstract keepout-top"
needs = ["build/pyramid_fjf/final.def", "build/fjf_tile/abstract/fjf_tile.lef"]
says = "inside the keep-out"

[[fault]]
name = "jet_valid_unreset"
build = "python3 scripts/plant_fault.py jet-valid-unreset rtl/top/fjf_output_skid.sv rtl/top/fjf_output_skid.sv"
command = "make xcheck-rtl"
says = "unknown: jet_valid"
