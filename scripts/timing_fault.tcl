set fault $::env(FAULT)

proc driver_of {pin} {
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    set driver ""
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "wire"} {
            set driver [$edge from_pin]
        }
    }
    $edges finish
    if {$driver eq ""} {
        error "no driver of [get_full_name $pin]"
    }
    return $driver
}

proc data_pins_in {pattern} {
    return [lmap pin [all_registers -data_pins] {expr {[regexp $pattern [get_full_name $pin]] ? $pin : [continue]}}]
}

proc clock_pins_in {pattern} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {[regexp $pattern [get_full_name $pin]] && $::core_clock in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            lappend pins $pin
        }
    }
    return $pins
}

# the data net into the end of the worst hold path made 20 ns early, past any hold slack of the design
proc early_data {from to} {
    set path_ends [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1]
    if {[llength $path_ends] == 0} {
        error "no hold path for the $::fault fault"
    }
    set pin [[lindex $path_ends 0] pin]
    set_assigned_delay -net -min -from [driver_of $pin] -to $pin -20000
    puts "FAULT $::fault: -20000 ps on the net, expected at [get_full_name $pin]"
}

# the first clock gate of an instance made 20 ns slow, so that its registers are the latest sinks
proc slow_gate {instance} {
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
        if {[string match $instance/* [get_full_name $gate]]} break
    }
    set_assigned_delay -cell -from [get_pins -of_objects $gate -filter "direction == input && is_clock"] \
        -to [get_pins -of_objects $gate -filter "direction == output"] 20000
    puts "FAULT $::fault: 20000 ps in the clock gate [get_full_name $gate], expected at $instance/"
}

# a top data net 20 ns slower, past the scan_shift period too
if {$fault eq "setup"} {
    set path_end [lindex [find_timing_paths -path_delay max -to [data_pins_in {^[^/]+/[^/]+$}] -group_path_count 1] 0]
    set pin [$path_end pin]
    set_assigned_delay -net -max -from [driver_of $pin] -to $pin 20000
    puts "FAULT setup: 20000 ps on the net, expected at [get_full_name $pin]"
}

# a top data or shift net early
if {$fault eq "hold"} {
    early_data [clock_pins_in {^[^/]+/CLK$}] [data_pins_in {^[^/]+/(D|SI)$}]
}

# a data net in the third bank early
if {$fault eq "bank_hold"} {
    early_data [clock_pins_in {^u_bank2/}] [data_pins_in {^u_bank2/.*/D$}]
}

# a clock gate in the second bank 20 ns slow
if {$fault eq "insertion"} {
    slow_gate u_bank1
}

# a clock gate in the controller 20 ns slow
if {$fault eq "skew"} {
    slow_gate u_controller
}

# a constraint that names a port the design lacks
if {$fault eq "unmatched"} {
    set file [open $::output/unmatched.sdc w]
    puts $file "set_false_path -hold -from \[get_ports no_such_port\]"
    close $file
    puts "FAULT unmatched: a false path from a port that does not exist, expected at no_such_port"
    read_constraints $::output/unmatched.sdc
}
