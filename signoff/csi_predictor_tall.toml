include = ["signoff/csi_predictor.limits.toml", "signoff/feeds_tall.toml"]
design = "design.json"

[files]
synth = "build/csi_predictor_tall/synth/csi_predictor.v"
def = "build/csi_predictor_tall/pnr/9_power.def"
gds = "build/csi_predictor_tall/pnr/9_power.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# release 1.7's product laid out again in a portrait outline with macro and pin places of its own
[frozen]
start = "build/csi_predictor_tall/start/9_power.def"
keep = ["ports", "pin_order"]
reason = "release 1.7's product RTL and netlist placed and routed again in a portrait outline, 1.2 times as tall as wide, for a second modem's slot: the ports keep their names and directions, since the block fills the same interface, and each edge keeps its pin order, which the top level's buses follow; the pin places and the die and core change by design, so pins and outline are not kept"

# the feed points come from the grid of the derivative's outline, and the power grid stage must write the same ones
[[rebuilt]]
committed = "signoff/feeds_tall.toml"
built = "build/csi_predictor_tall/pnr/feeds.toml"

# release 1.8's own targets against release 1.7's product (7,713.9 um2 of standard cells, 10.190 mW on the workload at TT)
[[goal]]
figure = "cell_area_um2"
max = 7791

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 10.394
