source flow/load.tcl

# a level without a macro plan of its own must hold no macros
if {[check_macros] > 0} {
    utl::error FLW 202 "$level holds macros but has no macro placement"
}

write_db $::env(OUTPUT)
