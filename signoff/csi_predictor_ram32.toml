include = ["signoff/csi_predictor_ram32.limits.toml", "signoff/feeds_ram32.toml"]
design = "designs/csi_predictor_ram32.json"

[files]
synth = "build/csi_predictor_ram32/synth/csi_predictor.v"
def = "build/csi_predictor_ram32/pnr/9_power.def"
gds = "build/csi_predictor_ram32/pnr/9_power.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# not in the derivative's layout, but in release 1.5's, which the frozen check reads
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# the derivative of release 1.5 whose state memories are built from 256x32 slices, laid out in an outline of its own
[frozen]
start = "build/csi_predictor_ram32/start/9_power.def"
keep = ["ports", "pin_order"]
reason = "release 1.5, the product that the derivative is made from, with each 256x256 state memory replaced by eight 256x32 slices, so the macros, the outline, the macro places and the pin places change while every port keeps its edge and order"

# the feed points come from the grid of the derivative's outline, and the power grid stage must write the same ones
[[rebuilt]]
committed = "signoff/feeds_ram32.toml"
built = "build/csi_predictor_ram32/pnr/feeds.toml"
