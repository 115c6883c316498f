# Main-clock insertion delay at each partition's clock pin and at each SRAM and regfile clock pin, at one corner
source flow/checks/flat_load.tcl

set report [open $::env(FLAT_REPORT) w]
set clock_name $::env(FLAT_CLOCK)
puts $report "# Clock $clock_name, mode $mode, corner $corner: arrival of the rising edge at each pin, in ps, with the"
puts $report "# derates (early, late). A partition's clock pin is hierarchical in the flat netlist, so its arrival is"
puts $report "# read at the first cell input behind it."
puts $report [format "%-8s %-48s %9s %9s" kind pin early late]

proc arrival_pair {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        puts "FAIL no clock arrival at [get_full_name $pin]"
        exit 1
    }
    list $early $late
}

# Partition clock pins
foreach instance $partition_instances {
    set pin [get_pins [get_full_name $instance]/$clock_name]
    set first {}
    foreach leaf [get_pins -of_objects [[$pin term] net]] {
        if {[$leaf is_hierarchical] || [get_property $leaf direction] ne "input"} continue
        set times [arrival_pair $leaf]
        if {![llength $first] || [lindex $times 1] < [lindex $first 1]} { set first $times }
    }
    if {![llength $first]} {
        puts "FAIL no cell behind [get_full_name $pin]"
        exit 1
    }
    puts $report [format "%-8s %-48s %9.1f %9.1f" partition [get_full_name $pin] {*}$first]
}

# SRAM and regfile clock pins
set sram_count 0
foreach master {fakeram_256x128 fakeregfile_128x64} {
    foreach instance [get_cells -hierarchical -filter "ref_name == $master" *] {
        foreach pin [get_pins -of_objects $instance] {
            if {![get_property $pin is_clock]} continue
            puts $report [format "%-8s %-48s %9.1f %9.1f" macro [get_full_name $pin] {*}[arrival_pair $pin]]
            incr sram_count
        }
    }
}
if {$sram_count != $::env(FLAT_SRAM_PINS)} {
    puts "FAIL $sram_count SRAM and regfile clock pins, against $::env(FLAT_SRAM_PINS)"
    exit 1
}

puts $report "end"
close $report
