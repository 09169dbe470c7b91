# parasitics of a routed database, written in a session of its own, since extraction drops the router's patches
# from the database that it reads
read_db $::env(EXTRACT_INPUT)
# the layer resistances are in the library's units, which only a library sets
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_OUTPUT)
