# Layout picture of one level, from its DEF: openroad -exit flow/common/picture.tcl
# PICTURE_LEVEL names the level, PICTURE_DEF the layout and PICTURE_PNG the picture.

set level $::env(PICTURE_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
if {$level eq "tpf_top"} {
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_lef build/map_bank/views/map_bank.lef
}
read_def $::env(PICTURE_DEF)

# Supplies and fill hide the cells
set hidden {}
lappend hidden [list "Nets/Power" false]
lappend hidden [list "Nets/Ground" false]
lappend hidden [list "Instances/Physical/*" false]
set options {}
foreach item $hidden { lappend options -display_option $item }
save_image -width 900 {*}$options $::env(PICTURE_PNG)
