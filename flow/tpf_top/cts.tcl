# Top clock tree: trunk up the spine, taps at the partition pairs, timing and hold repair
source flow/tpf_top/settings.tcl
set stage_input build/tpf_top/3_place.odb
source flow/common/load.tcl
source flow/tpf_top/clock_report.tcl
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
# A net named as its driver makes the SPEF's nodes of that net read as pins of the instance in the timer,
# which then drops their wires, so each net takes its driver's name with _out.
proc drive {driver net_name} {
    set net [odb::dbNet_create [ord::get_db_block] ${net_name}_out]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    lappend ::trunk_nets ${net_name}_out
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

# Clock gates split by cluster
# Synthesis gives one clock gate to each group of registers on one enable, and placement can spread such a
# group far from its gate (the five md_op_line registers of u_md_engine lay 170 to 380 um from theirs).
# Routed, those gated trees took up to 260 ps and set the flat insertion delay. The registers of a gate are
# cut into clusters of at most clock_gate_span in x and y, and each cluster gets a gate of its own at its
# centre, on the same enable and scan enable.
set clock_net [[$block findBTerm clk] getNet]
set span [expr {int($clock_gate_span * $dbu)}]
proc clusters {points index span} {
    set groups {}
    set group {}
    foreach point [lsort -integer -index $index $points] {
        if {[llength $group] && [lindex $point $index] - [lindex $group 0 $index] > $span} {
            lappend groups $group
            set group {}
        }
        lappend group $point
    }
    lappend groups $group
}
proc middle {points index} {
    set total 0
    foreach point $points { incr total [lindex $point $index] }
    expr {$total / [llength $points]}
}
set gate_copies 0
set moved_gates 0
foreach iterm [$clock_net getITerms] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set points {}
    foreach sink [$gated getITerms] {
        if {[$sink isOutputSignal]} continue
        lassign [$sink getAvgXY] ok x y
        lappend points [list $x $y $sink]
    }
    set groups {}
    foreach rows [clusters $points 1 $span] {
        lappend groups {*}[clusters $rows 0 $span]
    }
    set centres [lmap group $groups { list [middle $group 0] [middle $group 1] }]
    lassign [$gate getLocation] gate_x gate_y
    set distances [lmap centre $centres { expr {abs([lindex $centre 0] - $gate_x) + abs([lindex $centre 1] - $gate_y)} }]
    set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    if {[llength $groups] > 1 || [lindex $distances $nearest] > $span} {
        $gate setLocation {*}[lindex $centres $nearest]
        incr moved_gates
    }
    foreach group $groups centre $centres index [lsearch -all $groups *] {
        if {$index == $nearest} continue
        lassign $centre x y
        set copy [odb::dbInst_create $block [$gate getMaster] clock_gate_copy_$gate_copies]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        foreach pin {CLK ENA SE} {
            set net [[$gate findITerm $pin] getNet]
            if {$net ne "NULL"} { [$copy findITerm $pin] connect $net }
        }
        set net [odb::dbNet_create $block clock_gate_copy_${gate_copies}_out]
        [$copy findITerm GCLK] connect $net
        foreach point $group { [lindex $point 2] connect $net }
        incr gate_copies
    }
}
puts "Clock: $moved_gates clock gates moved to their registers, $gate_copies copies"

# Taps
# One tap at the centre of each pair. An H-tree splits the trunk at the centre of the pairs, first to the
# middle of each half and then to the taps, so that every tap is the same wire length from the centre.
# Beside each tap a second buffer drives the pair's partition pins straight, outside the tree builder's
# trees. On the tap's own net the builder balanced the top's registers against the longest path of the
# partition's timing view, and reached them 8 to 12 cells below the tap, where 5 to 8 do now.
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
set feed_nets {}
foreach half {south north} half_y [list $south_y $north_y] pairs {{0 1} {2 3}} {
    set branch [clock_buffer clock_$half $trunk_buffer $centre_x $half_y]
    [$branch findITerm A] connect $centre_net
    set branch_net [drive $branch clock_$half]
    foreach pair $pairs {
        set tap [clock_buffer clock_tap_$pair $tap_buffer $centre_x [lindex $tap_y $pair]]
        [$tap findITerm A] connect $branch_net
        set tap_net [drive $tap clock_tap_$pair]
        set feed [clock_buffer clock_tap_${pair}_partitions $tap_buffer $centre_x [lindex $tap_y $pair]]
        [$feed findITerm A] connect $branch_net
        set feed_net [drive $feed clock_tap_${pair}_partitions]
        set partition_count 0
        foreach iterm [dict get $sinks $pair] {
            if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
                $iterm connect $feed_net
                incr partition_count
            } else {
                $iterm connect $tap_net
            }
        }
        lappend tap_nets [$tap_net getName]
        lappend feed_nets [$feed_net getName]
        puts "Clock: tap $pair at y [ord::dbu_to_microns [lindex $tap_y $pair]] um,\
            [expr {[llength [dict get $sinks $pair]] - $partition_count}] sinks and $partition_count partitions"
    }
}
detailed_placement

# Wide M6 and M7 on the trunk, down to the taps
# M6 and M7 take only the widths of their width table (32, 160, 288 nm and up), so a double width was
# written as the least width, and the routed trunk reached the taps about 90 ps later than its estimate.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
foreach net $trunk_nets {
    if {$net ni $tap_nets && $net ni $feed_nets} { assign_ndr -ndr clock_trunk -net $net }
}

# Trees below the clock gates
# With -clk_nets the tree builder leaves the nets behind clock gates alone, and an ICGx1 then drives its
# registers unbuffered. Building those trees first lets the taps' trees count their delay as insertion.
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} { lappend gated_nets [$net getName] }
}
clock_tree_synthesis -clk_nets $gated_nets \
    -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_buffer $clock_leaf_buffer \
    -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew -apply_ndr none

# Trees below the taps
# Each tap's tree is balanced against the insertion delay that the partition's timing view gives for its
# clock pin, so the partition pins are reached that much earlier than the top's registers. The trees are
# built without regard to the data paths. Left to weigh them, the builder clocked tap 2's registers about
# 45 ps after the other taps' on purpose (70 ps once routed), which put the order buffer's window at the late
# end of the flat skew and launched the worst path, window into the go registers on tap 1, that much later.
clock_tree_synthesis -clk_nets [concat $tap_nets [[[$block findBTerm hclk] getNet] getName]] -no_timing \
    -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_buffer $clock_leaf_buffer \
    -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew -apply_ndr none

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Taps balanced on estimates
# Each tap's tree comes out at its own depth, and the partition pins, driven straight from beside the taps,
# then meet the middle of their internal paths about 30 ps after the top's registers. Buffers ahead of each
# tap bring its median register arrival to the latest of the taps' medians and the partitions' middles.
# The ECO stage takes them out again from any tap that routing makes late.
source flow/tpf_top/clock_balance.tcl
set medians [tap_medians]
set centre [partition_centre [lsearch -inline [dict get $macro_libs slow] *$partition_master*]]
set middles [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] + $centre}
}]
set target [tcl::mathfunc::max {*}[dict values $medians] {*}$middles]
dict for {pair median} $medians {
    set count [expr {min(4, max(0, round(($target - $median) / $clock_delay_step)))}]
    clock_delays [[$block findInst clock_tap_$pair] findITerm A] $count $clock_delay_buffer clock_tap_${pair}_delay
    puts [format "Clock: tap %s, median %.1f ps against %.1f ps, %d buffers" $pair $median $target $count]
}
detailed_placement
estimate_parasitics -placement

# Partition pins centred on their tap's registers
# A partition pin leads its tap's registers by the depth of the tap's tree. Buffers ahead of each pin bring
# the middle of the partition's internal paths to its tap's median register arrival.
set medians [tap_medians]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set clock_pin [$inst findITerm clk]
    set pair [partition_tap $clock_pin]
    set pin_arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    set shortfall [expr {[dict get $medians $pair] - $centre - $pin_arrival}]
    set count [expr {min(4, max(0, round($shortfall / $clock_delay_step)))}]
    clock_delays $clock_pin $count $clock_delay_buffer clock_partition_[$inst getName]
    puts [format "Clock: %s/clk on tap %s at %.1f ps, %.1f ps short of the middle, %d buffers" \
        [$inst getName] $pair $pin_arrival $shortfall $count]
}
detailed_placement
estimate_parasitics -placement

# Ungated branches of clk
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
proc arrival {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}
set branches {}
foreach net [$block getNets] {
    set driver ""
    set branch_sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend branch_sinks $iterm
        }
    }
    if {$driver eq "" || ![llength $branch_sinks] || ![string match BUF* [[$driver getMaster] getName]]} continue
    if {[ungated $net]} { lappend branches [list $driver $branch_sinks [arrival [lindex $branch_sinks 0]]] }
}
set target_arrival [lindex [lsort -real [lmap branch $branches { lindex $branch 2 }]] [expr {[llength $branches] / 2}]]
puts [format "Clock: %d ungated leaf nets, median arrival %.1f ps" [llength $branches] $target_arrival]

# Regfile clock pins on the register tree
# A regfile clock pin loads 25 fF, as much as a leaf's registers. Of the leaves within reach, the one whose
# registers are clocked nearest the median is chosen, since the nearest may sit at either end of the tree's
# spread. Each regfile then gets a copy of the buffer that drives that leaf, beside its pins and driven
# from the same net, so that its pins are a stage ahead of the leaf. On a copy of the leaf itself the
# pins came 30 to 40 ps after the leaf's registers on estimates, and up to 60 ps after them routed.
set reach [expr {int($regfile_clock_reach * $dbu)}]
set copies 0
foreach regfile [lsort -unique [lmap iterm $regfile_clock_pins { $iterm getInst }]] {
    set pins [lmap iterm $regfile_clock_pins { expr {[$iterm getInst] eq $regfile ? $iterm : [continue]} }]
    lassign [[lindex $pins 0] getAvgXY] ok pin_x pin_y
    set best ""
    foreach branch $branches {
        lassign $branch driver branch_sinks branch_arrival
        set distance [tcl::mathfunc::min {*}[lmap sink $branch_sinks {
            lassign [$sink getAvgXY] ok x y
            expr {abs($x - $pin_x) + abs($y - $pin_y)}
        }]]
        if {$distance > $reach} continue
        set cost [expr {abs($branch_arrival - $target_arrival)}]
        if {$best eq "" || $cost < $best_cost} {
            set best $driver
            set best_cost $cost
        }
    }
    set source [[$best findITerm A] getNet]
    set copied $best
    foreach iterm [$source getITerms] {
        if {![$iterm isOutputSignal]} continue
        set parent [$iterm getInst]
        if {[string match clkbuf* [$parent getName]] && [string match BUF* [[$parent getMaster] getName]]} {
            set copied $parent
            set source [[$parent findITerm A] getNet]
        }
    }
    set master [$copied getMaster]
    set copy [odb::dbInst_create $block $master clock_regfile_$copies]
    set outward [expr {[$regfile getOrient] eq "R0" ? -[$master getWidth] : 0}]
    $copy setLocation [expr {$pin_x + $outward}] [expr {$pin_y - $pin_y % [$master getHeight]}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $source
    set net [odb::dbNet_create $block clock_regfile_${copies}_out]
    $net setSigType CLOCK
    [$copy findITerm Y] connect $net
    foreach iterm $pins { $iterm connect $net }
    puts [format "Clock: %s on a copy of %s, ahead of %s, whose registers are %.1f ps from the median" \
        [$regfile getName] [$copied getName] [$best getName] $best_cost]
    incr copies
}
detailed_placement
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
}
report_clock_insertion
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $build/4_cts_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $build/4_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/4_cts_electrical.txt

write_db $build/4_cts.odb
