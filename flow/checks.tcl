proc read_constraints {file} {
    tee -variable messages [list read_sdc $file]
    set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\] .* not found\.$} $messages]
    if {[llength $unmatched] > 0} {
        utl::error FLW 101 "$file names objects that do not exist: [join $unmatched {, }]"
    }
}

proc check_unconstrained {} {
    tee -quiet -variable report {check_setup -verbose -unconstrained_endpoints -no_clock}

    # a forwarded clock's port is the source of its generated clock, not a data endpoint
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    set findings {}
    foreach line [split $report \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Warning: There are *" $name] || $name in $sources} continue
        lappend findings $name
    }
    if {[llength $findings] > 0} {
        puts $report
        utl::error FLW 102 "timing is incomplete: unconstrained endpoints or unclocked registers ([llength $findings])"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set step_x [$site getWidth]
    set step_y [$site getHeight]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            utl::error FLW 103 "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::error FLW 104 "macro $name lies outside the core"
        }
        if {[info exists ::pin_aligned_masters] && [[$inst getMaster] getName] in $::pin_aligned_masters} {
            # a hardened partition shares no rows with the level above, but its signal pins must stand on its tracks
            check_pin_tracks $inst
        } elseif {([$box xMin] - [$core xMin]) % $step_x != 0 || ([$box yMin] - [$core yMin]) % $step_y != 0} {
            utl::error FLW 105 "macro $name is off the site grid"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                utl::error FLW 106 "macro $name overlaps [$other getName]"
            }
        }
    }
    return [llength $macros]
}

# every signal pin shape of an instance on the tracks of its layer, across the layer's direction
proc check_pin_tracks {inst} {
    set block [ord::get_db_block]
    set off 0
    set shapes 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            set grid [$block findTrackGrid $layer]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set tracks [$grid getGridY]
                set center [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                set tracks [$grid getGridX]
                set center [expr {([$box xMin] + [$box xMax]) / 2}]
            }
            set origin [lindex $tracks 0]
            set pitch [expr {[lindex $tracks 1] - $origin}]
            incr shapes
            if {($center - $origin) % $pitch != 0} {
                incr off
            }
        }
    }
    if {$shapes == 0 || $off > 0} {
        utl::error FLW 108 "[$inst getName]: $off of $shapes signal pin shapes off the tracks of their layers"
    }
}

proc check_supplies {nets {floorplanning 0}} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                utl::error FLW 107 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
    foreach net $nets {
        if {$floorplanning} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
}
