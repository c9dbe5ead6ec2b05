include = ["signoff/csi_predictor.limits.toml", "signoff/feeds_fast.toml"]
design = "designs/csi_predictor_fast.json"

[files]
synth = "build/csi_predictor_fast/synth/csi_predictor.v"
def = "build/csi_predictor_fast/pnr/9_power.def"
gds = "build/csi_predictor_fast/pnr/9_power.gds"

# core_clk at 909 ps, 1.1 GHz
[[mode]]
name = "func"
sdc = ["constraints/func_fast.sdc"]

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

# release 1.7's product synthesized again at 909 ps and laid out again in a core 1.944 um wider
[frozen]
start = "build/csi_predictor_fast/start/9_power.def"
keep = ["ports", "pin_order"]
reason = "release 1.7's product RTL synthesized again at 909 ps and placed and routed again in an outline derived as the product's for the grade's larger standard-cell area: the ports keep their names and directions, since the grade fills the same interface, and each edge keeps its pin order, which the top level's buses follow; the core keeps its height and widens by 1.944 um, so the east pins and the die and core move by design, and the south pins are scaled along the longer edge"

# the feed points come from the grid of the outline, and the power grid stage must write the same ones
[[rebuilt]]
committed = "signoff/feeds_fast.toml"
built = "build/csi_predictor_fast/pnr/feeds.toml"

# release 1.9's own targets against release 1.7's product (7,713.9 um2 of standard cells, 10.190 mW on the workload at TT at 1.0 GHz)
[[goal]]
figure = "cell_area_um2"
max = 8331

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 12.33
