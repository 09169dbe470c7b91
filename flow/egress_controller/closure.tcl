# the reset port reaches about twenty input registers through one gate each. Hold buffers on its shared net
# (three deep at the global route of egress_controller.12) took 84 ps of setup from all of them, so the net is
# left as it is and hold is mended on each register's own net
set_dont_touch [get_nets reset_n]
# sign-off's electrical check asks for a buffer at each port that meets logic. reset_n enters on the east edge, and
# all but two of its twenty input registers lie along the west edge, up to 160 um away. placement's tree reached
# three of them through five buffers, the last a BUFx3 for one gate, and missed the 650 ps input budget by 13.1 ps;
# the port buffer, which takes the long wire from the port's driver, and the tree without its single-load buffers
# gave -2.7 ps on placement estimates (egress_controller.12). both edits are made ahead of the global route, so
# that their nets are routed with every other net
set port_buffers {reset_n status_marker[0]}
set port_buffer BUFx12f_ASAP7_75t_SL
set port_trees {reset_n}

# clock tree
# SLVT buffers take about 36 ps off the registers' latency (345 to 309 ps at placement in the bank), which the top's insertion target needs
set macro_clock_pins {}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# flat timing reads hold inside a partition a few ps worse than the partition alone, and the routed bank
# missed by 2.3 ps with a margin of 5
set hold_margin 12

# last repair on the routed database, in ps
set eco_setup_margin 2
set eco_hold_margin 8

# routing
# M2 and M3 are derated hard, since detailed routes at 0.5 and 0.4 left about 15,000 violations after the first
# pass, most of them end-of-line and spacing errors on M2 and M3, while M5 carried a quarter of M4's wire
set routing_adjustments {M2 0.65 M3 0.5 M4 0.2 M5 0.15 M6 0.15}
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
