# Kit, libraries, design and constraints of one level, ahead of a stage

set platform $::env(FLOW_HOME)/platforms/asap7
set build build/$design

# Layouts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
    read_lef $lef
}

# Timing views at the slow and fast corners, or at those that a stage names
if {![info exists corners]} {
    set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    }
    foreach lib [dict get $macro_libs $corner] {
        read_liberty -corner $corner $lib
    }
}

# Design
if {[string match *.odb $stage_input]} {
    read_db $stage_input
} else {
    read_verilog $stage_input
    link_design $design
}
read_sdc constraints/$design.sdc
source $platform/setRC.tcl

# Cells that no step may add
set_dont_use $dont_use
