# Flat setup and hold of both levels in one mode at one corner
source flow/checks/flat_load.tcl

set report [open $::env(FLAT_REPORT) w]
puts $report "session $mode $corner"
puts $report "partitions [llength $partition_instances]"

# Annotation
# A net that drives a load must carry parasitics over its whole length, across the boundary too, so a SPEF
# that is missing or read at the wrong path fails here. Tie cells and unloaded nets (unused SRAM outputs)
# are left out.
proc wire_loads {pin} {
    set loads 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} { incr loads }
        }
        $edges finish
    }
    return $loads
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    puts "FAIL no parasitic annotation summary"
    exit 1
}
set missing {unannotated {} partially {}}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially) } $line -> section]} continue
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [lindex [get_pins -quiet $name] 0]
    if {$pin eq ""} {
        set pin [[sta::top_instance] find_pin $name]
    }
    if {$pin ne "NULL"} {
        if {[string match TIE* [get_property [$pin instance] ref_name]] || ![wire_loads $pin]} continue
    }
    dict lappend missing $section $name
}
puts $report "unannotated_drivers [llength [dict get $missing unannotated]]"
puts $report "partially_annotated_drivers [llength [dict get $missing partially]]"
set detail [open [file rootname $::env(FLAT_REPORT)]_unannotated.txt w]
dict for {section names} $missing {
    foreach name $names { puts $detail "$section $name" }
}
close $detail

# Slack
# Setup is judged at the slow corner only, hold at every corner.
set checks [expr {$corner eq "slow" ? {max min} : {min}}]
foreach check $checks {
    set name [dict get {max setup min hold} $check]
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $check]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
    set failing [sta::endpoint_violation_count $check]
    puts $report [format "%s worst %.1f total %.1f failing %d" $name $worst $total $failing]
}

# Endpoints behind a partition boundary
# A search with -through the boundary pins costs as much as the whole timing update, so the endpoints that
# the boundary reaches are found by a walk of the timing graph, and paths are then sought -to them.
set data_pins {}
foreach pin [all_registers -data_pins] {
    dict set data_pins $pin 1
}
set front {}
foreach instance $partition_instances {
    foreach pin [get_pins -of_objects $instance] {
        if {[string match */clk [get_full_name $pin]]} continue
        if {[get_property $pin direction] eq "input"} {
            set net [[$pin term] net]
        } else {
            set net [$pin net]
        }
        if {$net eq "NULL"} continue
        foreach leaf [get_pins -of_objects $net] {
            if {![$leaf is_hierarchical]} { lappend front $leaf }
        }
    }
}
set seen {}
set endpoints {}
while {[llength $front]} {
    set front [lassign $front pin]
    if {[dict exists $seen $pin]} continue
    dict set seen $pin 1
    if {[dict exists $data_pins $pin]} {
        lappend endpoints $pin
        continue
    }
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] in {wire combinational}} { lappend front [$edge to_pin] }
        }
        $edges finish
    }
}

# Paths across a partition boundary
# A path counts when its launching register or port and its end lie in different partitions or levels.
# A path lists its pins from the end back to the clock source.
set instance_names [lmap instance $partition_instances { get_full_name $instance }]
proc level_of {pin} {
    set instance [lindex [split [get_full_name $pin] /] 0]
    expr {$instance in $::instance_names ? $instance : "top"}
}
proc launch_of {pins} {
    foreach pin [lreverse $pins] {
        if {[get_property $pin is_register_clock]} { return $pin }
    }
    lindex $pins end
}
flush $report
foreach check $checks {
    set name [dict get {max setup min hold} $check]
    set shown 0
    if {[catch {
        foreach path_end [find_timing_paths -to $endpoints -path_delay $check -group_path_count 200 -sort_by_slack] {
            set pins [[$path_end path] pins]
            set start [launch_of $pins]
            set finish [lindex $pins 0]
            if {[level_of $start] eq [level_of $finish]} continue
            puts $report [format "%s crossing %.1f %s %s" $name [sta::time_sta_ui [$path_end slack]] \
                [get_full_name $start] [get_full_name $finish]]
            if {[incr shown] == 10} break
        }
        report_checks -to $endpoints -path_delay $check -group_path_count 3 -format full_clock_expanded \
            -digits 1 > [file rootname $::env(FLAT_REPORT)]_${name}_paths.txt
    } message]} {
        puts $::errorInfo
        puts "FAIL $name paths across the boundary: $message"
        exit 1
    }
}

# Worst paths anywhere, for the figures above
foreach check $checks {
    set name [dict get {max setup min hold} $check]
    report_checks -path_delay $check -group_path_count 5 -format full_clock_expanded -digits 1 \
        > [file rootname $::env(FLAT_REPORT)]_${name}_worst.txt
}

puts $report "end"
close $report
