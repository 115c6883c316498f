# Floorplan and scan targets of a placed level: CHECK_LEVEL names the level, CHECK_DATABASE its database
set level $::env(CHECK_LEVEL)
source flow/$level/settings.tcl
set corners slow
set stage_input $::env(CHECK_DATABASE)
source flow/common/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc um {value} { expr {double($value) / $::dbu} }
proc judge {ok name text} {
    if {$ok} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr ::failures
    }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set halo [expr {$level eq "map_bank" ? $sram_halo : $macro_halo}]

# Utilization
# Standard cells, taps and buffers included, fill and decap not, over the core less macros and halos.
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set free_area [expr {[um [$core dx]] * [um [$core dy]]}]
foreach inst $macros {
    set box [$inst getBBox]
    set free_area [expr {$free_area - ([um [$box getDX]] + 2 * $halo) * ([um [$box getDY]] + 2 * $halo)}]
}
set utilization [expr {100.0 * $cell_area / $free_area}]
if {$level eq "map_bank"} {
    judge [expr {abs($utilization - $utilization_target) <= 3.0}] utilization \
        [format "%.1f%% of %.0f um2, target %.0f%% within 3 points" $utilization $free_area $utilization_target]
} else {
    judge [expr {$utilization <= $utilization_limit}] utilization \
        [format "%.1f%% of %.0f um2, at most %.0f%%" $utilization $free_area $utilization_limit]
}

# Macros inside the die, apart, with their keep-outs clear
set inside 1
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        set inside 0
    }
}
judge $inside macros_inside "[llength $macros] macros"
set intruders 0
set margin [expr {int($halo * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach other [concat $cells $macros] {
        if {$other eq $inst || [$other getPlacementStatus] eq "UNPLACED"} continue
        set cell [$other getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            if {[$other getMaster] ne "" && [[$other getMaster] isBlock]} {
                if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
                    incr intruders
                }
            } else {
                incr intruders
            }
        }
    }
}
judge [expr {$intruders == 0}] keep_outs "$intruders cells inside a macro or its $halo um halo"

# Macro orientation
# Every SRAM's pins face the spine (MY), and every partition faces the spine from its column.
set wrong {}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set west [expr {([$box xMin] + [$box xMax]) / 2 < ([$die xMin] + [$die xMax]) / 2}]
    if {$level eq "map_bank"} {
        set expected $sram_orientation
    } else {
        set expected [expr {$west ? "R0" : "MY"}]
    }
    if {[$inst getOrient] ne $expected} { lappend wrong "[$inst getName] [$inst getOrient]" }
}
judge [expr {![llength $wrong]}] macro_orientation "[llength $wrong] wrong [lrange $wrong 0 3]"

# Outline
if {$level eq "tpf_top"} {
    set aspect [expr {$die_height / $die_width}]
    judge [expr {abs($aspect - $aspect_target) <= 0.1}] aspect [format "%.1f x %.1f um, %.3f tall" $die_width $die_height $aspect]

    # Channels between the partitions of one column
    set columns {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne $partition_master} continue
        set box [$inst getBBox]
        dict lappend columns [$box xMin] [list [$box yMin] [$box yMax]]
    }
    set widest 0.0
    dict for {x spans} $columns {
        set spans [lsort -integer -index 0 $spans]
        for {set i 1} {$i < [llength $spans]} {incr i} {
            set gap [um [expr {[lindex $spans $i 0] - [lindex $spans $i-1 1]}]]
            set widest [expr {max($widest, $gap)}]
        }
    }
    judge [expr {$widest <= $channel_width + 0.01}] channels [format "widest %.2f um, at most %.1f" $widest $channel_width]
}

# Pin sides
set strays {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {$level eq "map_bank"} {
            set ok [expr {[$box xMax] == [$die xMax]}]
        } else {
            set ok [expr {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
        }
        if {!$ok} { lappend strays [$bterm getName] }
    }
}
set sides [expr {$level eq "map_bank" ? "the east edge" : "the south and north edges"}]
judge [expr {![llength $strays]}] pin_sides "[llength $strays] pins off $sides [lrange $strays 0 3]"

# Routing layers
# Signals, pins and the partition's supply pins stay within the level's layers.
set tech [[ord::get_db] getTech]
set top_number [[$tech findLayer $top_routing_layer] getRoutingLevel]
set signal_top [lindex [split $signal_layers -] 1]
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_number} { incr high_pins }
        }
    }
}
judge [expr {[[$tech findLayer $signal_top] getRoutingLevel] <= $top_number && $high_pins == 0}] routing_layers \
    "signals $signal_layers, $high_pins pins above $top_routing_layer"
if {$level eq "map_bank"} {
    set supply_top 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set supply_top [expr {max($supply_top, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
    set pin_number [[$tech findLayer $supply_pin_layer] getRoutingLevel]
    judge [expr {$supply_top == $pin_number}] supply_layers "grid up to routing level $supply_top, pins on $supply_pin_layer"
}

# Scan chains
# Each chain runs from its scan_in port through SI and QN of scan flops to its scan_out port, on one clock.
# Repair may have put buffers into a link, so each link is followed through buffers.
source flow/common/scan.tcl
proc scan_link {net scan_out} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $scan_out} { lappend found port }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                lappend found $inst
            } elseif {[string match BUF* $master] || [string match INV* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}
set scan_flops [lmap inst $cells { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set seen 0
set broken {}
foreach chain $scan_chains {
    lassign $chain scan_in scan_out clock
    set net [[$block findBTerm $scan_in] getNet]
    set length 0
    set last ""
    set reaches 0
    while {$length <= [llength $scan_flops]} {
        set next [scan_link $net $scan_out]
        if {"port" in $next} { set reaches 1 }
        set next [lsearch -all -inline -not -exact $next port]
        if {[llength $next] != 1} {
            if {[llength $next] > 1} { lappend broken "$scan_in forks after [llength $next] flops" }
            break
        }
        set next [lindex $next 0]
        if {[clock_port $next] ne $clock} { lappend broken "$scan_in: [$next getName] not on $clock" }
        set last $next
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {!$reaches} { lappend broken "$scan_in does not reach $scan_out" }
    if {$last ne "" && [string match $synchronizer_first_stage [$last getName]]} { lappend broken "$scan_in ends on [$last getName]" }
    incr seen $length
}
judge [expr {![llength $broken] && $seen == [llength $scan_flops]}] scan_chains \
    "[llength $scan_chains] chains hold $seen of [llength $scan_flops] scan flops [lrange $broken 0 2]"

# Buffer tree on scan_en
set scan_en_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
judge [expr {$scan_en_loads <= 64}] scan_enable_tree "the scan_en port drives $scan_en_loads pins"

puts "[expr {$failures ? "FAIL" : "PASS"}]: $level, $failures failed"
if {$failures} { exit 1 }
