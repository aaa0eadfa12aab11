# SPEED GRADE 1G25 (plan, Speed grade 1.25 GHz)
# The grade's layout is the main design's to the routed ECO stage, built on
# the grade's tile, and so is its netlist before layout, both rebuilt in the
# grade's base folder.
include = "signoff/pyramid_fjf_1g25.limits.toml"
design = "designs/pyramid_fjf_1g25.json"
patience = 4

# clk_cfg is divided from clk_core outside the block, with rising edges
# aligned at the pins, so paths between them are timed as synchronous.
related_clocks = [["clk_core", "clk_cfg"]]

# The tile views come from the grade's routed tile.
[vars]
tile_views = "build/1g25/fjf_tile/abstract"

[files]
synth = "build/1g25/base/pyramid_fjf/synth.v"
def = "build/1g25/pyramid_fjf/final.def"
gds = "build/1g25/pyramid_fjf/final.gds"

# FROZEN
# The grade is the main design's routed ECO layout with cells in other
# flavours and, where the main design does not carry it, one more trunk
# buffer. That buffer's three nets are routed again, and the router moves
# wires of some neighbours, so no layer is held and the clock tree gains a
# cell.
[frozen]
start = "build/1g25/base/pyramid_fjf/12_eco.def"
keep = ["logic", "placement", "pins", "pin_order", "outline"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pyramid_fjf_1g25.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pyramid_fjf_1g25.shift.sdc"]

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
gds = "build/1g25/fjf_tile/final.gds"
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
# The own checks of the grade's top, each on the built grade of a copy of the
# project with one fault planted, as in the main design's configuration.
[[fault]]
name = "tile_clocked_from_port"
build = "python3 scripts/plant_fault.py tile3-clock-from-port build/1g25/pyramid_fjf/final.v build/1g25/pyramid_fjf/final.v"
command = "make GRADE=1g25 -o build/1g25/pyramid_fjf/final.v -o build/1g25/fjf_tile/final.v -o build/1g25/pyramid_fjf/final_openroad.spef -o build/1g25/fjf_tile/final_openroad.spef flat-timing-top"
needs = ["build/1g25/pyramid_fjf/final.v", "build/1g25/pyramid_fjf/final_openroad.spef", "build/1g25/fjf_tile/final.v", "build/1g25/fjf_tile/final_openroad.spef"]
says = "FLAT TIMING FAILED"

[[fault]]
name = "cell_and_wires_in_keepout"
build = "python3 scripts/plant_keepout_fault.py --def build/1g25/pyramid_fjf --settings flow/pyramid_fjf/settings.tcl --out build/1g25/pyramid_fjf/final.def"
command = "make GRADE=1g25 TOP_TILE_VIEWS=build/1g25/fjf_tile/abstract keepout-top"
needs = ["build/1g25/pyramid_fjf/final.def", "build/1g25/fjf_tile/abstract/fjf_tile.lef"]
says = "inside the keep-out"
