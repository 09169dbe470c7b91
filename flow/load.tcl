set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl

# libraries
source $platform/liberty_suppressions.tcl
# the fast RVT library gives a few XOR, XNOR and half-adder cells arcs that the slow one lacks, which only warns
suppress_message STA 1111
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach lib [dict get $macro_libs $corner] {
        read_liberty -corner $corner $lib
    }
}

# design
if {[string match *.odb $::env(INPUT)]} {
    read_db $::env(INPUT)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_verilog $::env(INPUT)
    link_design $level
}
source flow/checks.tcl
read_constraints constraints/$level.func.sdc
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
