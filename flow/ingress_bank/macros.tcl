source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
# 0.108 um puts each pin on an M3 track and 2.16 um on an M4 track, both on the site grid; the multiples count
# from the die's origin, where the tracks start, since pins 12 nm off the M4 tracks left the router no path
set step_x [expr {round(0.108 * $dbu)}]
set step_y [expr {round(2.16 * $dbu)}]

# register files from west to east: sub-bank 0, sub-bank 1, then the link memory beside the queue control
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list "[[$inst getMaster] getName] [$inst getName]" $inst]
    }
}
set macros [lsort -index 0 -ascii $macros]
if {[llength $macros] != 5} {
    utl::error FLW 201 "expected 5 register files, found [llength $macros]"
}

# one upright row across the middle, pins west toward the write logic, a channel west of each for pin access
set channel [expr {round($macro_channel * $dbu / $step_x) * $step_x}]
set row_width 0
foreach entry $macros {
    set row_width [expr {$row_width + $channel + (([[[lindex $entry 1] getMaster] getWidth] + $step_x - 1) / $step_x) * $step_x}]
}
set x [expr {[$core xMin] + (([$core dx] - $row_width) / 2 / $step_x) * $step_x}]
foreach entry $macros {
    set inst [lindex $entry 1]
    set x [expr {$x + $channel}]
    set height [[$inst getMaster] getHeight]
    set y [expr {(([$core yMin] + ([$core dy] - $height) / 2) / $step_y) * $step_y}]
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -orientation R0 -exact
    set x [expr {(($x + [[$inst getMaster] getWidth] + $step_x - 1) / $step_x) * $step_x}]
}
check_macros

# rows leave the macros and their halo, so that no rail or cell reaches them, and leave the channels between
# the register files entirely, since about 140 pins a macro leave on M4 there and the router needs the room
cut_rows -halo_width_x [expr {$macro_channel / 2}] -halo_width_y $macro_halo

write_db $::env(OUTPUT)
