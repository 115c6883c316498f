# Main-clock insertion delay and skew over both levels at one corner
source flow/checks/flat_load.tcl

set report [open $::env(FLAT_REPORT) w]
puts $report "session $mode $corner"
set clock_name $::env(FLAT_CLOCK)

# Latency
# Skew is taken between latencies midway between each pin's early and late arrival, which is the latency
# without the 5% derates. Insertion delay is the late arrival, derate included.
proc arrivals {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} { return {} }
    list [expr {($early + $late) / 2}] $late
}

# Sinks
# Flip-flops on the clock, clock gates left out, and the clock pins of every SRAM and regfile.
set sinks [all_registers -clock $clock_name -clock_pins -edge_triggered]
set register_count [llength $sinks]
set sram_pins {}
foreach master {fakeram_256x128 fakeregfile_128x64} {
    foreach instance [get_cells -hierarchical -filter "ref_name == $master" *] {
        foreach pin [get_pins -of_objects $instance] {
            if {[get_property $pin is_clock]} { lappend sram_pins $pin }
        }
    }
}
puts $report "sinks registers $register_count srams [llength $sram_pins]"

set instance_names [lmap instance $partition_instances { get_full_name $instance }]
set unreached 0
set lowest {}
set highest {}
set latest {}
set levels {}
foreach pin [concat $sinks $sram_pins] {
    set times [arrivals $pin]
    if {![llength $times]} {
        incr unreached
        continue
    }
    lassign $times time late
    set name [get_full_name $pin]
    if {![llength $lowest] || $time < [lindex $lowest 0]} { set lowest [list $time $name] }
    if {![llength $highest] || $time > [lindex $highest 0]} { set highest [list $time $name] }
    if {![llength $latest] || $late > [lindex $latest 0]} { set latest [list $late $name] }
    if {$pin in $sram_pins} continue
    set level [lindex [split $name /] 0]
    if {$level ni $instance_names} { set level top }
    if {[dict exists $levels $level]} {
        lassign [dict get $levels $level] low high
        dict set levels $level [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
    } else {
        dict set levels $level [list $time $time]
    }
}
puts $report "unreached $unreached"
if {![llength $lowest]} {
    puts "FAIL no sink of $clock_name has a clock arrival"
    exit 1
}
puts $report [format "latency min %.1f %s max %.1f %s" {*}$lowest {*}$highest]
puts $report [format "insertion %.1f %s" {*}$latest]

# Partitions
# The latency at a partition's clock pin is read at the first cell behind it, since a hierarchical pin
# carries no arrival of its own.
foreach instance $instance_names {
    set pin [get_pins $instance/$clock_name]
    set pin_time {}
    foreach leaf [get_pins -of_objects [[$pin term] net]] {
        if {[$leaf is_hierarchical]} continue
        set times [arrivals $leaf]
        if {[llength $times] && (![llength $pin_time] || [lindex $times 0] < $pin_time)} {
            set pin_time [lindex $times 0]
        }
    }
    if {![llength $pin_time] || ![dict exists $levels $instance]} {
        puts "FAIL no clock arrival behind $instance/$clock_name"
        exit 1
    }
    puts $report [format "partition %s pin %.1f registers %.1f %.1f" $instance $pin_time {*}[dict get $levels $instance]]
}
if {![dict exists $levels top]} {
    puts "FAIL no top register on $clock_name"
    exit 1
}
puts $report [format "top registers %.1f %.1f" {*}[dict get $levels top]]

# SRAM clock pins
foreach pin $sram_pins {
    set times [arrivals $pin]
    if {[llength $times]} {
        puts $report [format "sram %s %.1f" [get_full_name $pin] [lindex $times 0]]
    }
}

puts $report "end"
close $report
