source flow/eco_in_place.tcl
