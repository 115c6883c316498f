# Top placement: first global placement, scan stitching, timing-driven placement and repair
source flow/tpf_top/settings.tcl
set stage_input build/tpf_top/2_pdn.odb
source flow/common/load.tcl
source flow/common/scan.tcl
source tools/layout_options.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Order buffer padding
set_placement_padding -instances [get_cells u_order_buffer.*] -left $order_buffer_padding -right $order_buffer_padding

# First placement and scan chains
global_placement -density $place_density -skip_io
stitch_scan_chains $scan_chains $scan_strip $synchronizer_first_stage

# Placement with the chains
# The pins are fixed by now. Without -skip_io the placer weighs timing and makes room for routes.
global_placement -density $place_density -timing_driven -incremental

# Electrical repair
# This also builds the buffer tree on scan_en, which drives every scan flop and partition.
estimate_parasitics -placement
repair_design

# Setup repair
# The paths as synthesis left them are kept, since they show the RTL's long paths.
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end > $build/3_place_before_repair.txt
report_checks -path_delay max -group_path_count 5 -digits 1 >> $build/3_place_before_repair.txt
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $build/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/3_place_electrical.txt

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
