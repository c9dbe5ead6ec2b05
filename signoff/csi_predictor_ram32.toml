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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# release 1.6's derivative laid out again after the clock-gating change, in its own outline, macro places and pins
[frozen]
start = "build/csi_predictor_ram32/start/9_power.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6's derivative, synthesized again with clock gates on four register banks and placed and routed again in the same outline with the same macro places, pins and feed points, so cells and wires change while every port, pin shape, pin order and the die and core stay"

# the feed points come from the grid of the derivative's outline, and the power grid stage must write the same ones
[[rebuilt]]
committed = "signoff/feeds_ram32.toml"
built = "build/csi_predictor_ram32/pnr/feeds.toml"

# release 1.7's own targets against release 1.6's derivative (7,679.4 um2 of standard cells, 11.033 mW on the workload at TT)
[[goal]]
figure = "cell_area_um2"
max = 7717

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 10.783
