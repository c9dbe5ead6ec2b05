include = ["signoff/csi_predictor.limits.toml", "signoff/feeds.toml"]
design = "design.json"

[files]
synth = "build/synth/csi_predictor.v"
def = "build/pnr/9_power.def"
gds = "build/pnr/9_power.gds"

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

# release 1.5 laid out again after the clock-gating change, in its own outline, macro places and pins
[frozen]
start = "build/start/9_power.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5's layout, synthesized again with clock gates on four register banks and placed and routed again in the same outline with the same macro places, pins and feed points, so cells and wires change while every port, pin shape, pin order and the die and core stay"

# the feed points come from the grid of the outline, and the power grid stage must write the same ones
[[rebuilt]]
committed = "signoff/feeds.toml"
built = "build/pnr/feeds.toml"

# release 1.7's own targets against release 1.5 (7,691.9 um2 of standard cells, 10.895 mW on the workload at TT)
[[goal]]
figure = "cell_area_um2"
max = 7730

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 10.645
