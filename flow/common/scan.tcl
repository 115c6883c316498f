# Scan insertion by database edits: the router has no scan commands of its own

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Swap to scan flops
# A master can't be swapped for one with more pins, so each flop is made anew under its own name, with the
# same connections and region, and its scan enable on the scan_en port.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_en [port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} continue
        set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        set orient [$inst getOrient]
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $master $name]
        dict for {pin net} $pins { [$flop findITerm $pin] connect $net }
        [$flop findITerm SE] connect $scan_en
        if {$group ne "NULL"} { $group addInst $flop }
        if {$status ne "NONE" && $status ne "UNPLACED"} {
            $flop setOrient $orient
            $flop setLocation {*}$location
            $flop setPlacementStatus $status
        }
        incr swapped
    }
    puts "Scan: $swapped flops swapped to scan flops"
    return $swapped
}

# Clock gates in test
# Inferred gates come with their test enable tied low. They are opened by scan_en or test_mode, as the
# clock-gate wrapper does, through one OR gate.
proc open_clock_gates_in_test {or_master} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm SE] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
        if {$net eq "NULL" || ($driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]])} {
            lappend gates $inst
        }
    }
    if {![llength $gates]} { return 0 }
    set test_enable [odb::dbNet_create $block scan_test_enable]
    set gate [odb::dbInst_create $block [$db findMaster $or_master] scan_test_enable_or]
    [$gate findITerm A] connect [port_net scan_en]
    [$gate findITerm B] connect [port_net test_mode]
    [$gate findITerm Y] connect $test_enable
    foreach inst $gates {
        set iterm [$inst findITerm SE]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $test_enable
    }
    puts "Scan: [llength $gates] clock gates opened by scan_en or test_mode"
    return [llength $gates]
}

# Clock port of a flop
# Walks back from the clock pin through clock gates and buffers to a port.
# The walk stops at 64 cells: with the tree, its trims and the hold buffers in, some of the top's sinks
# lie more than 16 cells from their clock port.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set input [expr {[$cell findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set iterm [$cell findITerm $input]
        if {$iterm eq "NULL"} break
        set net [$iterm getNet]
    }
    return ""
}

# Stitch by location
# chains is a list of {scan_in scan_out clock_port}. The flops of each clock run along a serpentine of
# horizontal strips, which is cut into that clock's chains of equal length. No chain may end on a flop whose
# name matches end_excluded (a synchronizer's first stage), since its output would then reach a port.
proc stitch_scan_chains {chains strip_height end_excluded} {
    set block [ord::get_db_block]
    set strip [expr {int($strip_height * [$block getDbUnitsPerMicron])}]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        dict lappend flops [clock_port $inst] $inst
    }
    set by_clock {}
    foreach chain $chains { dict lappend by_clock [lindex $chain 2] $chain }

    dict for {clock clock_chains} $by_clock {
        if {![dict exists $flops $clock]} { error "no scan flops on clock $clock" }
        set keyed {}
        foreach inst [dict get $flops $clock] {
            lassign [$inst getLocation] x y
            set row [expr {$y / $strip}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $row $along $inst]
        }
        set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
        set count [llength $ordered]
        set parts [llength $clock_chains]
        set first 0
        for {set part 0} {$part < $parts} {incr part} {
            set last [expr {($part + 1) * $count / $parts - 1}]
            set members [lrange $ordered $first $last]
            set first [expr {$last + 1}]
            set tail [expr {[llength $members] - 1}]
            while {$tail > 0 && [string match $end_excluded [[lindex $members $tail] getName]]} { incr tail -1 }
            if {$tail != [llength $members] - 1} {
                set members [concat [lrange $members 0 $tail-1] [lrange $members $tail+1 end] [list [lindex $members $tail]]]
            }
            lassign [lindex $clock_chains $part] scan_in scan_out
            connect_chain $members $scan_in $scan_out
            puts "Scan: chain $scan_in to $scan_out on $clock, [llength $members] flops"
        }
    }
}

proc connect_chain {members scan_in scan_out} {
    set previous [port_net $scan_in]
    foreach inst $members {
        set iterm [$inst findITerm SI]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $previous
        set previous [output_net $inst QN]
    }

    # The port keeps its buffer, which now reads the chain.
    set port [port_net $scan_out]
    set driver [net_driver $port]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $previous
    } else {
        if {$driver ne "NULL"} { $driver disconnect }
        set bterm [[ord::get_db_block] findBTerm $scan_out]
        $bterm disconnect
        $bterm connect $previous
    }
}
