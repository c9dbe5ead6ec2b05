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

# release 1.5, the 1.0 GHz grade with less area, is placed and routed again in a smaller outline of the same shape,
# with each interface on its edge in its order and the pins spread over the shorter edges
[frozen]
start = "build/start/9_power.def"
keep = ["ports", "pin_order"]
reason = "release 1.4's 1.0 GHz grade, synthesized alike and placed and routed again in an outline 3.4% smaller that the block fills at the specified utilization, so the die, the core and the pin places change while every port keeps its edge and order"

# the feed points come from the grid of the outline, and the power grid stage must write the same ones
[[rebuilt]]
committed = "signoff/feeds.toml"
built = "build/pnr/feeds.toml"
