source flow/load.tcl
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_enable] getNet]

# swap every flop for its scan twin, keeping its name; the shift inputs are stitched after placement
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])(_ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}${suffix}] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

# no flop may be left outside a chain but the reset synchronizers' stages, which clear asynchronously and have no
# scan twin
set blocks {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend blocks [$master getName]
        }
    }
}
foreach cell [all_registers -cells] {
    set master [get_property $cell ref_name]
    set name [get_property $cell full_name]
    if {[string match DFFASRHQN* $master] && [string match *reset_sync* $name]} continue
    if {$master ni $blocks && ![string match SDFH* $master] && ![string match ICG* $master]} {
        utl::error FLW 401 "$name ($master) has no scan twin"
    }
}
utl::info FLW 2 "$swapped flops swapped for scan flops"

write_db $::env(OUTPUT)
