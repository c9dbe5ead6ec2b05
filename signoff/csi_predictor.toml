include = ["signoff/csi_predictor.limits.toml", "signoff/feeds.toml"]
design = "design.json"
# The equivalence check of the fixed netlist against the RTL synthesized again meets two syntheses of
# unit 0's multipliers that differ in structure: at patience 1, 50 of its product registers were
# undecided, at 4 and at 12 the same 22 (the engine's conflict limit does not grow), so 4 is kept;
# release-1.2's run at 4 left 50 again, so the count varies between runs
# (help: patience multiplies every tool's time-out); tb/pending holds the rest as a tool item
patience = 4

[files]
synth = "build/synth/csi_predictor.v"
def = "build/pnr/9_fix.def"
gds = "build/pnr/9_fix.gds"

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

# release 1.2 is a metal-only fix on release 1.1's routed layout: spare cells rewired in place of
# their ties, and only the changed nets routed again, on M1 to M4; every layer above V3 (and V0
# below M1) is kept as release 1.1 has it
[frozen]
start = "build/start/8_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V0", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the clamp of field m made after tape-out with spare cells and metal alone; the nets that the fix changes ran on M1 to M4 already and are routed again there, so only M1 to M4 and V1 to V3 change"

# the feed points are fixed with the outline; the power grid stage of release 1.1, whose grid the fix
# keeps, must still write the same ones
[[rebuilt]]
committed = "signoff/feeds.toml"
built = "build/start/feeds.toml"
