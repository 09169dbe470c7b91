# the reset port drives reset_q with no gate between, so the hold of that register can only be mended by a buffer
# on the port's net, which routing kept free of them
set eco_hold_nets reset_n
source flow/eco_hold.tcl
