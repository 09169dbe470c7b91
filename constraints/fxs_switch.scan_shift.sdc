source /opt/signoff/sdc.tcl
set pll [get_cells -hierarchical -filter "ref_name == core_pll" *]

# shift clock, ref_clk passed through the PLL bypass onto the core tree
create_clock -name scan_clk -period 10000 [get_ports ref_clk]

# apb clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# forwarded clocks
create_generated_clock -name west_clk -source [get_ports ref_clk] -master_clock scan_clk -divide_by 1 [get_ports west_clk]
create_generated_clock -name east_clk -source [get_ports ref_clk] -master_clock scan_clk -divide_by 1 [get_ports east_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# test controls
# scan_mode and scan_enable are held high while the chains shift
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_enable]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the register files inside the banks have a typical view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# tester ports
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 [get_ports {ingress* scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {ingress* scan_in*}]
set_output_delay {*}$outside -max 4000 [get_ports {egress* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {egress* scan_out*}]

# apb ports
set apb_outside [at_mean_arrival apb_clk]
set_input_delay {*}$apb_outside -max 5000 [get_ports -filter "direction == input" apb_p*]
set_input_delay {*}$apb_outside -min 0 [get_ports -filter "direction == input" apb_p*]
set_output_delay {*}$apb_outside -max 5000 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]

# apb and shift crossings
# chains never mix the two clocks, so a functional crossing, the PLL configuration included, carries no shift data and only its delay is bounded
set_max_delay -ignore_clock_latency 10000 -from [get_clocks apb_clk] -to [get_clocks scan_clk]
# as above, from scan_clk to apb
set_max_delay -ignore_clock_latency 10000 -from [get_clocks scan_clk] -to [get_clocks apb_clk]
# no hold check between the two clocks
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks scan_clk]
# as above, from scan_clk to apb
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks apb_clk]

# resets, driven by the tester like its other inputs
# scan_mode holds the reset synchronizers' clears inactive, so neither reset port reaches a timed pin in this mode
set_input_delay {*}$outside -max 4000 [get_ports reset_n]
set_input_delay {*}$outside -min 0 [get_ports reset_n]
set_input_delay {*}$apb_outside -max 5000 [get_ports apb_reset_n]
set_input_delay {*}$apb_outside -min 0 [get_ports apb_reset_n]
