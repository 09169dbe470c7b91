source flow/load.tcl

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps, with the M6 straps as the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the register files' M4 rails take M5 straps five times denser than the core's
# with the core's pitch the link register file dropped 1.47% on VDD and 1.11% on VSS, against 1.0%, since
# only one or two straps of each net cross its 8.36 um width
# the core's straps stop 1 um above and below a register file, so that they cross the first rails of the rows
# beside it; with 2 um the first VSS rail above the bank's register files was fed only from 7 um away and
# dropped 1.22%
define_pdn_grid -name macros -voltage_domains CORE -macro -halo {2.0 1.0 2.0 1.0} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_supplies {VDD VSS} 1

write_db $::env(OUTPUT)
