source /opt/signoff/sdc.tcl
set pll [get_cells -hierarchical -filter "ref_name == core_pll" *]

# reference clock
create_clock -name ref_clk -period 6400 [get_ports ref_clk]

# core clock
create_clock -name core_clk -period 914.286 [get_pins -of_objects $pll -filter "lib_pin_name == clk_out"]

# apb clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# forwarded clocks
create_generated_clock -name west_clk -source [get_pins -of_objects $pll -filter "lib_pin_name == clk_out"] -divide_by 1 [get_ports west_clk]
create_generated_clock -name east_clk -source [get_pins -of_objects $pll -filter "lib_pin_name == clk_out"] -divide_by 1 [get_ports east_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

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
# the register files inside the banks have a typical view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# west ingress and east egress
# the shim launches the ingress words on west_clk and the mux takes the egress words on east_clk, so each budget
# counts from the forwarded clock's edge at its port. OpenSTA mixes a generated clock's latency across the corners
# of one session, so a session with several corners and a built tree counts from core_clk at the trunk buffer that
# drives the port, the same edge less the last wire
proc forwarded_edge {clock} {
    if {![sta::multi_scene] || ![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return [list -clock $clock]
    }
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    set edges [[lindex [$port vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "wire"} {
            set driver [$edge from_pin]
        }
    }
    $edges finish
    return [list -clock core_clk -reference_pin $driver]
}
set west_edge [forwarded_edge west_clk]
set_input_delay {*}$west_edge -max 366 [get_ports ingress*]
set_input_delay {*}$west_edge -min 0 [get_ports ingress*]
set east_edge [forwarded_edge east_clk]
set_output_delay {*}$east_edge -max 366 [get_ports egress*]
set_output_delay {*}$east_edge -min 0 [get_ports egress*]

# scan chains
set outside [at_mean_arrival core_clk]
# in this mode scan_enable is held low and the scan inputs carry no data, so they get no outside budget; the tester's
# budget is timed in scan_shift mode
set_input_delay {*}$outside -max 0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 366 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
# chains are stitched by location, not by port, and shift data crosses the ports only in scan_shift mode, where it is
# timed; the ports of the apb_clk chain stay under the bound of the apb and core crossings below
set_false_path -setup -from [get_ports scan_in*] -to [get_clocks core_clk]
# as above, for the chain ends
set_false_path -setup -from [get_clocks core_clk] -to [get_ports scan_out*]

# apb
set apb_outside [at_mean_arrival apb_clk]
set_input_delay {*}$apb_outside -max 5000 [get_ports -filter "direction == input" apb_p*]
set_input_delay {*}$apb_outside -min 0 [get_ports -filter "direction == input" apb_p*]
set_output_delay {*}$apb_outside -max 5000 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]

# apb and core crossings
# apb_clk and core_clk are asynchronous, and every crossing passes a synchronizer or a handshake whose data is held, so only the wire and logic delay is bounded
set_max_delay -ignore_clock_latency 914.286 -from [get_clocks apb_clk] -to [get_clocks core_clk]
# as above, from core to apb
set_max_delay -ignore_clock_latency 914.286 -from [get_clocks core_clk] -to [get_clocks apb_clk]
# hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# as above, from core to apb
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# resets
# reset_n is referred to the clock's edge without the tree's latency, since it is asynchronous and its bound below
# is the delay from the port alone
set_input_delay -clock core_clk 0 [get_ports reset_n]
set_input_delay {*}$apb_outside 0 [get_ports apb_reset_n]
# reset_n clears the reset synchronizers of the core and apb domains asynchronously, and a release close to an edge
# can leave only a first stage unsettled, which its second stage resolves, so recovery is replaced by a bound on the
# delay from the port to the clear pins
set_max_delay -ignore_clock_latency 914.286 -from [get_ports reset_n]
# no hold or removal check on an asynchronous input
set_false_path -hold -from [get_ports reset_n]
# apb_reset_n clears the apb reset synchronizer asynchronously, as above
set_max_delay -ignore_clock_latency 10000 -from [get_ports apb_reset_n]
# no hold or removal check on an asynchronous input
set_false_path -hold -from [get_ports apb_reset_n]

# pll interface
# lock is launched by ref_clk and read only through synchronizers in the core and apb domains
set_max_delay -ignore_clock_latency 914.286 -through [get_pins -of_objects $pll -filter "lib_pin_name == lock"]
# hold is meaningless on a crossing into a synchronizer
set_false_path -hold -through [get_pins -of_objects $pll -filter "lib_pin_name == lock"]
# multiplier, bandwidth, bypass and reset come from apb registers that are written only while the PLL is held in reset or unlocked, and are static once it locks
set_max_delay -ignore_clock_latency 6400 -from [get_clocks apb_clk] -to [get_clocks ref_clk]
# as above, the hold side
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks ref_clk]
