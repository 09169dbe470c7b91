set ::clock_tree_built 1
source flow/load.tcl
source flow/$level/closure.tcl

# hand-off views of the routed level
# the database and the DEF are written before extraction, which drops the router's patches
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_L] $::env(VIEWS).v
write_def $::env(VIEWS).def
write_sdc -no_timestamp $::env(VIEWS).sdc
write_db $::env(OUTPUT)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEWS).spef
# extraction alone leaves the timer without parasitics, so they are read back from the SPEF
read_spef $::env(VIEWS).spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
