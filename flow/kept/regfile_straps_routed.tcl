# Regfile supply straps on the routed top, M5 and M7 together
# Not part of the flow, and neither make nor CI reads it. The top's ECO stage of commit d4bbea4 sourced it
# (as flow/tpf_top/regfile_grid.tcl, from flow/tpf_top/eco.tcl, with that commit's settings). The current
# flow lays the regfiles' M5 straps in the route stage, ahead of global routing, and only their M7 pairs
# on the routed top (flow/tpf_top/regfile_grid.tcl).
# The straps go in after routing. The core grid stays as it is, and the regfile grid joins it through the
# core's M6 straps and the mesh's M8 straps over each macro. Signal wires that the new shapes overlap or
# come near lose their routes and are routed again.
proc supply_boxes {block area} {
    set boxes [dict create]
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box xMax] < [lindex $area 0] || [$box xMin] > [lindex $area 2]
                    || [$box yMax] < [lindex $area 1] || [$box yMin] > [lindex $area 3]} continue
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} { set via [$box getTechVia] }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$box getTechLayer] getName]]
                }
                dict set boxes [list $net $layers [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
            }
        }
    }
    return $boxes
}

set block [ord::get_db_block]
set regfiles [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $regfile_master ? $inst : [continue]}
}]
set margin [ord::microns_to_dbu 1.0]
set area [list 1e12 1e12 -1e12 -1e12]
foreach inst $regfiles {
    set box [$inst getBBox]
    set area [list [expr {min([lindex $area 0], [$box xMin] - $margin)}] [expr {min([lindex $area 1], [$box yMin] - $margin)}] \
        [expr {max([lindex $area 2], [$box xMax] + $margin)}] [expr {max([lindex $area 3], [$box yMax] + $margin)}]]
}
set before [supply_boxes $block $area]

# Each regfile also gets one narrow M7 pair of its own, between the core's M7 pairs, which lie 10.8 um
# apart, so the regfile's current runs a shorter way along the M6 straps to the mesh. At 2.6 um from the
# macro's west edge the pair stays clear of the core's pair and of the clock trunk's M7 wires over the
# regfiles, and the pitch leaves one pair a regfile.
set regfile_m7_width 0.288
set regfile_m7_spacing 0.2
set regfile_m7_pitch 10.8
set regfile_m7_offset 2.6

set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name existing_grid -existing
define_pdn_grid -name regfile_straps -macro -cells $regfile_master
add_pdn_stripe -grid regfile_straps -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $regfile_m5_pitch -offset $regfile_m5_offset
add_pdn_stripe -grid regfile_straps -layer M7 -width $regfile_m7_width -spacing $regfile_m7_spacing \
    -pitch $regfile_m7_pitch -offset $regfile_m7_offset
add_pdn_connect -grid regfile_straps -layers {M4 M5}
add_pdn_connect -grid regfile_straps -layers {M5 M6}
add_pdn_connect -grid regfile_straps -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfile_straps -layers {M7 M8}
pdngen -dont_add_pins

# New shapes
# Only M5 and M7 straps and V4 to V7 vias may be new, or the core grid was laid a second time. A via's
# outline stands for its metal on both of its layers.
set added [dict create]
foreach key [dict keys [supply_boxes $block $area]] {
    if {[dict exists $before $key]} continue
    lassign $key net layers
    if {$layers ni {M5 M7 {M4 M5} {M5 M6} {M6 M7} {M7 M8}}} {
        error "regfile grid: new $net shape on [join $layers -]"
    }
    dict lappend added $layers [lrange $key 2 end]
}
foreach layer {M5 M7} {
    if {![dict exists $added $layer]} {
        error "regfile grid: no $layer strap was added"
    }
}
puts "Regfile grid: [join [lmap {layers boxes} $added { string cat [join $layers -] " " [llength $boxes] }] {, }]"

# Signal wires near the new shapes
# A wire within 0.1 um of a new shape on its own layer is taken out. That is more than the M5 and M7
# spacing of 0.072 um beside a wide strap. The regfiles' own obstruction keeps signal wires off M4 over
# them, and M8 carries no signal wires.
set clearance [ord::microns_to_dbu 0.1]
set keepouts [dict create]
dict for {layers boxes} $added {
    foreach layer $layers {
        if {$layer eq "M4"} continue
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            dict lappend keepouts $layer [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
                [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
        }
    }
}

proc near_keepout {keepouts layer x0 y0 x1 y1} {
    if {![dict exists $keepouts $layer]} { return 0 }
    foreach box [dict get $keepouts $layer] {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
    }
    return 0
}

lassign $area area_x0 area_y0 area_x1 area_y1
set shape [odb::dbShape]
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        if {$x1 < $area_x0 || $x0 > $area_x1 || $y1 < $area_y0 || $y0 > $area_y1} continue
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        set hit 0
        foreach layer $layers {
            if {[near_keepout $keepouts $layer $x0 $y0 $x1 $y1]} { set hit 1 }
        }
        if {$hit} {
            lappend touched $net
            break
        }
    }
}
puts "Regfile grid: [llength $touched] signal nets lose their wires, [llength [lsearch -all -inline [lmap net $touched { $net getSigType }] CLOCK]] of them clock nets"

# Routes again
global_route -start_incremental
foreach net $touched {
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $build/5_1_eco_grid_drc.rpt -top_routing_layer $top_routing_layer
set grid_violations 0
if {[file exists $build/5_1_eco_grid_drc.rpt]} {
    set report [open $build/5_1_eco_grid_drc.rpt]
    set grid_violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
puts "Regfile grid: router violations $grid_violations"
if {$grid_violations} {
    error "regfile grid: the router left $grid_violations violations"
}
