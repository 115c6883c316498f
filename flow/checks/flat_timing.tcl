# Flat setup and hold of both levels in one mode at one corner
source flow/checks/flat_load.tcl

set report [open $::env(FLAT_REPORT) w]
puts $report "session $mode $corner"
puts $report "partitions [llength $partition_instances]"

# Annotation
# A net that drives a load must carry parasitics, so a SPEF that is missing or read at the wrong path
# fails here. Drivers of unloaded nets (unused SRAM outputs) and tie cells are left out.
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
set unannotated {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [[sta::top_instance] find_pin $name]
        if {$pin eq "NULL"} {
            lappend unannotated $name
            continue
        }
    }
    if {[string match TIE* [get_property [$pin instance] ref_name]]} continue
    if {[wire_loads $pin]} { lappend unannotated $name }
}
puts $report "unannotated_drivers [llength $unannotated]"
set detail [open [file rootname $::env(FLAT_REPORT)]_unannotated.txt w]
puts $detail [join $unannotated \n]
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
# A path counts when its start and end lie in different partitions or levels.
set instance_names [lmap instance $partition_instances { get_full_name $instance }]
proc level_of {pin} {
    set instance [lindex [split [get_full_name $pin] /] 0]
    expr {$instance in $::instance_names ? $instance : "top"}
}
foreach check $checks {
    set name [dict get {max setup min hold} $check]
    set shown 0
    foreach end [find_timing_paths -to $endpoints -path_delay $check -group_path_count 200 -sort_by_slack] {
        set pins [[$end path] pins]
        set start [lindex $pins 0]
        set finish [lindex $pins end]
        if {[level_of $start] eq [level_of $finish]} continue
        puts $report [format "%s crossing %.1f %s %s" $name [sta::time_sta_ui [$end slack]] \
            [get_full_name $start] [get_full_name $finish]]
        if {[incr shown] == 10} break
    }
    report_checks -to $endpoints -path_delay $check -group_path_count 3 -format full_clock_expanded \
        -digits 1 > [file rootname $::env(FLAT_REPORT)]_${name}_paths.txt
}

puts $report "end"
close $report
