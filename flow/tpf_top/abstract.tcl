# Top views for chip integration: a timing view of one corner, and the abstract layout
# The view is written from the constraints without their input drivers, since the model would otherwise
# count the driver into every arc.
source flow/tpf_top/settings.tcl
set corners [list $::env(VIEW_CORNER)]
set stage_input build/tpf_top/6_final.odb
set sdc_no_drivers 1
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source flow/common/load.tcl
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/views
write_timing_model -library_name tpf_top_$corners -cell_name tpf_top $build/views/tpf_top_$corners.lib

if {$corners eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/tpf_top.lef
}
