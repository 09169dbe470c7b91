source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 914.286 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# test controls
# scan_mode and scan_enable are held low in functional operation
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_enable]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# bank status, configuration and reset inputs
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 650 [get_ports -filter "direction == input" {status_* cfg_* reset_n}]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" {status_* cfg_* reset_n}]

# bank requests, calendar, crossbar, packet lane, egress stage and configuration outputs
set_output_delay {*}$outside -max 650 [get_ports -filter "direction == output" {read_* calendar_* crossbar_* packet_* output_* cfg_*}]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" {read_* calendar_* crossbar_* packet_* output_* cfg_*}]

# scan chains
set_input_delay {*}$outside -max 650 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 650 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
# chains are stitched by location, not by port, and shift data crosses the ports only in scan_shift mode, where it is timed
set_false_path -setup -from [get_ports scan_in*]
# as above, for the chain ends
set_false_path -setup -to [get_ports scan_out*]
