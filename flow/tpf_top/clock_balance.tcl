# Clock balance helpers of the top: registers below a tap, the partition's internal latency, delay buffers

# Register clock pins below a tap net, through buffers and clock gates
proc tap_registers {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set next {}
        foreach net $queue {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(SDF|DFF)} $master]} {
                    lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
                } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set queue $next
    }
    return $found
}

# Median late arrival of each tap's registers, by tap number
proc tap_medians {} {
    set medians {}
    foreach net [[ord::get_db_block] getNets] {
        if {![regexp {^clock_tap_(\d+)_out$} [$net getName] -> pair]} continue
        set times [lsort -real [lmap pin [tap_registers $net] { get_property [get_pins $pin] arrival_max_rise }]]
        dict set medians $pair [lindex $times [expr {[llength $times] / 2}]]
    }
    return $medians
}

# Tap number of a partition clock pin
proc partition_tap {clock_pin} {
    set net [$clock_pin getNet]
    while {![regexp {^clock_tap_(\d+)(_partitions)?_out$} [$net getName] -> pair]} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        set net [[$driver findITerm A] getNet]
    }
    return $pair
}

# Middle of the partition's internal clock paths, from the shortest and longest of its timing view
proc partition_centre {lib} {
    set file [open $lib]
    set text [read $file]
    close $file
    set values {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)}]
        if {![regexp $pattern $text -> value]} { error "no $kind clock tree path in $lib" }
        lappend values $value
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2}
}

# Buffers ahead of a clock input pin, placed at the pin. Each new net is named after its driver with _out,
# as the trunk's are.
proc clock_delays {iterm count master prefix} {
    set block [ord::get_db_block]
    lassign [$iterm getAvgXY] ok x y
    set source [$iterm getNet]
    for {set index 0} {$index < $count} {incr index} {
        set name ${prefix}_$index
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - $y % [[$buffer getMaster] getHeight]}]
        $buffer setPlacementStatus PLACED
        $iterm disconnect
        [$buffer findITerm A] connect $source
        set source [odb::dbNet_create $block ${name}_out]
        $source setSigType CLOCK
        [$buffer findITerm Y] connect $source
        $iterm connect $source
    }
}

# Buffer taken out of a clock path: its loads move to its input net, and its output net goes
proc remove_clock_buffer {buffer} {
    set source [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    odb::dbInst_destroy $buffer
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $source
    }
    odb::dbNet_destroy $output
}
