# Map-bank views for the top: a timing view of one corner, and the abstract layout
# The view is written from the constraints without their input drivers, since the model would otherwise
# count the driver into every arc.
source flow/map_bank/settings.tcl
set corners [list $::env(VIEW_CORNER)]
set stage_input build/map_bank/6_final.odb
set sdc_no_drivers 1
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source flow/common/load.tcl
set_propagated_clock [all_clocks]

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/views
write_timing_model -library_name map_bank_$corners -cell_name map_bank $build/views/map_bank_$corners.lib

if {$corners eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/map_bank.lef
}
