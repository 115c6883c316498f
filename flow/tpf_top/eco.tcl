# Top ECO on the routed database: setup repair, threshold-voltage recovery and hold repair against extracted wires
source flow/tpf_top/settings.tcl
set stage_input build/tpf_top/5_route.odb
set ::clock_tree_built 1
source flow/common/load.tcl
source flow/tpf_top/clock_report.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
source flow/tpf_top/route_layers.tcl
source flow/tpf_top/regfile_grid.tcl

# Later port reference
# The SDC sets port budgets against the mean clock arrival over the top's own registers. Over both levels,
# with the partitions' flip-flops counted, the mean lies 33 ps later (flat timing of run 40), so the closure
# also times every input on clk that much later, and an input path then meets its budget at either
# reference. The stage's final reports read the SDC as it stands.
set port_reference_shift 33.0
proc read_constraints {shift} {
    global design
    if {$shift != 0} {
        rename ::set_input_delay ::sdc_set_input_delay
        proc ::set_input_delay {args} [string map [list SHIFT $shift] {
            set max [lsearch -exact $args -max]
            set clock [lsearch -exact $args -clock]
            if {$max >= 0 && $clock >= 0 && [lindex $args $clock+1] eq "clk"} {
                lset args $max+1 [expr {[lindex $args $max+1] + SHIFT}]
            }
            uplevel 1 [list ::sdc_set_input_delay {*}$args]
        }]
    }
    read_sdc constraints/$design.sdc
    if {$shift != 0} {
        rename ::set_input_delay {}
        rename ::sdc_set_input_delay ::set_input_delay
    }
}

# Extracted wires at both corners
# The SDC is read again once the wires are in, because its reference register is chosen when it is read.
proc time_with_wires {spef {shift 0}} {
    global corners platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners { read_spef -corner $corner $spef }
    read_constraints $shift
    set_propagated_clock [all_clocks]
    foreach corner $corners { read_spef -corner $corner $spef }
}
time_with_wires $build/5_route.spef $port_reference_shift
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 > $build/5_1_eco_before.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 >> $build/5_1_eco_before.txt

# Repair
# Cells that were placed before the repair stay where they are. The repair takes the wires off the nets it
# changes, and only those are routed again.
set eco_hold_margin 5
set block [ord::get_db_block]
set existing [dict create]
foreach inst [$block getInsts] { dict set existing [$inst getName] [$inst getPlacementStatus] }

global_route -start_incremental

# Port buffers
# Every port but the clocks meets a buffer of its own, which stands just inside the die beside its pin. They
# go in on the routed database, so that the placement stays as it was timed.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in {clk hclk} || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
    set pins [$net getITerms]
    if {![llength $pins]} continue
    if {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 2000)}]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    puts "Port buffer on [$bterm getName]"
}

# Taps and partition pins trimmed on the routed tree
# Routing delays some taps more than others, which placement estimates do not show. The delay buffers that
# the clock-tree stage put ahead of a tap come out as long as the tap stays no earlier than the earliest tap.
# Taking out more made a late tap the early one, against the order buffer's paths from tap 1 into tap 2.
# Early taps get no buffers, since those only raised the insertion delay (two ahead of tap 0 once made
# u_md_engine's gated leaves the latest sinks). Each partition pin then takes buffers in or out so that the
# middle of its internal paths meets its tap's median.
source flow/tpf_top/clock_balance.tcl
proc arrival {name} { get_property [get_pins $name] arrival_max_rise }
proc buffers_named {pattern} {
    lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match $pattern [$inst getName]] ? [$inst getName] : [continue]}
    }]
}
set medians [tap_medians]
set pin_arrivals {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        dict set pin_arrivals [$inst getName] [arrival [$inst getName]/clk]
    }
}
set earliest [tcl::mathfunc::min {*}[dict values $medians]]
dict for {pair median} $medians {
    set delays [buffers_named clock_tap_${pair}_delay_*]
    set count 0
    set saved 0.0
    foreach name [lreverse $delays] {
        set delay [expr {[arrival $name/Y] - [arrival $name/A]}]
        if {$saved + $delay > $median - $earliest} break
        set saved [expr {$saved + $delay}]
        remove_clock_buffer [$block findInst $name]
        incr count
    }
    dict set medians $pair [expr {$median - $saved}]
    puts [format "Clock trim: tap %s, median %.1f ps against %.1f ps, %d of %d buffers out, %.1f ps" \
        $pair $median $earliest $count [llength $delays] $saved]
}
set centre [partition_centre [lsearch -inline [dict get $macro_libs slow] *$partition_master*]]
dict for {name pin_arrival} $pin_arrivals {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm clk]
    set pair [partition_tap $clock_pin]
    set shortfall [expr {[dict get $medians $pair] - $centre - $pin_arrival}]
    set count [expr {min(4, round($shortfall / $clock_delay_step))}]
    if {$count >= 0} {
        clock_delays $clock_pin $count $clock_delay_buffer clock_trim_$name
    } else {
        set delays [buffers_named clock_partition_${name}_*]
        set count [expr {-min([llength $delays], -$count)}]
        foreach buffer [lrange $delays end-[expr {-$count - 1}] end] { remove_clock_buffer [$block findInst $buffer] }
    }
    puts [format "Clock trim: %s on tap %s at %.1f ps, %.1f ps short of the middle, %d buffers" \
        $name/clk $pair $pin_arrival $shortfall $count]
}

# Setup repair on the routed database sizes cells and adds no buffers. Once it added 5,830 buffers for
# 941 failing endpoints, and the incremental route of their nets overflowed and left 3,045 violations.
repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning
report_wns -digits 1
report_tns -digits 1

# Threshold-voltage recovery
# Setup repair before routing reaches for SLVT freely, and left 37% of the cells SLVT against a limit of
# 28%. Each SLVT cell off the clock tree whose worst slack is above the threshold takes its RVT, then its
# LVT twin, one at a time so that every later cell sees the slack that the earlier swaps left. A twin has
# the same footprint, so no wire moves. Swapped cells whose slack then falls under the margin go back.
proc slvt_share {} {
    set slvt 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} continue
        incr cells
        if {$vt eq "SL"} { incr slvt }
    }
    puts [format "ECO: SLVT %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

proc vt_twin {master vt} {
    global dont_use
    if {![regexp {^(.+_ASAP7_75t_)SL$} $master -> stem]} { return "" }
    set name $stem$vt
    foreach pattern $dont_use {
        if {[string match $pattern $name]} { return "" }
    }
    if {[[ord::get_db] findMaster $name] eq "NULL"} { return "" }
    return $name
}

proc cell_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

proc on_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc recover_vt {vt threshold margin} {
    set swapped [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_SL $master] || [string match ICG* $master] || [on_clock $inst]} continue
        set twin [vt_twin $master $vt]
        if {$twin eq "" || [cell_slack $inst] < $threshold} continue
        dict set swapped [$inst getName] [list $inst $master]
        replace_cell [$inst getName] $twin
    }
    puts "ECO: [dict size $swapped] cells from SLVT to $vt at $threshold ps of slack"
    for {set round 1} {$round <= 8} {incr round} {
        set back [dict keys [dict filter $swapped script {name entry} { expr {[cell_slack [lindex $entry 0]] < $margin} }]]
        if {![llength $back]} break
        foreach name $back {
            replace_cell $name [lindex [dict get $swapped $name] 1]
            dict unset swapped $name
        }
        puts "ECO: round $round, [llength $back] cells back to SLVT"
    }
}

slvt_share
recover_vt R 100 30
recover_vt L 50 20
slvt_share
report_wns -digits 1
report_tns -digits 1

repair_timing -hold -hold_margin $eco_hold_margin -match_cell_footprint

# Legalize and route the changes
# Cells that stood before the changes are locked, so only new and resized cells move.
proc route_changes {existing} {
    global build top_routing_layer
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $existing [$inst getName]]} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $existing [$inst getName]]} { $inst setPlacementStatus [dict get $existing [$inst getName]] }
    }
    check_placement -verbose
    puts "ECO: [expr {[llength [$block getInsts]] - [dict size $existing]}] new cells"
    global_route -end_incremental

    detailed_route -output_drc $build/5_1_eco_drc.rpt -top_routing_layer $top_routing_layer
    set violations [router_violations]
    # A few violations left by the router: the nets that it names lose their wires and are routed again from
    # their guides, at most twice.
    for {set retry 1} {$retry <= 2 && $violations} {incr retry} {
        set nets [violation_nets]
        puts "Router violations: $violations, on [llength $nets] nets routed again"
        foreach name $nets {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        detailed_route -output_drc $build/5_1_eco_drc.rpt -top_routing_layer $top_routing_layer
        set violations [router_violations]
    }
    puts "Router violations: $violations"
    return $violations
}

proc router_violations {} {
    global build
    if {![file exists $build/5_1_eco_drc.rpt]} { return 0 }
    set report [open $build/5_1_eco_drc.rpt]
    set count [regexp -all -line {^\s*violation type} [read $report]]
    close $report
    return $count
}

# Signal nets that the router's report names; supply nets keep their wires
proc violation_nets {} {
    global build
    set report [open $build/5_1_eco_drc.rpt]
    set text [read $report]
    close $report
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni {VDD VSS} && $name ni $nets} { lappend nets $name }
    }
    return $nets
}
set violations [route_changes $existing]
write_db $build/5_1_eco.odb
time_with_wires $build/5_1_eco.spef $port_reference_shift

# Setup closure on the extracted wires
# Each round sees the routed wires of the one before. Once few endpoints are left, setup repair may add
# buffers again, since it then touches few nets. The last round only repairs hold where the wires of the
# moved clock pins came out longer than estimated, and resizes leaf drivers where a path still misses.
source flow/tpf_top/eco_closure.tcl
bound_clock_arrivals
for {set round 1} {$round <= $closure_rounds && !$violations} {incr round} {
    report_closure "round $round, before"
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set late [llength [late_ends $closure_margin]]
    set slewed [dict size [clock_slew_drivers $closure_clock_slew]]
    set negative [llength [late_ends 0.0]]
    if {$hold >= $eco_hold_margin && !$slewed && (!$late || ($round == $closure_rounds && !$negative))} break
    set existing [dict create]
    foreach inst [$block getInsts] { dict set existing [$inst getName] [$inst getPlacementStatus] }
    global_route -start_incremental
    foreach name [upsize_clock_slew $closure_clock_slew] { dict unset existing $name }
    if {$round < $closure_rounds} {
        if {$round > 1 && $late <= $closure_repair_limit} {
            repair_timing -setup -setup_margin $closure_margin -skip_gate_cloning
        }
        swap_late_paths $closure_margin
        retap_late_paths $closure_margin $retap_reach
        if {$round < $closure_stall_round} {
            skew_late_registers $closure_margin $skew_step
        } else {
            skew_late_registers $closure_margin $skew_step $closure_room_floor
            foreach name [nudge_leaf_drivers $closure_margin] { dict unset existing $name }
            foreach name [size_port_paths $closure_margin] { dict unset existing $name }
        }
        swap_late_paths $closure_margin
    } else {
        foreach name [nudge_leaf_drivers $closure_margin] { dict unset existing $name }
        foreach name [size_port_paths $closure_margin] { dict unset existing $name }
    }
    repair_timing -hold -hold_margin $eco_hold_margin -match_cell_footprint
    report_closure "round $round, estimated"
    set violations [route_changes $existing]
    write_db $build/5_1_eco.odb
    time_with_wires $build/5_1_eco.spef $port_reference_shift
}

# Clock-gate enables
# Late gates take their SLVT twin once the closure has settled, so that the rounds above stay as they were.
# The twin has the same footprint, so nothing is placed or routed again.
if {!$violations && [swap_late_gates $closure_gate_margin]} {
    report_closure "gate enables"
}

# Slew repair
# Hold buffers and resized drivers leave a few nets over the constraints' slew limit of 320 ps, on long
# wires that the estimates before routing had not shown. The driver of each such net takes the next drive
# strength of its own cell and threshold. repair_design did this too, but it also aims far under the limit at
# the partitions' inputs and added 359 buffers, whose routes left 51 violations.
proc slew_violators {} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    return $pins
}

proc upsize_slew_drivers {} {
    set resized {}
    foreach name [slew_violators] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
            if {$inst eq "NULL" || [on_clock $inst] || [$inst getName] in $resized} continue
            set twin [stronger [[$inst getMaster] getName]]
            if {$twin eq ""} {
                puts "Slew: no stronger cell for [$inst getName] ([[$inst getMaster] getName]) driving $name"
                continue
            }
            replace_cell [$inst getName] $twin
            puts "Slew: [$inst getName] to $twin for $name"
            lappend resized [$inst getName]
        }
    }
    return $resized
}

proc slew_left {} {
    expr {[llength [slew_violators]] + [dict size [clock_slew_drivers $::closure_clock_slew]]}
}
for {set round 1} {$round <= 3 && !$violations && [slew_left]} {incr round} {
    set existing [dict create]
    foreach inst [$block getInsts] { dict set existing [$inst getName] [$inst getPlacementStatus] }
    global_route -start_incremental
    # A larger cell may overlap its neighbours, so the resized cells are left free to move.
    set resized [concat [upsize_slew_drivers] [upsize_clock_slew $closure_clock_slew]]
    if {![llength $resized]} {
        global_route -end_incremental
        break
    }
    foreach name $resized { dict unset existing $name }
    repair_timing -hold -hold_margin $eco_hold_margin -match_cell_footprint
    set violations [route_changes $existing]
    write_db $build/5_1_eco.odb
    time_with_wires $build/5_1_eco.spef $port_reference_shift
}
report_check_types -max_slew -max_capacitance -violators
report_closure "after"
explain_late $closure_margin 12
puts [format "ECO: SLVT %.1f%%" [slvt_percent]]
foreach {name entry} [clock_slew_drivers $closure_clock_slew] {
    puts [format "Clock slew left: %s, %.1f ps at %s" $name {*}[lrange $entry 1 2]]
}

# The constraints as they stand
time_with_wires $build/5_1_eco.spef
report_closure "at the SDC's reference"

# Reports
report_design_area
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach corner $corners {
    report_checks -path_delay min -scenes $corner -format end -group_path_count 3 -digits 1
    report_clock_skew -scene $corner -digits 1
    report_clock_latency -scene $corner -digits 1
}
report_clock_insertion
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $build/5_1_eco_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $build/5_1_eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_1_eco_electrical.txt

if {$violations} {
    puts "ERROR: the router left $violations violations"
    exit 1
}
