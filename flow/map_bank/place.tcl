# Map-bank placement: first global placement, scan stitching, timing-driven placement and repair
source flow/map_bank/settings.tcl
set stage_input build/map_bank/2_pdn.odb
source flow/common/load.tcl
source flow/common/scan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# First placement and scan chains
global_placement -density $place_density -skip_io
stitch_scan_chains $scan_chains $scan_strip $synchronizer_first_stage

# Chain ends by the scan pins
# The scan ports keep 15% of the period inside, as the channels do, which a chain that starts or ends
# anywhere along its strips cannot meet. Each chain therefore starts and ends on the input port register
# nearest its own scan pin. Input registers are taken because their outputs have slack for the long hop
# into the chain and for the scan_out buffer, which an output register's path to its pin has not.
proc chain_members {scan_in} {
    set members {}
    set net [port_net $scan_in]
    while {$net ne "NULL" && [llength $members] < 100000} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
        }
        if {$next eq "NULL"} break
        lappend members $next
        set net [[$next findITerm QN] getNet]
    }
    return $members
}

proc pin_distance {bterm inst} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$inst getLocation] x y
    expr {abs($x - $pin_x) + abs($y - $pin_y)}
}

set block [ord::get_db_block]
set input_registers {}
foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match $synchronizer_first_stage [$inst getName]]} continue
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} continue
    foreach bterm [$data getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend input_registers $inst; break }
    }
}

set chain_ends {}
foreach chain $scan_chains {
    foreach port [lrange $chain 0 1] {
        set bterm [$block findBTerm $port]
        set best NULL
        foreach inst $input_registers {
            if {$inst in $chain_ends} continue
            set distance [pin_distance $bterm $inst]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        lappend chain_ends $best
        puts [format "Scan: %s on %s, %.1f um away" $port [$best getName] [ord::dbu_to_microns $best_distance]]
    }
}

set restitched {}
foreach chain $scan_chains {
    lassign $chain scan_in scan_out
    set members [lmap inst [chain_members $scan_in] { expr {$inst in $chain_ends ? [continue] : $inst} }]
    lappend restitched [list $scan_in $scan_out $members]
}
foreach chain $restitched {chain_head chain_tail} $chain_ends {
    lassign $chain scan_in scan_out members
    # The first stitch left the synthesized buffer on scan_out, and connect_chain moves only its input.
    set driver [net_driver [port_net $scan_out]]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "$scan_out is not driven by a buffer"
    }
    connect_chain [concat [list $chain_head] $members [list $chain_tail]] $scan_in $scan_out
    puts "Scan: chain $scan_in to $scan_out restitched, [expr {[llength $members] + 2}] flops"
}

# Port buffers
# They go in after stitching, so that the scan ports get theirs too. A port that buffer_ports leaves out
# and that still meets logic is buffered one by one.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] eq "clk" || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
    set pins [$net getITerms]
    if {![llength $pins]} continue
    if {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} continue
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer
    puts "Port buffer on [$bterm getName]"
}

# Placement with the chains
global_placement -density $place_density -skip_io -timing_driven -incremental

# Electrical repair
# This also builds the buffer tree on scan_en, which drives every scan flop.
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
