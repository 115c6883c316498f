# Top setup closure on the routed and extracted database, sourced by the ECO stage

# Margins, in ps
# Moved registers keep 8 ps of hold, above the ECO's hold margin, because flat timing read hold 2 ps lower
# than the layout tool on run 29 (+4.6 ps at FF against +6.6 ps).
set closure_margin 10.0
# Clock-gate enables are held to a wider margin. Sign-off read the enable of clockgate$_1561 11.3 ps worse than
# the layout tool on run 36, most of it in the extraction of the gate's own clock branch.
set closure_gate_margin 25.0
set closure_hold_keep 8.0
set closure_hold_floor 5.0
# Swaps stop at an SLVT share of 24%, which leaves room under the limit of 28% for the next rebuild.
set closure_slvt_limit 24.0

# Rounds and reach
# The regfile M7 pairs, laid at the start of the stage, reroute 714 nets, and the closure starts further off
# (TNS -623 ps, against -290 ps without them). The rounds end once every endpoint meets the margin, and after
# nine at most.
set closure_rounds 9
set closure_path_count 2000
set closure_repair_limit 100
set retap_reach 45.0

# Once the rounds stall, a move may take the paths on the register's other side down to this floor rather
# than to the margin.
set closure_stall_round 3
set closure_room_floor 0.5

# Bounds on the clock
# Useful skew keeps every register's late clock arrival between the earliest at the start of the closure and
# 110 ps after it, which is 105 ps on the flat check's arrival midway between early and late (target 120).
# A leaf net takes at most 30 registers (a net up the tree 4), and a clock pin at most 72 ps of slew at SS,
# which is about 55 ps at TT, where sign-off holds clock pins to 60 ps.
set closure_arrival_window 110.0
set closure_earliest_arrival -1e9
set closure_latest_arrival 1e9
set closure_skew_cells [dict create]
set closure_clock_slew 72.0
set retap_sink_limit 30
set retap_branch_limit 4

# Skew buffers
set skew_buffer BUFx2_ASAP7_75t_SL
set skew_buffer_large BUFx4_ASAP7_75t_SL
set skew_large_fanout 6
set skew_step 15.0

proc pin_slack {name kind} {
    set slack [get_property [get_pins $name] slack_$kind]
    expr {[string is double -strict $slack] ? $slack : 1e9}
}

proc db_inst {sta_inst} {
    [ord::get_db_block] findInst [get_full_name $sta_inst]
}

proc is_register {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# Worst setup or hold slack over a register's pins of one direction, clock aside
# Hold leaves out the scan shift paths: a scan-in pin is fed straight from the chain's previous register,
# with the whole period of setup to spare, and the hold repair after each round mends it with a buffer, so
# its hold bounds no clock move. At a register's output, hold is read over the paths that it launches, less
# those that end at a scan-in pin.
proc register_slack {inst direction kind} {
    if {$kind eq "min" && $direction eq "OUTPUT"} { return [launch_hold_slack $inst] }
    set worst 1e9
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm getIoType] ne $direction} continue
        if {$kind eq "min" && [[$iterm getMTerm] getName] eq "SI"} continue
        set worst [expr {min($worst, [pin_slack [$inst getName]/[[$iterm getMTerm] getName] $kind])}]
    }
    return $worst
}

proc launch_hold_slack {inst} {
    set clock [get_pins -quiet [$inst getName]/CLK]
    if {$clock eq ""} { return 1e9 }
    foreach path_end [find_timing_paths -path_delay min -from $clock -group_path_count 8 -endpoint_path_count 1 \
                          -sort_by_slack] {
        if {[get_property [$path_end pin] lib_pin_name] eq "SI"} continue
        return [sta::time_sta_ui [$path_end slack]]
    }
    return 1e9
}

proc clock_arrival {inst} {
    get_property [get_pins [$inst getName]/CLK] arrival_max_rise
}

# The earliest and latest arrivals that a move may give, from the earliest register of clk before the first
# move
proc bound_clock_arrivals {} {
    set earliest 1e9
    foreach cell [all_registers -clock clk -edge_triggered] {
        if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
        set arrival [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] arrival_max_rise]
        if {[string is double -strict $arrival]} { set earliest [expr {min($earliest, $arrival)}] }
    }
    set ::closure_earliest_arrival $earliest
    set ::closure_latest_arrival [expr {$earliest + $::closure_arrival_window}]
    puts [format "Closure: earliest register clock %.1f ps, moves end at %.1f ps" $earliest $::closure_latest_arrival]
}

# Clock drivers with a register clock pin over the slew bound
proc clock_slew_drivers {limit} {
    clock_slew_drivers_of [[ord::get_db_block] getNets] $limit
}

proc clock_slew_drivers_of {nets limit} {
    set drivers [dict create]
    foreach net $nets {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set worst 0.0
        set pin_name ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            if {![is_register [$iterm getInst]]} continue
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set slew [get_property [get_pins $name] slew_max]
            if {[string is double -strict $slew] && $slew > $worst} {
                set worst $slew
                set pin_name $name
            }
        }
        if {$driver ne "" && $worst > $limit} { dict set drivers [$driver getName] [list $driver $worst $pin_name] }
    }
    return $drivers
}

# Worst slew at the clock sinks of one net: register clock pins and the inputs of buffers and gates
proc net_clock_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
    }
    return $worst
}

proc upsize_clock_slew {limit} {
    set resized {}
    dict for {name entry} [clock_slew_drivers $limit] {
        lassign $entry inst slew pin
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master]} {
            puts [format "Clock slew: %s (%s) leaves %.1f ps at %s" $name $master $slew $pin]
            continue
        }
        set twin [stronger $master]
        if {$twin eq ""} {
            puts [format "Clock slew: no stronger cell for %s (%s), %.1f ps at %s" $name $master $slew $pin]
            continue
        }
        replace_cell $name $twin
        puts [format "Clock slew: %s to %s, %.1f ps at %s" $name $twin $slew $pin]
        lappend resized $name
    }
    return $resized
}

proc stronger {master} {
    if {![regexp {^(.+x)([0-9]+)(f?_ASAP7_75t_.+)$} $master -> stem drive tail]} { return "" }
    for {set next [expr {$drive + 1}]} {$next <= 16} {incr next} {
        foreach candidate [list $stem$next$tail $stem${next}f[string range $tail [string first _ $tail] end]] {
            if {[barred $candidate]} continue
            if {[[ord::get_db] findMaster $candidate] ne "NULL"} { return $candidate }
        }
    }
    return ""
}

proc weaker {master} {
    if {![regexp {^(.+x)([0-9]+)(f?_ASAP7_75t_.+)$} $master -> stem drive tail]} { return "" }
    for {set next [expr {$drive - 1}]} {$next >= 2} {incr next -1} {
        foreach candidate [list $stem$next$tail $stem${next}f[string range $tail [string first _ $tail] end]] {
            if {[barred $candidate]} continue
            if {[[ord::get_db] findMaster $candidate] ne "NULL"} { return $candidate }
        }
    }
    return ""
}

# Leaf drivers one size off
# Where a miss is smaller than any skew buffer, the leaf driver of the capturing register can take the next
# smaller size, which clocks every register on its net a few ps later, or that of the launching register the
# next larger size. The change stays only if the path gains, no register on the net loses more than the
# skew moves allow, and the net keeps to the clock slew bound.
proc nudge_leaf_drivers {margin} {
    set resized {}
    for {set pass 1} {$pass <= 3} {incr pass} {
        set more [nudge_pass $margin]
        if {![llength $more]} break
        lappend resized {*}$more
    }
    puts "Closure: [llength $resized] leaf drivers resized"
    return [lsort -unique $resized]
}

proc nudge_pass {margin} {
    set done [dict create]
    set resized {}
    foreach path_end [late_ends 0.0] {
        set pins [[$path_end path] pins]
        set end_pin [get_full_name [lindex $pins 0]]
        set capture [db_inst [[lindex $pins 0] instance]]
        set launch "NULL"
        foreach pin [lreverse $pins] {
            if {[get_property $pin is_register_clock]} { set launch [db_inst [$pin instance]]; break }
        }
        foreach {inst direction} [list $capture later $launch earlier] {
            if {$inst eq "NULL" || ![is_register $inst]} continue
            set net [[$inst findITerm CLK] getNet]
            if {$net eq "NULL" || [dict exists $done [$net getName]]} continue
            dict set done [$net getName] 1
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || [dict exists $::closure_skew_cells [$driver getName]]} continue
            set master [[$driver getMaster] getName]
            if {![string match BUF* $master]} continue
            set twin [expr {$direction eq "later" ? [weaker $master] : [stronger $master]}]
            if {$twin eq ""} continue
            set before [pin_slack $end_pin max]
            set sinks [sink_checks [list $net]]
            replace_cell [$driver getName] $twin
            set after [pin_slack $end_pin max]
            set slewed [dict exists [clock_slew_drivers_of [list $net] $::closure_clock_slew] [$driver getName]]
            if {$after <= $before + 0.5 || $slewed || ![checks_hold $sinks $margin]} {
                replace_cell [$driver getName] $master
                continue
            }
            puts [format "Closure: %s to %s, %s clock, %.1f to %.1f ps at %s" [$driver getName] $twin $direction \
                $before $after $end_pin]
            lappend resized [$driver getName]
        }
    }
    return $resized
}

# Setup slack at a path's end, a pin or a port
proc end_slack {pin} {
    set slack [get_property $pin slack_max]
    expr {[string is double -strict $slack] ? $slack : 1e9}
}

# Port paths
# A path from a port or a partition to a port or a partition has no register at either end, so no clock
# move reaches it, and only its own cells can gain. Along each such path under the margin, every buffer and
# inverter after the launch, until the path meets the margin, tries every larger drive of its own threshold
# and keeps the best, if the path gains at least half a picosecond while setup elsewhere and hold stay as
# they were. A larger drive is not always faster: BUFx4 is slower than BUFx3 on these long wires.
proc size_port_paths {margin} {
    set resized {}
    set tried [dict create]
    foreach path_end [late_ends $margin] {
        set pins [[$path_end path] pins]
        set end_pin [lindex $pins 0]
        set capture [db_inst [[lindex $pins 0] instance]]
        if {$capture ne "NULL" && [is_register $capture]} continue
        set launch "NULL"
        foreach pin [lreverse $pins] {
            if {[get_property $pin is_register_clock]} { set launch [db_inst [$pin instance]]; break }
        }
        if {$launch ne "NULL" && [is_register $launch]} continue
        # The clock's own path to a partition stays as the tree balanced it: only cells after the launch count.
        set started [expr {$launch eq "NULL"}]
        foreach pin [lreverse $pins] {
            if {!$started} {
                if {[get_property $pin is_register_clock]} { set started 1 }
                continue
            }
            if {[end_slack $end_pin] >= $margin} break
            if {[get_property $pin direction] ne "output"} continue
            set inst [db_inst [$pin instance]]
            if {$inst eq "NULL" || [dict exists $tried [$inst getName]]} continue
            dict set tried [$inst getName] 1
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV)} $master]} continue
            set before [end_slack $end_pin]
            set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
            set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
            set best $master
            set best_slack [expr {$before + 0.5}]
            foreach twin [stronger_sizes $master] {
                replace_cell [$inst getName] $twin
                set after [end_slack $end_pin]
                set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
                if {$after > $best_slack && !($worst < $setup && $worst < $after)
                        && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= min($hold, $::eco_hold_margin)} {
                    set best $twin
                    set best_slack $after
                }
            }
            replace_cell [$inst getName] $best
            if {$best eq $master} continue
            puts [format "Closure: %s to %s, %.1f to %.1f ps at %s" [$inst getName] $best $before $best_slack \
                [get_full_name $end_pin]]
            lappend resized [$inst getName]
        }
    }
    puts "Closure: [llength $resized] cells on port paths resized"
    return $resized
}

# Every larger drive of a cell's own kind and threshold, up to 16
proc stronger_sizes {master} {
    set sizes {}
    set next [stronger $master]
    while {$next ne ""} {
        lappend sizes $next
        set next [stronger $next]
    }
    return $sizes
}

proc late_ends {margin} {
    find_timing_paths -path_delay max -group_path_count $::closure_path_count -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack
}

proc late_gate_enables {margin} {
    set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
    find_timing_paths -to $enables -path_delay max -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack
}

proc report_closure {label} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set under [llength [late_ends $::closure_margin]]
    set gates [llength [late_gate_enables $::closure_gate_margin]]
    puts [format "Closure %s: WNS %.1f ps, TNS %.1f ps, hold %.1f ps, %d endpoints under %.0f ps, %d gate enables under %.0f ps" \
        $label $worst $total $hold $under $::closure_margin $gates $::closure_gate_margin]
}

proc slvt_percent {} {
    set slvt 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
        incr cells
        if {$vt eq "SL"} { incr slvt }
    }
    expr {100.0 * $slvt / $cells}
}

# Cells of the late paths on SLVT twins
# A twin has the same footprint, so no wire moves. A cell whose hold slack is already short keeps its
# threshold, since the faster twin takes hold slack too. Clock buffers and gates keep theirs, so that the
# tree stays as balanced, but registers are swapped.
proc swap_late_paths {margin} {
    set db [ord::get_db]
    set seen [dict create]
    set swapped {}
    set cells [llength [[ord::get_db_block] getInsts]]
    set budget [expr {int(($::closure_slvt_limit - [slvt_percent]) / 100.0 * $cells)}]
    foreach path_end [late_ends $margin] {
        foreach pin [[$path_end path] pins] {
            set inst [db_inst [$pin instance]]
            if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            set master [[$inst getMaster] getName]
            if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $master -> stem]} continue
            if {![is_register $inst] && [on_clock $inst]} continue
            set twin ${stem}SL
            if {[barred $twin] || [$db findMaster $twin] eq "NULL"} continue
            if {[cell_hold_slack $inst] < $::closure_hold_keep} continue
            if {[llength $swapped] >= $budget} break
            replace_cell [$inst getName] $twin
            lappend swapped [list $inst $master]
        }
    }

    # A faster register or gate can still take more hold slack than was left at its outputs
    set back 0
    foreach entry $swapped {
        lassign $entry inst master
        if {[cell_hold_slack $inst] < $::closure_hold_keep} {
            replace_cell [$inst getName] $master
            incr back
        }
    }
    puts "Closure: [expr {[llength $swapped] - $back}] cells of late paths to SLVT, $back of them back for hold"
    return [expr {[llength $swapped] - $back}]
}

proc barred {master} {
    foreach pattern $::dont_use {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

proc cell_hold_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set worst [expr {min($worst, [pin_slack [$inst getName]/[[$iterm getMTerm] getName] min])}]
    }
    return $worst
}

# Skew buffers ahead of capturing registers
# A register can take a later clock by as much as its outgoing paths keep above the margin and its own hold
# slack stays above what is kept. The registers of one leaf net that can take it move together behind one
# buffer at their centre. Once the buffer is in, every moved register is checked again, and one whose room
# the buffer's delay overran goes back to the leaf net, as do all of them if a register left on the leaf
# net lost more than allowed, or if a sink of the leaf net, the buffer included, ends over the clock slew
# bound. A buffer at the centre of registers far from their leaf driver lengthens the leaf net's wire.
proc skew_late_registers {margin step {floor ""}} {
    if {$floor eq ""} { set floor $margin }
    set block [ord::get_db_block]
    set leaves [dict create]
    foreach path_end [late_ends $margin] {
        set inst [db_inst [[lindex [[$path_end path] pins] 0] instance]]
        if {$inst eq "NULL" || ![is_register $inst]} continue
        set clock [$inst findITerm CLK]
        set net [$clock getNet]
        if {$net eq "NULL"} continue
        set room [expr {min([register_slack $inst OUTPUT max] - $floor,
                            [register_slack $inst INPUT min] - $::closure_hold_keep,
                            $::closure_latest_arrival - [clock_arrival $inst])}]
        if {$room < $step} continue
        dict lappend leaves [$net getName] [list $inst $room]
    }

    set moved 0
    set buffers 0
    dict for {net_name registers} $leaves {
        set pins {}
        set x 0.0
        set y 0.0
        foreach entry $registers {
            set inst [lindex $entry 0]
            lappend pins {*}[get_pins [$inst getName]/CLK]
            lassign [[$inst findITerm CLK] getAvgXY] ok pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
        }
        set count [llength $pins]
        set unit [[ord::get_db_tech] getDbUnitsPerMicron]
        set location [list [expr {$x / $count / $unit}] [expr {$y / $count / $unit}]]
        set cell [expr {$count > $::skew_large_fanout ? $::skew_buffer_large : $::skew_buffer}]
        set before [dict create]
        foreach entry $registers {
            set inst [lindex $entry 0]
            dict set before [$inst getName] [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        }
        set neighbours [sink_checks [list [$block findNet $net_name]]]
        set slew_before [net_clock_slew [$block findNet $net_name]]
        foreach entry $registers { dict unset neighbours [[lindex $entry 0] getName] }
        set name closure_skew_$buffers
        insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name -net_name ${name}_out
        set skew_net [[[lindex $registers 0 0] findITerm CLK] getNet]
        $skew_net setSigType CLOCK
        foreach iterm [$skew_net getITerms] {
            if {[$iterm isOutputSignal]} { set buffer_inst [$iterm getInst] }
        }
        set source [$block findNet $net_name]

        # Registers whose room the real delay overran go back
        set kept 0
        set delays {}
        foreach entry $registers {
            lassign $entry inst room
            set delay [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - [dict get $before [$inst getName]]}]
            set setup_room [expr {[register_slack $inst OUTPUT max] - $floor}]
            set hold_room [expr {[register_slack $inst INPUT min] - $::closure_hold_keep}]
            set clock_room [expr {$::closure_latest_arrival - [clock_arrival $inst]}]
            set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
            if {$setup_room < 0 || $hold_room < 0 || $clock_room < 0 || $slew > $::closure_clock_slew} {
                set iterm [$inst findITerm CLK]
                $iterm disconnect
                $iterm connect $source
            } else {
                incr kept
                lappend delays $delay
            }
        }
        if {!$kept || ![checks_hold $neighbours $margin]
            || [net_clock_slew $source] > max($::closure_clock_slew, $slew_before)} {
            foreach iterm [$skew_net getITerms] {
                if {[$iterm isOutputSignal]} continue
                $iterm disconnect
                $iterm connect $source
            }
            remove_clock_buffer $buffer_inst
            continue
        }
        puts [format "Closure: %s on %s ahead of %d of %d registers, %.1f to %.1f ps later" $cell $net_name \
            $kept $count [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
        dict set ::closure_skew_cells [$buffer_inst getName] 1
        incr moved $kept
        incr buffers
    }
    puts "Closure: $moved registers behind $buffers skew buffers"
    return $buffers
}

# Checks of every register on some clock nets, to see that a move made none of them worse than allowed
proc sink_checks {nets} {
    set checks [dict create]
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![is_register $inst]} continue
            dict set checks [$inst getName] [list $inst [register_slack $inst INPUT max] [register_slack $inst OUTPUT max] \
                [register_slack $inst INPUT min] [register_slack $inst OUTPUT min]]
        }
    }
    return $checks
}

# A register already under the margin may lose up to a picosecond of setup, and one under the hold slack
# kept half a picosecond of hold down to the floor, since a skew buffer changes the load of its leaf net by
# that little, and the buffer gains much more at the registers behind it.
proc checks_hold {before margin} {
    set keep $::closure_hold_keep
    set floor $::closure_hold_floor
    dict for {name entry} $before {
        lassign $entry inst in_max out_max in_min out_min
        if {[register_slack $inst INPUT max] < min($in_max - 1.0, $margin)} { return 0 }
        if {[register_slack $inst OUTPUT max] < min($out_max - 1.0, $margin)} { return 0 }
        if {[register_slack $inst INPUT min] < min($keep, max($in_min - 0.5, min($in_min, $floor)))} { return 0 }
        if {[register_slack $inst OUTPUT min] < min($keep, max($out_min - 0.5, min($out_min, $floor)))} { return 0 }
    }
    return 1
}

# Clock pins moved to a nearby leaf net
# A register can also change leaf net, to one under the same clock gate (or the same clock port, where it
# has no gate) whose driver lies close by and whose arrival differs by what the register needs and has room
# for: a later one for a capturing register, an earlier one for a launching register. This needs no new
# cell and comes in finer steps than a buffer. Only the tree's own leaf drivers (BUFx8 and up, or a clock
# gate) with at least four registers take pins, up to the sink limit. A launching register may also go up
# the tree, to a net whose BUFx8 or larger driver feeds leaf drivers, for an arrival earlier than any leaf
# nearby has, but not before the earliest register's arrival at the start of the closure; such a net takes
# at most a few registers beside its buffers.
proc gate_of {net} {
    set hops 0
    while {[incr hops] < 40} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            set ports [lmap bterm [$net getBTerms] { $bterm getName }]
            return [expr {[llength $ports] == 1 ? "port [lindex $ports 0]" : ""}]
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return [$driver getName] }
        if {![string match BUF* $master]} { return "" }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

proc leaf_nets {} {
    set ::leaf_sinks [dict create]
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks 0
        set buffers 0
        set other 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[is_register [$iterm getInst]]} {
                incr sinks
            } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                incr buffers
            } else {
                incr other
            }
        }
        if {$driver eq "" || $other} continue
        if {$buffers} {
            set kind branch
        } elseif {$sinks >= 4} {
            set kind leaf
        } else {
            continue
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUFx(8|12f|16f)_|ICG)} $master]} continue
        set gate [gate_of $net]
        if {$gate eq ""} continue
        lassign [$driver getAvgXY] ok x y
        lappend leaves [list $net $gate $x $y $sinks [driver_arrival $net] $kind]
        dict set ::leaf_sinks [$net getName] $sinks
    }
    return $leaves
}

proc driver_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        }
    }
    return 1e9
}

proc register_sinks {net} {
    llength [lmap iterm [$net getITerms] { expr {[is_register [$iterm getInst]] ? $iterm : [continue]} }]
}

# Moves a register's clock pin by about shift ps (later above 0, earlier below), within reach um, and returns
# the change that the drivers' arrivals give, or 0. The caller bounds the shift by the register's own checks.
# A moved net loses its extracted parasitics until it is routed again, and the estimate that stands in for
# them can be off by more than the shift itself, so the move is judged by the arrivals at the drivers, which
# it barely changes, and the next round sees the routed result. A move that takes a sink of the new net over
# the clock slew bound, or over its worst slew before, is undone.
proc retap {inst shift reach leaves} {
    set clock_pin [$inst findITerm CLK]
    set source [$clock_pin getNet]
    set gate [gate_of $source]
    if {$gate eq "" || [register_sinks $source] < 2} { return 0 }
    set now [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    set wire [expr {$now - [driver_arrival $source]}]
    lassign [$clock_pin getAvgXY] ok x y
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set best ""
    set best_change 0
    foreach entry $leaves {
        lassign $entry net leaf_gate leaf_x leaf_y sinks arrival kind
        set limit [expr {$kind eq "branch" ? $::retap_branch_limit : $::retap_sink_limit}]
        if {$leaf_gate ne $gate || $net eq $source || [dict get $::leaf_sinks [$net getName]] >= $limit} continue
        if {$kind eq "branch" && $shift > 0} continue
        if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach * $unit} continue
        set change [expr {$arrival + $wire - $now}]
        if {$shift > 0 ? ($change <= 1.0 || $change > $shift) : ($change >= -1.0 || $change < $shift)} continue
        if {$now + $change < $::closure_earliest_arrival} continue
        if {abs($shift - $change) < abs($shift - $best_change)} {
            set best $net
            set best_change $change
        }
    }
    if {$best eq ""} { return 0 }
    set slew_before [net_clock_slew $best]
    $clock_pin disconnect
    $clock_pin connect $best
    if {[net_clock_slew $best] > max($::closure_clock_slew, $slew_before)} {
        $clock_pin disconnect
        $clock_pin connect $source
        return 0
    }
    dict incr ::leaf_sinks [$best getName]
    if {[dict exists $::leaf_sinks [$source getName]]} { dict incr ::leaf_sinks [$source getName] -1 }
    return $best_change
}

# Later capture first, then earlier launch, for each endpoint still under the margin
# A register moves at most halfway between its worst input and output slack, so that a register inside a
# late loop shares the miss with its neighbours rather than passing it on, and never past the margin or the
# hold slack kept.
proc retap_late_paths {margin reach} {
    set leaves [leaf_nets]
    set later 0
    set earlier 0
    set done [dict create]
    foreach path_end [late_ends $margin] {
        set pins [[$path_end path] pins]
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$slack >= $margin} continue
        set capture [db_inst [[lindex $pins 0] instance]]
        if {$capture ne "NULL" && [is_register $capture] && ![dict exists $done capture/[$capture getName]]} {
            dict set done capture/[$capture getName] 1
            set inputs [register_slack $capture INPUT max]
            set shift [expr {min($margin - $inputs, ([register_slack $capture OUTPUT max] - $inputs) / 2.0,
                                 [register_slack $capture INPUT min] - $::closure_hold_keep,
                                 $::closure_latest_arrival - [clock_arrival $capture])}]
            if {$shift > 1.0} {
                set change [retap $capture $shift $reach $leaves]
                if {$change != 0} {
                    incr later
                    set slack [expr {$slack + $change}]
                }
            }
        }
        if {$slack >= $margin} continue
        set launch ""
        foreach pin [lreverse $pins] {
            if {[get_property $pin is_register_clock]} { set launch [db_inst [$pin instance]]; break }
        }
        if {$launch eq "" || $launch eq "NULL" || ![is_register $launch] || [dict exists $done launch/[$launch getName]]} continue
        dict set done launch/[$launch getName] 1
        set outputs [register_slack $launch OUTPUT max]
        set shift [expr {min($margin - $outputs, ([register_slack $launch INPUT max] - $outputs) / 2.0,
                             [register_slack $launch OUTPUT min] - $::closure_hold_keep)}]
        if {$shift > 1.0} {
            if {[retap $launch [expr {-$shift}] $reach $leaves] != 0} { incr earlier }
        }
    }
    puts "Closure: $later capturing registers moved to a later leaf, $earlier launching registers to an earlier one"
    return [expr {$later + $earlier}]
}

# Late clock gates to SLVT
# The SLVT gate needs far less setup at its enable, and its twin has the same footprint, so no wire moves.
# Its gated clock comes a little earlier, so a swap that costs the design setup or hold goes back. The
# gate's other flavours stay barred for synthesis and the repairs, and only this step takes one.
proc swap_late_gates {margin} {
    set swapped 0
    foreach path_end [late_gate_enables $margin] {
        set gate [db_inst [[lindex [[$path_end path] pins] 0] instance]]
        set master [[$gate getMaster] getName]
        if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $master -> stem]} continue
        set twin ${stem}SL
        if {[[ord::get_db] findMaster $twin] eq "NULL"} continue
        set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
        set before [pin_slack [$gate getName]/ENA max]
        replace_cell [$gate getName] $twin
        set after [pin_slack [$gate getName]/ENA max]
        if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup ||
                [sta::time_sta_ui [sta::worst_slack_cmd min]] < min($hold, $::eco_hold_margin)} {
            replace_cell [$gate getName] $master
            puts [format "Closure: %s stays %s" [$gate getName] $master]
            continue
        }
        puts [format "Closure: %s to %s, enable slack %.1f to %.1f ps" [$gate getName] $twin $before $after]
        incr swapped
    }
    return $swapped
}

# What is left, with the room at each end of the worst paths
proc explain_late {margin count} {
    foreach path_end [lrange [late_ends $margin] 0 [expr {$count - 1}]] {
        set pins [[$path_end path] pins]
        set capture [db_inst [[lindex $pins 0] instance]]
        set launch "NULL"
        foreach pin [lreverse $pins] {
            if {[get_property $pin is_register_clock]} { set launch [db_inst [$pin instance]]; break }
        }
        set capture_room "-"
        if {$capture ne "NULL" && [is_register $capture]} {
            set capture_room [format %.1f [expr {min([register_slack $capture OUTPUT max] - $margin,
                [register_slack $capture INPUT min] - $::closure_hold_keep)}]]
        }
        set launch_room "-"
        if {$launch ne "NULL" && [is_register $launch]} {
            set launch_room [format %.1f [expr {min([register_slack $launch INPUT max] - $margin,
                [register_slack $launch OUTPUT min] - $::closure_hold_keep)}]]
        }
        puts [format "Closure left: %.1f ps %s -> %s, room %s at the capture, %s at the launch" \
            [sta::time_sta_ui [$path_end slack]] [expr {$launch eq "NULL" ? [get_full_name [lindex $pins end]] : [$launch getName]}] \
            [get_full_name [lindex $pins 0]] \
            $capture_room $launch_room]
    }
}

