# Clock insertion at the partition taps, the regfile clock pins and the top's registers of clk

# Arrivals are the latest and earliest over the loaded corners, derates included.
proc report_clock_insertion {} {
    set block [ord::get_db_block]
    set rows {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq $::partition_master} {
            lappend rows [list [$inst getName]/clk partition]
        } elseif {$master eq $::regfile_master} {
            foreach pin $::regfile_clock_pin_names { lappend rows [list [$inst getName]/$pin regfile] }
        }
    }
    puts "Clock insertion, ps: pin, kind, late rise, early rise"
    foreach row $rows {
        lassign $row name kind
        set pin [get_pins $name]
        puts [format "  %-70s %-9s %6.1f %6.1f" $name $kind \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }

    # Top registers
    set late {}
    set early {}
    foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "direction == input"] {
        if {![get_property $pin is_clock]} continue
        if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    puts [format "  top registers of clk: %d, late rise %.1f to %.1f, early rise %.1f to %.1f" [llength $late] \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}
