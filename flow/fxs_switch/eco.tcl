source flow/eco_hold.tcl
