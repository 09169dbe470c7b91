# a buffer at each port that a level names in port_buffers, and the trimmed buffer trees of the ports that it
# names in port_trees, made at the global route stage ahead of the routes (flow/global_route.tcl). every name that
# an edit gives starts with port_

# loads of a net that are not buffers, found through every buffer below it; returns {sinks buffers}, lists of
# iterms and instances
proc tree_below {net} {
    set sinks {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend buffers $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [tree_below [$output getNet]] more_sinks more_buffers
                    lappend sinks {*}$more_sinks
                    lappend buffers {*}$more_buffers
                }
            }
        } else {
            lappend sinks $iterm
        }
    }
    return [list $sinks $buffers]
}

proc pin_of {inst name} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq $name} {
            return $iterm
        }
    }
    utl::error FLW 640 "[$inst getName] has no pin $name"
}

# a buffer of the given master at a point in database units, driving a new net; returns {instance net}
proc new_buffer {name master_name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 641 "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [pin_of $inst Y] connect $net
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            $iterm connect [$block findNet [expr {[[$iterm getMTerm] getSigType] eq "POWER" ? "VDD" : "VSS"}]]
        }
    }
    return [list $inst $net]
}

# a buffer beside the pin of each named port, between the port and the gates on its net (sign-off's electrical
# check asks for a buffer at each port that switches); returns the new instances
proc buffer_ports_named {ports master_name} {
    set block [ord::get_db_block]
    set added {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            utl::error FLW 647 "no port $port to buffer"
        }
        set net [$bterm getNet]
        set box [$bterm getBBox]
        set name port_buffer_[llength $added]
        lassign [new_buffer $name $master_name [$box xMin] [$box yMin]] inst new_net
        # the gates move to the buffer's net: its output net for an input port, its input net for an output port,
        # whose own net then joins the buffer's output to the port
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $new_net
        }
        if {[$bterm getIoType] eq "INPUT"} {
            [pin_of $inst A] connect $net
        } else {
            [pin_of $inst Y] disconnect
            [pin_of $inst A] connect $new_net
            [pin_of $inst Y] connect $net
        }
        utl::info FLW 642 "port $port: buffer $name"
        lappend added $inst
    }
    return $added
}

# the buffer tree below an input port, trimmed: a buffer that drives a single gate goes, its gate joining the
# buffer's own driver net, and each load's gate takes its fastest threshold where that keeps its footprint.
# returns the gates whose input nets changed
proc trim_port_tree {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    lassign [tree_below $net] sinks buffers
    set changed {}
    foreach inst $buffers {
        if {[string match port_* [$inst getName]]} continue
        set input [pin_of $inst A]
        set output [pin_of $inst Y]
        set in_net [$input getNet]
        set out_net [$output getNet]
        set loads [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || [llength [$out_net getBTerms]] > 0} continue
        set load [lindex $loads 0]
        if {[string match BUF* [[[$load getInst] getMaster] getName]]} continue
        $input disconnect
        $output disconnect
        $load disconnect
        $load connect $in_net
        odb::dbNet_destroy $out_net
        utl::info FLW 649 "$port: [$inst getName] removed, [[$load getInst] getName] on [$in_net getName]"
        odb::dbInst_destroy $inst
        lappend changed [$load getInst]
    }
    foreach iterm $sinks {
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} fast]} {
            set twin [[ord::get_db] findMaster $fast]
            if {$twin ne "NULL" && [$twin getWidth] == [[$inst getMaster] getWidth]} {
                $inst swapMaster $twin
                utl::info FLW 648 "[$inst getName]: $name to $fast"
            }
        }
    }
    return $changed
}
