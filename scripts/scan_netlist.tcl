source flow/load.tcl
write_verilog $::env(OUTPUT)
