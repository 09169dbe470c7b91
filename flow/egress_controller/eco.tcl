# the reset port drives reset_q with no gate between, so the hold of that register can only be mended by a buffer
# on the port's net, which routing kept free of them
set eco_hold_nets reset_n
# sign-off's electrical check found reset_n and status_marker[0] meeting logic with no buffer (egress_controller.12)
set eco_port_buffers {reset_n status_marker[0]}
set eco_port_buffer BUFx12f_ASAP7_75t_SL
# reset_n enters on the east edge, and all but two of its twenty input registers lie along the west edge, up to
# 160 um away. placement's tree reached three of them through five buffers, the last a BUFx3 for one gate, and
# missed setup by 13.1 ps against the 650 ps input budget; the port buffer, which takes the long wire from the
# port's driver, and the tree without its single-load buffers gave -2.7 ps on placement estimates, the rest is left
# to the setup repair
set eco_port_trees {reset_n}
source flow/eco_hold.tcl
