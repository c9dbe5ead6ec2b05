# ports by die edge
set west_inputs   [get_ports {core_rst_n in_valid in_data[*] in_link[*] in_type[*]}]
set west_outputs  [get_ports in_ready]
set east_inputs   [get_ports out_ready]
set east_outputs  [get_ports {out_valid out_data[*] out_link[*] out_horizon[*]}]
set south_inputs  [get_ports {scan_en scan_in[*]}]
set south_outputs [get_ports {scan_out[*]}]

# drivers, clock port included
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they carry twice the derate of the cells
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram7_256x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
