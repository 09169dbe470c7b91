# reset_n is kept free of hold buffers up to routing (closure.tcl), and is open to them here
set eco_hold_nets reset_n
source flow/eco_hold.tcl
