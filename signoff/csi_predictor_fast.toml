include = ["signoff/csi_predictor.limits.toml", "signoff/feeds.toml"]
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

# release 1.7's product synthesized again at 909 ps and laid out again in the product's slot
[frozen]
start = "build/csi_predictor_fast/start/9_power.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a drop-in for the product's slot: release 1.7's product RTL synthesized again at 909 ps and placed and routed again in the product's outline with the product's macro places, pins and feed points, so cells and wires change while every port, pin shape, pin order and the die and core stay, and one floorplan slot, bus route and grid pattern of the top level takes either hard macro"

# the feed points are the product's, which the power grid stage reads and must write back unchanged
[[rebuilt]]
committed = "signoff/feeds.toml"
built = "build/csi_predictor_fast/pnr/feeds.toml"

# release 1.10's own targets: standard-cell area 26 um2 below the top of the utilization band in the product's
# outline (7,876 um2), and standard-cell power no higher than release 1.9's grade (11.439 mW on the workload at TT
# at 1.1 GHz)
[[goal]]
figure = "cell_area_um2"
max = 7850

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 11.439
