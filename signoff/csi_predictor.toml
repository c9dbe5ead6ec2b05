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

# release 1.4, the 1.0 GHz grade, is synthesized, placed and routed again inside release 1.3's outline, pins and
# feed points
[frozen]
start = "build/start/9_power.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a 1.0 GHz grade of the block, synthesized at the new period and placed and routed again inside release 1.3's outline, with its pins and feed points"

# the feed points are fixed with the outline, and the power grid stage must still write the same ones
[[rebuilt]]
committed = "signoff/feeds.toml"
built = "build/pnr/feeds.toml"
