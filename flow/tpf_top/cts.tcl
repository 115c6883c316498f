# Top clock tree: trunk up the spine, taps at the partition pairs, timing and hold repair
source flow/tpf_top/settings.tcl
set stage_input build/tpf_top/3_place.odb
source flow/common/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]

proc clock_buffer {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    return $inst
}
proc drive {driver net_name} {
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    lappend ::trunk_nets $net_name
    return $net
}
set trunk_nets {}

# Regfile clock pins off the clock net
# As in the partition, the macros would get a tree of their own, so they are hung on the register tree
# once it is built.
set regfile_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $regfile_master} continue
    foreach pin $regfile_clock_pin_names {
        set iterm [$inst findITerm $pin]
        lappend regfile_clock_pins $iterm
        $iterm disconnect
    }
}

# Taps
# One tap at the centre of each pair. An H-tree splits the trunk at the centre of the pairs, first to the
# middle of each half and then to the taps, so that every tap is the same wire length from the centre.
set pair_bottoms [lsort -integer -unique [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $partition_master ? [[$inst getBBox] yMin] : [continue]}
}]]
set partition_height [[$db findMaster $partition_master] getHeight]
set tap_y [lmap bottom $pair_bottoms { expr {$bottom + $partition_height / 2} }]
set south_y [expr {([lindex $tap_y 0] + [lindex $tap_y 1]) / 2}]
set north_y [expr {([lindex $tap_y 2] + [lindex $tap_y 3]) / 2}]
set centre_y [expr {($south_y + $north_y) / 2}]

# Sinks of clk, by pair
# Each register, clock gate and partition clock pin goes to the nearest tap, the bands to the outer ones.
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    set gaps [lmap tap $tap_y { expr {abs($y - $tap)} }]
    dict lappend sinks [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] $iterm
}

# Trunk
# It climbs the spine from the clk pin to the centre, one buffer every trunk step.
set pin_y [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] yMax]
set step [expr {int($trunk_step * $dbu)}]
set driver [clock_buffer clock_trunk_0 $trunk_buffer $centre_x [expr {$pin_y + int(2 * $dbu)}]]
foreach iterm [$clock_net getITerms] { $iterm disconnect }
[$driver findITerm A] connect $clock_net
set level 1
for {set y [expr {$pin_y + $step}]} {$y < $centre_y - $step / 2} {incr y $step} {
    set next [clock_buffer clock_trunk_$level $trunk_buffer $centre_x $y]
    [$next findITerm A] connect [drive $driver clock_trunk_$level]
    set driver $next
    incr level
}
set centre [clock_buffer clock_centre $trunk_buffer $centre_x $centre_y]
[$centre findITerm A] connect [drive $driver clock_trunk_$level]
set centre_net [drive $centre clock_centre]
set tap_nets {}
foreach half {south north} half_y [list $south_y $north_y] pairs {{0 1} {2 3}} {
    set branch [clock_buffer clock_$half $trunk_buffer $centre_x $half_y]
    [$branch findITerm A] connect $centre_net
    set branch_net [drive $branch clock_$half]
    foreach pair $pairs {
        set tap [clock_buffer clock_tap_$pair $tap_buffer $centre_x [lindex $tap_y $pair]]
        [$tap findITerm A] connect $branch_net
        set tap_net [drive $tap clock_tap_$pair]
        foreach iterm [dict get $sinks $pair] { $iterm connect $tap_net }
        lappend tap_nets [$tap_net getName]
        puts "Clock: tap $pair at y [ord::dbu_to_microns [lindex $tap_y $pair]] um, [llength [dict get $sinks $pair]] sinks"
    }
}
detailed_placement

# Double width and spacing on the trunk, down to the taps
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    if {$net ni $tap_nets} { assign_ndr -ndr clock_trunk -net $net }
}

# Trees below the taps
# Each tap's tree is balanced against the insertion delay that the partition's timing view gives for its
# clock pin, so the partition pins are reached that much earlier than the top's registers.
clock_tree_synthesis -clk_nets [concat $tap_nets [[[$block findBTerm hclk] getNet] getName]] \
    -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_buffer $clock_leaf_buffer \
    -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew -apply_ndr none

# Regfile clock pins on the nearest ungated branch of clk
proc ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq "clk"}] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}
set branches {}
foreach net [$block getNets] {
    set driver ""
    set branch_sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[regexp {^(SDFH|ICG)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend branch_sinks $iterm
        }
    }
    if {$driver eq "" || ![llength $branch_sinks] || ![string match BUF* [[$driver getMaster] getName]]} continue
    if {[ungated $net]} { lappend branches [list $net $branch_sinks] }
}
puts "Clock: [llength $branches] ungated nets"
foreach iterm $regfile_clock_pins {
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set best ""
    set best_distance 0
    foreach branch $branches {
        lassign $branch net branch_sinks
        foreach sink $branch_sinks {
            lassign [$sink getAvgXY] ok x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    $iterm connect $best
    puts [format "Clock: %s/%s on %s, %.1f um from the nearest clock pin" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}
estimate_parasitics -placement

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build/4_cts_hold_before_repair.txt

# Timing repair
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach corner $corners {
    report_clock_skew -scene $corner -digits 1
    report_clock_latency -scene $corner -digits 1
    foreach partition [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $partition_master ? [$inst getName] : [continue]} }] {
        report_arrival -scene $corner [get_pins $partition/clk]
    }
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $build/4_cts_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $build/4_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/4_cts_electrical.txt

write_db $build/4_cts.odb
