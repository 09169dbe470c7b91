# segments of a net's routed wire as {level x0 y0 x1 y1}, a via as a point on its top layer
proc wire_segments {wire} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set level 0
    set last ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == 12} break
        if {$opcode in {0 1 2 3}} {
            # a junction's own point is not decoded, so its branch starts at the branch's next point
            set level [[$decoder getLayer] getRoutingLevel]
            set last ""
        } elseif {$opcode in {4 5}} {
            lassign [$decoder getPoint] x y
            if {$last ne ""} {
                lassign $last last_x last_y
                lappend segments [list $level [expr {min($x, $last_x)}] [expr {min($y, $last_y)}] \
                    [expr {max($x, $last_x)}] [expr {max($y, $last_y)}]]
            }
            set last [list $x $y]
        } elseif {$opcode in {6 7}} {
            set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
            set level [[$via getTopLayer] getRoutingLevel]
            if {$last ne ""} {
                lappend segments [list $level {*}$last {*}$last]
            }
        } elseif {$opcode == 8 && $last ne ""} {
            lappend segments [list $level {*}$last {*}$last]
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $segments
}
