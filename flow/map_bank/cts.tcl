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

# Port registers off the mean
# The port budgets count from the mean clock arrival, against which a 15% window loses the 10% derate
# spread of the whole insertion delay. The tree builds the latencies asked of the input and output port
# registers as skew. An output register is one whose output reaches a port through at most two inverters
# or buffers. A scan_out port does not count, since each chain ends on an input register, which keeps
# the early clock that its data input needs.
proc reaches_port {net depth} {
    foreach bterm [$net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} { return 1 }
    }
    if {$depth == 0} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} continue
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next ne "NULL" && [reaches_port $next [expr {$depth - 1}]]} { return 1 }
    }
    return 0
}
set input_clock_pins {}
set output_clock_pins {}
set port_registers {}
foreach group [$block getGroups] {
    if {[string match port_* [$group getName]]} { lappend port_registers {*}[$group getInsts] }
}
foreach inst $port_registers {
    if {![[$inst getMaster] isSequential]} continue
    set pin [get_pins [$inst getName]/CLK]
    set output [$inst findITerm QN]
    if {[$output getNet] ne "NULL" && [reaches_port [$output getNet] 2]} {
        lappend output_clock_pins $pin
    } else {
        lappend input_clock_pins $pin
    }
}
puts "Clock: [llength $input_clock_pins] input and [llength $output_clock_pins] output port registers"
set_clock_latency $port_input_skew $input_clock_pins
set_clock_latency $port_output_skew $output_clock_pins

# Register tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_buffer $clock_leaf_buffer \
    -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew -apply_ndr none -latency_as_skew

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
