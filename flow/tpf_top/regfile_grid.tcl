# Regfile supply straps, on the placed top with its clock tree
# The straps go in here rather than in the grid stage, because a grid change there moves the placement. The
# core grid stays as it is, and the regfile grid joins it through the core's M6 straps over each macro.
proc supply_shapes {block} {
    set counts [dict create]
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} { set via [$box getTechVia] }
                    dict incr counts "$net [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
                } else {
                    dict incr counts "$net [[$box getTechLayer] getName]"
                }
            }
        }
    }
    return $counts
}

set block [ord::get_db_block]
set shapes_before [supply_shapes $block]

set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name existing_grid -existing
define_pdn_grid -name regfile_straps -macro -cells $regfile_master
add_pdn_stripe -grid regfile_straps -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $regfile_m5_pitch -offset $regfile_m5_offset
add_pdn_connect -grid regfile_straps -layers {M4 M5}
add_pdn_connect -grid regfile_straps -layers {M5 M6}
pdngen -dont_add_pins

# Added shapes
# Only M5 straps and the V4 and V5 vias over the regfiles may be new. Anything else would be the core grid
# laid a second time.
set added {}
dict for {key count} [supply_shapes $block] {
    set before [expr {[dict exists $shapes_before $key] ? [dict get $shapes_before $key] : 0}]
    if {$count == $before} continue
    if {[lindex $key 1] ni {M5 M4-M5 M5-M6}} {
        error "regfile grid: $key went from $before to $count shapes"
    }
    lappend added "$key +[expr {$count - $before}]"
}
if {![llength $added]} {
    error "regfile grid: no strap was added"
}
puts "Regfile grid: [join $added {, }]"
