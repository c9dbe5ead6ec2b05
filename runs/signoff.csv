name,figure,value
csi_predictor,bench_steady_sweep_cycles,3840
csi_predictor,bench_sweep_cycles,3911
csi_predictor,cell_area_um2,7962.88
csi_predictor,core_area_um2,28435.9
csi_predictor,die_area_um2,29916.3
csi_predictor,excepted_endpoints,0
csi_predictor,exceptions,1
csi_predictor,hold_slack_ns,0.005524
csi_predictor,period_ns,1
csi_predictor,power_mw,27.6018
csi_predictor,setup_slack_ns,0.016216
csi_predictor,synth_cells,44375
csi_predictor,timed_endpoints,52020
csi_predictor,wire_length_um,361290
