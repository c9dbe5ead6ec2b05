create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mission mode holds scan_en low, and the shift paths are timed in the shift mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# loads
set_load 4 $west_outputs
set_load 12 $east_outputs
set_load 4 $south_outputs

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# west edge, the estimator abuts
set_input_delay {*}$outside -max 444 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 444 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# east edge, the report engine across a channel
set_input_delay {*}$outside -max 555 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max 555 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# south edge, scan
set_input_delay {*}$outside -max 444 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 555 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs
