# Top routing
source flow/tpf_top/settings.tcl
set stage_input build/tpf_top/4_cts.odb
set ::clock_tree_built 1
source flow/common/load.tcl
source flow/tpf_top/clock_report.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Regfile pins from the side only
# A via from M5 onto a regfile pin has an M4 pad that reaches into the macro, past the 24 nm pin and onto
# its supply strap or obstruction, and the router cannot repair that. An M5 blockage over each pin column
# leaves only the M4 approach from outside the macro.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $regfile_master} continue
    set x0 {}
    set x1 {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        lappend x0 [$box xMin]
        lappend x1 [$box xMax]
    }
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m5 [tcl::mathfunc::min {*}$x0] [$box yMin] \
        [tcl::mathfunc::max {*}$x1] [$box yMax]
}

# Regfile straps
# Each regfile gets M5 straps of its own, over the grid as it stands, so that the core's straps beside the
# macro stay whole. They go in here, after placement and the tree, so that routing over the regfiles,
# where M4 is closed, counts them from the start. Laid after routing, they took 837 signal nets' wires,
# whose new routes beside a regfile's pin edge left 1,284 violations.
pdngen -reset
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name existing_grid -existing
define_pdn_grid -name regfile_straps -macro -cells $regfile_master
add_pdn_stripe -grid regfile_straps -layer M5 -width $m5_width -spacing $m5_spacing -pitch $regfile_m5_pitch \
    -offset $regfile_m5_offset
add_pdn_connect -grid regfile_straps -layers {M4 M5}
add_pdn_connect -grid regfile_straps -layers {M5 M6}
pdngen -dont_add_pins

# Global route
source flow/tpf_top/route_layers.tcl
global_route -guide_file $build/5_route.guide -congestion_report_file $build/5_route_congestion.rpt
estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# Antennas
if {[check_antennas] > 0} {
    repair_antennas -jumper_only
}

# Detailed route
proc router_violations {report_file} {
    if {![file exists $report_file]} { return 0 }
    set report [open $report_file]
    set count [regexp -all -line {^\s*violation type} [read $report]]
    close $report
    return $count
}
detailed_route -output_drc $build/5_route_drc.rpt -top_routing_layer $top_routing_layer
set violations [router_violations $build/5_route_drc.rpt]

# A second call goes on from the first one's wires, with new starts at the places that are left.
if {$violations} {
    puts "Router violations after the first call: $violations"
    detailed_route -output_drc $build/5_route_drc.rpt -top_routing_layer $top_routing_layer
    set violations [router_violations $build/5_route_drc.rpt]
}
puts "Router violations: $violations"

write_db $build/5_route.odb

# Reports
# Extraction comes after the database is written, because it drops the router's patches.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_design_area
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach corner $corners {
    report_clock_skew -scene $corner -digits 1
    report_clock_latency -scene $corner -digits 1
}
report_clock_insertion
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $build/5_route_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $build/5_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_route_electrical.txt
