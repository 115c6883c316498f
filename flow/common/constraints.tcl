# One level's constraints in one mode as applied to its final layout, in plain SDC for the integrator
source flow/$::env(CONSTRAINTS_LEVEL)/settings.tcl
set corners slow
set stage_input build/$design/6_final.odb
set ::clock_tree_built 1
source flow/common/load.tcl
set_propagated_clock [all_clocks]

file mkdir $build/views
write_sdc -no_timestamp $build/views/${design}_$::env(SIGNOFF_MODE).sdc
