source flow/load.tcl
set block [ord::get_db_block]
set fault $::env(FAULT)

# a constraint that names a port the bank does not have
if {$fault eq "constraint"} {
    set copy [file rootname $::env(OUTPUT)].sdc
    file copy -force constraints/$level.func.sdc $copy
    set stream [open $copy a]
    puts $stream "set_output_delay 100 -clock core_clk \[get_ports lane_spare\]"
    close $stream
    read_constraints $copy
}

# the core clock removed, leaving every register unclocked
if {$fault eq "unconstrained"} {
    delete_clock [get_clocks core_clk]
    check_unconstrained
}

# a register file moved one nanometre off the site grid
if {$fault eq "macro"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x + 1}] $y
            $inst setPlacementStatus FIRM
            break
        }
    }
    check_macros
}

# one cell's power pin left off the supply net
if {$fault eq "supply"} {
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            [$inst findITerm VDD] disconnect
            break
        }
    }
    check_supplies {VDD VSS}
}

puts "no check failed"
