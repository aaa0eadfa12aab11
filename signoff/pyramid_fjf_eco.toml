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
# The routed top of release 1.6 takes the trailer flag of release 1.7
# (eco/) on its routed database. Its cells keep their places: the change
# only adds cells and moves the inputs of some.
[frozen]
start = "build/pyramid_fjf/final.def"
keep = ["pins", "pin_order", "outline", "placement"]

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the ECO stage stitches its new flops into the chains"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers and the list window are word addressed, so address bits 1:0 are ignored"
