set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]
set mode $::env(MODE)
set output $::env(OUTPUT)
file mkdir $output
set failures 0
set insertion_limit 595.0
set skew_limit 100.0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc pass {message} {
    puts "PASS $message"
}

proc stop {message} {
    puts "FAIL $message"
    puts "flat_timing: could not run"
    exit 1
}

proc ps {value} {
    return [format %+.1f $value]
}

if {![dict exists {func core_clk scan_shift scan_clk} $mode]} {
    stop "mode $mode is neither func nor scan_shift"
}
set core_clock [dict get {func core_clk scan_shift scan_clk} $mode]

# inputs of each level, a sign-off run or views written from a layout database
set estimates {}
set trees 1
foreach {level variable} {ingress_bank BANK egress_controller CONTROLLER fxs_switch TOP} {
    set folder $::env($variable)
    if {[file exists $folder/layout/final.v]} {
        set netlist($level) $folder/layout/final.v
        set spef($level) $folder/parasitics/$process.spef
        puts "input $level: sign-off run $folder, extracted parasitics"
    } elseif {[file exists $folder/source]} {
        set netlist($level) $folder/netlist.v
        set spef($level) $folder/$corner.spef
        set source_file [open $folder/source]
        set source_text [read $source_file]
        close $source_file
        if {![regexp -line {^database (\S+)$} $source_text -> database] || ![regexp -line {^clock_tree ([01])$} $source_text -> tree]} {
            stop "$folder/source is not understood"
        }
        if {!$tree} {
            set trees 0
        }
        lappend estimates $level
        puts "input $level: $database, [expr {$tree ? "with" : "without"}] clock tree, parasitics estimated from placement"
    } else {
        stop "$folder holds neither a sign-off run nor written views of $level"
    }
    foreach file [list $netlist($level) $spef($level)] {
        if {![file exists $file]} {
            stop "$file is missing"
        }
    }
}
set tag ""
if {[llength $estimates] > 0} {
    set tag " (estimate)"
    puts "ESTIMATE: $estimates without extracted parasitics, so every figure below is an estimate"
}
puts "NOTE: paths through the register files rest on their typical-only view and are estimates"

# libraries of the corner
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
read_liberty views/core_pll_[string tolower $process].lib

# flat design, each partition copy with its own parasitics
foreach level {ingress_bank egress_controller fxs_switch} {
    read_verilog $netlist($level)
}
sta::redirect_string_begin
set failed [catch {link_design fxs_switch} message]
set link_messages [sta::redirect_string_end]
puts -nonewline $link_messages
if {$failed} {
    stop "the top does not link: $message"
}

# ports whose width differs between a level and its instances at the top, as when a level changed after the top was built
foreach {line instance port} [regexp -all -inline -line {instance (\S+) port (\S+) size \d+ does not match net size \d+} $link_messages] {
    fail "port $port of $instance does not match the top's net, the levels are not of one build"
}

set copies {}
foreach instance [get_cells -filter "ref_name == ingress_bank || ref_name == egress_controller" *] {
    lappend copies [get_full_name $instance] [get_property $instance ref_name]
}
if {[llength $copies] != 10} {
    stop "the top holds [expr {[llength $copies] / 2}] partition copies, not five"
}
if {[catch {read_spef $spef(fxs_switch)} message]} {
    stop "$spef(fxs_switch) is not read: $message"
}
foreach {instance level} $copies {
    if {[catch {read_spef -path $instance $spef($level)} message]} {
        stop "$spef($level) is not read for $instance: $message"
    }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> unannotated drivers partial]} {
    stop "no annotation count in report_parasitic_annotation"
}
# unread inputs and the tree's dummy loads drive no extracted net, a few percent of the cells at most, while a SPEF
# read onto the wrong netlist leaves most of a copy unannotated
set cells [llength [get_cells -hierarchical *]]
if {$unannotated > 0.05 * $cells} {
    stop "$unannotated drivers without parasitics among $cells cells, a SPEF did not match its netlist: [join [lrange [string trim $drivers] 0 9] {, }]"
}
puts "$unannotated drivers without parasitics: [join [lrange [string trim $drivers] 0 9] {, }]"
# a net that crosses a partition edge is split between two SPEF files, and the part inside the partition is not joined
puts "$partial drivers partly annotated, on nets that cross a partition edge"

# constraints of the mode
if {$trees} {
    set ::clock_tree_built 1
}
proc read_constraints {sdc} {
    if {![file exists $sdc]} {
        stop "$sdc is missing"
    }
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$failed} {
        stop "$sdc is not read: $message"
    }
    set unmatched [regexp -all -inline -line {^Warning.*(?:not found|no valid objects).*$} $messages]
    if {[llength $unmatched] > 0} {
        stop "$sdc names objects that do not exist: [join $unmatched {, }]"
    }
}
read_constraints constraints/fxs_switch.$mode.sdc
set_propagated_clock [all_clocks]
puts "mode $mode, $corner corner"

# arrivals before any pin is asked for one, which OpenSTA otherwise answers with a crash
sta::worst_slack_cmd max
if {[info exists ::env(FAULT)]} {
    source scripts/timing_fault.tcl
}

# insertion delay and skew
# their limits are the core clock's, and scan_shift runs the same tree from ref_clk through the PLL bypass, so
# they are judged in func mode only
if {$mode eq "scan_shift"} {
    puts "NOTE: insertion delay and skew are judged in func mode"
} else {
    # core clock sinks: flop clock pins and every clock pin of the register files
    set sinks {}
    foreach pin [concat [all_registers -clock_pins] \
                     [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*" *] -filter "is_clock"]] {
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {$core_clock in $clocks} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
    if {[dict size $sinks] == 0} {
        stop "$core_clock reaches no register"
    }

    # late arrivals from the PLL output pin with the derates
    set groups {}
    set latest ""
    set earliest ""
    dict for {name pin} $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            stop "no arrival at $name"
        }
        set group [expr {[regexp {^(u_bank\d|u_controller)/} $name -> instance] ? $instance : "top"}]
        dict lappend groups $group $arrival
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival $name]
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival $name]
        }
    }
    foreach group [lsort [dict keys $groups]] {
        set values [dict get $groups $group]
        puts [format "latency %-13s %6d sinks, min %7.1f mean %7.1f max %7.1f ps%s" $group [llength $values] \
            [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::max {*}$values] $tag]
    }
    if {!$trees} {
        puts "NOTE: a level without a clock tree has the latency and skew of unbuffered clock nets"
    }
    set insertion [lindex $latest 0]
    set message [format "insertion delay %.1f ps at %s, limit %.0f ps, %s corner%s" $insertion [lindex $latest 1] $insertion_limit $corner $tag]
    if {$insertion > $insertion_limit} {
        fail $message
    } else {
        pass $message
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set message [format "skew %.1f ps between %s and %s across both levels, limit %.0f ps, %s corner%s" \
        $skew [lindex $latest 1] [lindex $earliest 1] $skew_limit $corner $tag]
    if {$skew > $skew_limit} {
        fail $message
    } else {
        pass $message
    }
}

# ideal clocks stand in for the missing tree in setup and hold
if {!$trees} {
    unset_propagated_clock [all_clocks]
    puts "NOTE: setup and hold with ideal clocks, as not every level has a clock tree"
}

# worst setup and hold paths
foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1 > $output/$check.paths
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set path_ends [lrange [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9]
    if {![string is double -strict $worst] || ![string is double -strict $total] || [llength $path_ends] == 0} {
        stop "no $check paths in $mode mode at the $corner corner"
    }
    puts "worst $check paths$tag"
    foreach path_end $path_ends {
        set start [get_full_name [[[$path_end path] start_path] pin]]
        puts [format "  %8.1f  %s -> %s" [expr {[$path_end slack] * 1e12}] $start [get_full_name [$path_end pin]]]
    }
    set endpoint [get_full_name [[lindex $path_ends 0] pin]]
    set message "$check WNS [ps [expr {$worst * 1e12}]] ps at $endpoint, TNS [ps [expr {$total * 1e12}]] ps, $mode mode, $corner corner$tag"
    if {$worst < 0} {
        fail $message
    } else {
        pass $message
    }
}

# hold between registers of one bank, against the bank timed alone
if {$corner ne "fast" || $mode ne "func"} {
    puts "NOTE: hold inside the banks is set against the bank alone at the fast corner in func mode"
} else {
    if {![info exists ::env(BANK_ALONE)] || ![file exists $::env(BANK_ALONE)]} {
        stop "no result of the bank timed alone"
    }
    set alone_file [open $::env(BANK_ALONE)]
    set alone_text [read $alone_file]
    close $alone_file
    set clocks [expr {$trees ? "propagated" : "ideal"}]
    if {![regexp -line "^internal_hold_ps $clocks (\\S+) (\\S+)\$" $alone_text -> alone alone_endpoint]} {
        stop "$::env(BANK_ALONE) gives no hold of the bank alone with $clocks clocks"
    }
    foreach {instance level} $copies {
        if {$level ne "ingress_bank"} continue
        set clock_pins {}
        set data_pins {}
        foreach pin [all_registers -clock_pins] {
            if {[string match $instance/* [get_full_name $pin]]} {
                lappend clock_pins $pin
            }
        }
        foreach pin [all_registers -data_pins] {
            if {[string match $instance/* [get_full_name $pin]]} {
                lappend data_pins $pin
            }
        }
        set path_ends [find_timing_paths -path_delay min -from $clock_pins -to $data_pins -group_path_count 1 -sort_by_slack]
        if {[llength $path_ends] == 0} {
            stop "no hold path between registers of $instance"
        }
        set inside [expr {[[lindex $path_ends 0] slack] * 1e12}]
        set endpoint [get_full_name [[lindex $path_ends 0] pin]]
        set message [format "hold inside %s %+.1f ps at %s, alone %+.1f ps, flat less alone %+.1f ps%s" \
            $instance $inside $endpoint $alone [expr {$inside - $alone}] $tag]
        if {$inside < 0} {
            fail $message
        } else {
            pass $message
        }
    }
}

if {$failures > 0} {
    puts "flat_timing: $failures failures"
    exit 1
}
puts "flat_timing: all passed"
