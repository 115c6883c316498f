# Routing capacity and layers of the top, for global route and its congestion check

# Layer adjustments
# The lower layers lose more capacity, since pin access and the rails crowd them.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Mesh bus on M6 and M7
# Its 576 bits climb the east half of the spine from the south edge through both stations to the north
# edge, on the same columns as the release buses to the east partitions. Held to M6 and M7, including the
# repair buffers along it, they leave M3 and M5 there to the release buses.
set mesh_nets {}
set frontier [lmap bterm [get_ports mesh_in*] { [[ord::get_db_block] findBTerm [get_full_name $bterm]] getNet }]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_ms[12]\.} [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend frontier [[$inst findITerm QN] getNet]
    }
}
while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {$net eq "NULL" || [dict exists $mesh_nets [$net getName]]} continue
    dict set mesh_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend frontier [[$inst findITerm Y] getNet]
        }
    }
}
set_net_routing -layers $mesh_layers [get_nets [dict keys $mesh_nets]]
puts "Mesh bus: [dict size $mesh_nets] nets on $mesh_layers"

