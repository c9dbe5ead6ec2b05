name,figure,value
csi_predictor,bench_steady_sweep_cycles,3840
csi_predictor,bench_sweep_cycles,3911
csi_predictor,cell_area_um2,7713.88
csi_predictor,cell_power_mw,10.1905
csi_predictor,core_area_um2,27436.4
csi_predictor,die_area_um2,28890.4
csi_predictor,excepted_endpoints,0
csi_predictor,exceptions,1
csi_predictor,hold_slack_ns,0.005269
csi_predictor,period_ns,1
csi_predictor,power_mw,26.8609
csi_predictor,setup_slack_ns,0.010215
csi_predictor,synth_cells,44474
csi_predictor,timed_endpoints,52032
csi_predictor,wire_length_um,359266
csi_predictor_fast,bench_steady_sweep_cycles,3840
csi_predictor_fast,bench_sweep_cycles,3911
csi_predictor_fast,cell_area_um2,7823.07
csi_predictor_fast,cell_power_mw,11.423
csi_predictor_fast,core_area_um2,27436.4
csi_predictor_fast,die_area_um2,28890.4
csi_predictor_fast,excepted_endpoints,0
csi_predictor_fast,exceptions,1
csi_predictor_fast,hold_slack_ns,0.004066
csi_predictor_fast,period_ns,0.909
csi_predictor_fast,power_mw,28.2809
csi_predictor_fast,setup_slack_ns,0.012247
csi_predictor_fast,synth_cells,45848
csi_predictor_fast,timed_endpoints,52032
csi_predictor_fast,wire_length_um,344366
csi_predictor_ram32,bench_steady_sweep_cycles,3840
csi_predictor_ram32,bench_sweep_cycles,3911
csi_predictor_ram32,cell_area_um2,7701.54
csi_predictor_ram32,cell_power_mw,10.2625
csi_predictor_ram32,core_area_um2,27610.3
csi_predictor_ram32,die_area_um2,29069.3
csi_predictor_ram32,excepted_endpoints,0
csi_predictor_ram32,exceptions,1
csi_predictor_ram32,hold_slack_ns,0.006085
csi_predictor_ram32,period_ns,1
csi_predictor_ram32,power_mw,50.3583
csi_predictor_ram32,setup_slack_ns,0.010543
csi_predictor_ram32,synth_cells,44456
csi_predictor_ram32,timed_endpoints,52312
csi_predictor_ram32,wire_length_um,364537
csi_predictor_tall,bench_steady_sweep_cycles,3840
csi_predictor_tall,bench_sweep_cycles,3911
csi_predictor_tall,cell_area_um2,7671.31
csi_predictor_tall,cell_power_mw,10.2289
csi_predictor_tall,core_area_um2,27433.7
csi_predictor_tall,die_area_um2,28889.4
csi_predictor_tall,excepted_endpoints,0
csi_predictor_tall,exceptions,1
csi_predictor_tall,hold_slack_ns,0.006137
csi_predictor_tall,period_ns,1
csi_predictor_tall,power_mw,26.899
csi_predictor_tall,setup_slack_ns,0.010325
csi_predictor_tall,synth_cells,44474
csi_predictor_tall,timed_endpoints,52032
csi_predictor_tall,wire_length_um,331745
