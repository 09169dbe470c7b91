source flow/load.tcl

# taps every 25 um and end caps, rows cut around macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect
check_supplies {VDD VSS} 1

write_db $::env(OUTPUT)
