# Global route of a placed level, for its congestion: CHECK_LEVEL names the level, CHECK_DATABASE its database
set level $::env(CHECK_LEVEL)
source flow/$level/settings.tcl
set corners slow
set stage_input $::env(CHECK_DATABASE)
source flow/common/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
if {[file exists flow/$level/route_layers.tcl]} {
    source flow/$level/route_layers.tcl
}
global_route -allow_congestion -verbose -congestion_report_file $build/3_place_congestion.rpt
report_wire_length -net * -global_route -summary
