set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]
set folder $::env(BANK)

proc stop {message} {
    puts "FAIL $message"
    puts "bank_timing: could not run"
    exit 1
}

# inputs, as the flat session takes them
if {[file exists $folder/layout/final.v]} {
    set netlist $folder/layout/final.v
    set spef $folder/parasitics/$process.spef
    set trees 1
} elseif {[file exists $folder/source]} {
    set netlist $folder/netlist.v
    set spef $folder/$corner.spef
    set source_file [open $folder/source]
    set source_text [read $source_file]
    close $source_file
    if {![regexp -line {^clock_tree ([01])$} $source_text -> trees]} {
        stop "$folder/source is not understood"
    }
} else {
    stop "$folder holds neither a sign-off run nor written views of the bank"
}
foreach file [list $netlist $spef] {
    if {![file exists $file]} {
        stop "$file is missing"
    }
}

suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_verilog $netlist
if {[catch {link_design ingress_bank} message]} {
    stop "the bank does not link: $message"
}
if {[catch {read_spef $spef} message]} {
    stop "$spef is not read: $message"
}
if {$trees} {
    set ::clock_tree_built 1
}
if {[catch {read_sdc constraints/ingress_bank.func.sdc} message]} {
    stop "constraints/ingress_bank.func.sdc is not read: $message"
}

# worst hold between the bank's own registers, with the built tree and with ideal clocks as the flat session
# takes them when some level has no tree
set result [open $::env(OUTPUT) w]
foreach clocks [expr {$trees ? {propagated ideal} : {ideal}}] {
    if {$clocks eq "propagated"} {
        set_propagated_clock [all_clocks]
    } else {
        unset_propagated_clock [all_clocks]
    }
    set path_ends [find_timing_paths -path_delay min -from [all_registers -clock_pins] -to [all_registers -data_pins] \
        -group_path_count 1 -sort_by_slack]
    if {[llength $path_ends] == 0} {
        stop "no hold path between registers"
    }
    puts $result [format "internal_hold_ps %s %.1f %s" $clocks [expr {[[lindex $path_ends 0] slack] * 1e12}] \
        [get_full_name [[lindex $path_ends 0] pin]]]
    puts "$clocks clocks"
    report_checks -path_delay min -from [all_registers -clock_pins] -to [all_registers -data_pins] -fields {slew cap} -digits 1
}
close $result
