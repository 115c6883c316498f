# Map-bank ECO on the routed database: threshold-voltage swaps and hold buffers against extracted wires
source flow/map_bank/settings.tcl
set corners {slow typical fast}
set stage_input build/map_bank/5_route.odb
set ::clock_tree_built 1
source flow/common/load.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Extracted wires at every corner
# The SDC picks its reference register when it is read, and the first reading had no wires, which put the
# fast corner's launch 1.5 ps early. It is read again with the wires, as sign-off does, and the wires once
# more for the new drivers and loads.
proc time_with_wires {spef} {
    global corners design platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners { read_spef -corner $corner $spef }
    read_sdc constraints/$design.sdc
    set_propagated_clock [all_clocks]
    foreach corner $corners { read_spef -corner $corner $spef }
}
time_with_wires $build/5_route.spef
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 > $build/5_1_eco_before.txt
report_checks -path_delay min -group_path_count 800 -endpoint_path_count 1 -format end -digits 1 >> $build/5_1_eco_before.txt

# Swaps
# Every cell keeps its footprint, so no wire moves. For each endpoint under its margin, the cells of its
# worst setup and hold paths try each threshold voltage, and the mix that meets both margins with the fewest
# SLVT cells is kept. The slacks are read at every pin of those cells and of the cells driving them, so a
# swap that helps one endpoint cannot break another.
proc vt_masters {master} {
    global dont_use
    if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> stem]} { return [list $master] }
    set masters {}
    foreach vt {R L SL} {
        set name $stem$vt
        if {[lsearch -exact [lmap pattern $dont_use { string match $pattern $name }] 1] < 0} { lappend masters $name }
    }
    return $masters
}

proc path_cells {endpoint} {
    set cells {}
    foreach side {max min} {
        foreach path [find_timing_paths -path_delay $side -to $endpoint] {
            foreach point [lreverse [get_property $path points]] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                set cell [get_full_name [get_cells -of_objects $pin]]
                if {$cell ni $cells} { lappend cells $cell }
            }
        }
    }
    return [lrange $cells 0 2]
}

proc watched_pins {cells} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects [get_cells $cell]] {
            if {[get_property $pin direction] ni {input output}} continue
            if {[get_property $pin is_register_clock]} continue
            lappend pins $pin
            if {[get_property $pin direction] ne "input"} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            lappend pins {*}[get_pins -quiet -of_objects $net -filter {direction == output}]
        }
    }
    return $pins
}

proc margin {pins} {
    global eco_setup_margin eco_hold_margin
    set worst 1e9
    foreach pin $pins {
        set setup [expr {[get_property $pin slack_max] - $eco_setup_margin}]
        set hold [expr {[get_property $pin slack_min] - $eco_hold_margin}]
        set worst [expr {min($worst, $setup, $hold)}]
    }
    return $worst
}

# Margins of every watched pin, worst first. A chain neighbour or a driver can carry a worse slack that no
# swap here moves (an output port's, read 29 ps low in this session), and comparing only the worst pin then
# left the endpoint as it was. Where the worst pins lie within 0.5 ps, which a neighbour's slack moves by
# with the load of a swapped pin, the next ones decide.
proc margins {pins} {
    global eco_setup_margin eco_hold_margin
    set found {}
    foreach pin [lsort -unique $pins] {
        lappend found [expr {min([get_property $pin slack_max] - $eco_setup_margin, [get_property $pin slack_min] - $eco_hold_margin)}]
    }
    return [lsort -real $found]
}

proc margins_better {these those} {
    foreach this $these that $those {
        if {$this > $that + 0.5} { return 1 }
        if {$this < $that - 0.5} { return 0 }
    }
    return 0
}

proc combinations {lists} {
    set found {{}}
    foreach list $lists {
        set grown {}
        foreach done $found { foreach item $list { lappend grown [concat $done [list $item]] } }
        set found $grown
    }
    return $found
}

proc count_slvt {masters} { llength [lsearch -all -glob $masters *_SL] }

proc swap_endpoint {endpoint} {
    set cells [path_cells $endpoint]
    if {![llength $cells]} { return 0 }
    set pins [watched_pins $cells]
    set original [lmap cell $cells { get_property [get_cells $cell] ref_name }]
    set best $original
    set best_margins [margins $pins]
    set best_margin [lindex $best_margins 0]
    set best_cost [list [expr {$best_margin < 0}] [count_slvt $original] 0]
    foreach masters [combinations [lmap master $original { vt_masters $master }]] {
        foreach cell $cells master $masters { replace_cell $cell $master }
        set result_margins [margins $pins]
        set result [lindex $result_margins 0]
        set changed [llength [lmap old $original new $masters { expr {$old ne $new ? 1 : [continue]} }]]
        set cost [list [expr {$result < 0}] [count_slvt $masters] $changed]
        if {$result >= 0 ? ([lindex $best_cost 0] || $cost < $best_cost || ($cost == $best_cost && $result > $best_margin))
                         : ([lindex $best_cost 0] && [margins_better $result_margins $best_margins])} {
            set best $masters
            set best_margins $result_margins
            set best_margin $result
            set best_cost $cost
        }
    }
    set swaps 0
    foreach cell $cells master $best old $original {
        replace_cell $cell $master
        if {$master ne $old} { incr swaps; puts "ECO: $cell $old -> $master" }
    }
    return $swaps
}

# Output ports are left out. Their budgets count from the reference register's early arrival here and from
# its late one in sign-off's timer, so they read 29 ps worse at SS and 14 ps worse at FF than there.
proc endpoints_under_margins {} {
    global eco_setup_margin eco_hold_margin
    set endpoints {}
    foreach {side margin} [list max $eco_setup_margin min $eco_hold_margin] {
        foreach path [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
            set endpoint [get_property $path endpoint]
            if {[get_property $endpoint is_port]} continue
            dict set endpoints [get_full_name $endpoint] $endpoint
        }
    }
    return $endpoints
}

# Clock pins of swapped registers load the tree a little differently, so a few rounds settle the shifts.
proc swap_rounds {} {
    set total 0
    for {set round 1} {$round <= 4} {incr round} {
        set endpoints [endpoints_under_margins]
        set swaps 0
        dict for {name endpoint} $endpoints {
            if {[margin [list $endpoint]] >= 0} continue
            incr swaps [swap_endpoint $endpoint]
        }
        puts "ECO: round $round, [dict size $endpoints] endpoints under the margins, $swaps cells swapped"
        incr total $swaps
        if {!$swaps} break
    }
    puts "ECO: $total cells swapped, [dict size [endpoints_under_margins]] endpoints left under the margins"
}
swap_rounds

# Hold buffers
# What still misses hold has its cells at their slowest that setup allows. A buffer is tried before the
# register, the swaps then choose the threshold voltages of the path with it, and the buffer stays only if
# the path gained. Until the new wires are routed they have no parasitics, so setup keeps more in hand
# meanwhile. The router can still detour a new net (one went from 4 to 24 um), so a second pass takes out
# the buffers whose routed path misses setup, in the same way.
proc margin_of {endpoint} { margin [watched_pins [path_cells $endpoint]] }

proc hold_buffer_before {endpoint} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $endpoint] -filter {direction == output}]
    if {$driver eq "" || ![string match eco_hold* [get_full_name $driver]]} { return "" }
    return [get_cells -of_objects $driver]
}

proc bypass_buffer {buffer endpoint} {
    set input [get_nets -of_objects [get_pins -of_objects $buffer -filter {direction == input}]]
    set output [get_nets -of_objects $endpoint]
    disconnect_pin $output $endpoint
    connect_pin $input $endpoint
    delete_instance $buffer
    delete_net $output
    return $input
}

proc try_hold_buffer {endpoint insert} {
    global block eco_hold_buffer eco_setup_margin
    set cells [path_cells $endpoint]
    set masters [lmap cell $cells { get_property [get_cells $cell] ref_name }]
    set before [margin_of $endpoint]
    set buffer [hold_buffer_before $endpoint]
    if {$buffer ne "" && [get_property $endpoint slack_max] < $eco_setup_margin} {
        set placed [$block findInst [get_full_name $buffer]]
        set location [lmap dbu [$placed getLocation] { ord::dbu_to_microns $dbu }]
        set master [get_property $buffer ref_name]
        set net [bypass_buffer $buffer $endpoint]
        swap_endpoint $endpoint
        if {[margin_of $endpoint] > $before} { return [list [get_full_name $net]] }
        insert_buffer -buffer_cell $master -load_pins $endpoint -location $location -buffer_name eco_hold -net_name eco_hold
    } elseif {$buffer eq "" && $insert} {
        set net [get_nets -of_objects $endpoint]
        set register [$block findInst [get_full_name [get_cells -of_objects $endpoint]]]
        set location [lmap dbu [$register getLocation] { ord::dbu_to_microns $dbu }]
        set buffer [insert_buffer -buffer_cell $eco_hold_buffer -load_pins $endpoint -location $location \
            -buffer_name eco_hold -net_name eco_hold]
        swap_endpoint $endpoint
        if {[margin_of $endpoint] > $before} { return [list [get_full_name $net] [get_full_name [get_nets -of_objects $endpoint]]] }
        bypass_buffer $buffer $endpoint
    } else {
        return {}
    }
    foreach cell $cells master $masters {
        if {[get_cells -quiet $cell] ne ""} { replace_cell $cell $master }
    }
    return {}
}

set block [ord::get_db_block]
set violations 0
for {set pass 1} {$pass <= $eco_route_passes} {incr pass} {
    set existing {}
    foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }
    global_route -start_incremental
    set routed_setup_margin $eco_setup_margin
    if {$pass == 1} { set eco_setup_margin [expr {$eco_setup_margin + $eco_unrouted_margin}] }
    set touched {}
    dict for {name endpoint} [endpoints_under_margins] {
        if {[margin [list $endpoint]] >= 0} continue
        lappend touched {*}[try_hold_buffer $endpoint [expr {$pass == 1}]]
    }
    set eco_setup_margin $routed_setup_margin
    set buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] eco_hold*]]
    puts "ECO: pass $pass, [llength [lsort -unique $touched]] nets rewired, $buffers hold buffers in all"
    if {![llength $touched]} {
        global_route -end_incremental
        break
    }

    # Only the new cells move.
    foreach inst [$block getInsts] {
        if {[dict exists $existing [$inst getName]]} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    check_placement -verbose
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/5_1_eco_drc.rpt -top_routing_layer $top_routing_layer
    set violations 0
    if {[file exists $build/5_1_eco_drc.rpt]} {
        set report [open $build/5_1_eco_drc.rpt]
        set violations [regexp -all -line {^\s*violation type} [read $report]]
        close $report
    }
    puts "Router violations: $violations"

    # Swaps on the new wires
    time_with_wires $build/5_1_eco.spef
    swap_rounds
}

# Reports
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 3 -digits 1
    report_checks -path_delay min -scenes $corner -format end -group_path_count 3 -digits 1
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $build/5_1_eco_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $build/5_1_eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_1_eco_electrical.txt

write_db $build/5_1_eco.odb

if {$violations} {
    puts "ERROR: the router left $violations violations"
    exit 1
}
