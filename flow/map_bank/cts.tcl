# Map-bank clock tree, timing and hold repair
source flow/map_bank/settings.tcl
set stage_input build/map_bank/3_place.odb
source flow/common/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires
# The platform estimates clock wires at 51 ohm/um, where the tree's own layer has 19.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# SRAM clock pins off the clock net
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the registers.
# They are taken off here and hung on the register tree once it is built.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set iterm [$inst findITerm $sram_clock_pin]
    lappend sram_clock_pins $iterm
    $iterm disconnect
}

# Register tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_buffer $clock_leaf_buffer \
    -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew -apply_ndr none

# SRAM clock pins on the nearest ungated branch
# A net qualifies when it clocks registers or clock gates and its way back to the clock port passes no clock
# gate. The registers beside the SRAMs are all gated, so an SRAM usually lands on the branch of a nearby gate
# and is clocked a little ahead of the registers, which also eases its hold.
proc ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return 1 }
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
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[regexp {^(SDFH|ICG)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || ![llength $sinks] || ![string match BUF* [[$driver getMaster] getName]]} continue
    if {[ungated $net]} { lappend branches [list $net $sinks] }
}
puts "Clock: [llength $branches] ungated nets"

# Each SRAM joins the net with a clock pin nearest its own, so that its wire stays short.
foreach iterm $sram_clock_pins {
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set best ""
    set best_distance 0
    foreach branch $branches {
        lassign $branch net sinks
        foreach sink $sinks {
            lassign [$sink getAvgXY] ok x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    $iterm connect $best
    puts [format "Clock: %s/%s on %s, %.1f um from the nearest clock pin" [[$iterm getInst] getName] $sram_clock_pin \
        [$best getName] [ord::dbu_to_microns $best_distance]]
}
estimate_parasitics -placement

# Constraints against the built tree
# Port delays count from the registers' mean clock arrival, which exists only now.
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
    foreach iterm $sram_clock_pins {
        report_arrival -scene $corner [get_pins [[$iterm getInst] getName]/$sram_clock_pin]
    }
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $build/4_cts_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $build/4_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/4_cts_electrical.txt

write_db $build/4_cts.odb
