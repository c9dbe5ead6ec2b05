# csi_predictor_ram32: the same block with each 256x256 state memory built from eight 256x32 slices;
# every bar, budget and goal is the product's
kind = "block"
kit = "asap7"
# twice the planned 50,000 cells, since synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the derivative holds twenty 256x32 macros (four history banks and sixteen state slices) and no 256x256
[power]
macro_mw.fakeram7_256x32 = 1.5

# 900 MHz at SS 0.63 V 100 C; hold also at FF
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# west edge, the estimator abuts
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# east edge, the report engine across a channel
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 12.0

# reset, clock and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 12.0

# one 256-link sweep at horizon 4 from idle, first pilot accepted to last prediction taken
[[goal]]
figure = "bench_sweep_cycles"
max = 4096

# the outline fixed at RTL freeze: die 187.164 x 159.840 um, 54% utilization at about 1.2:1
[[goal]]
figure = "die_area_um2"
max = 29917
