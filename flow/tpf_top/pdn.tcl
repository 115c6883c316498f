# Top power grid: rails and M5/M6 straps in the spine and bands, M7 to the partitions, M8/M9 mesh
source flow/tpf_top/settings.tcl
set stage_input build/tpf_top/1_floorplan.odb
source flow/common/load.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M7 and the bump mesh
# Bumps stand on a 50 um grid, VDD and VSS in alternate columns. M8 and M9 carry no signal at the top, so
# both are filled with alternating VDD and VSS straps every 2.64 um, as wide as the wide-metal spacing
# allows, and three straps of its own rail lie under every bump pad. With a strap of each rail every
# 50 um, the drop was 24.9% on VDD.
set bump_offset [expr {$bump_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.576 -pitch $m7_pitch -offset 1.0

# An offset is that of the strap's centre line. The last M8 strap ends 0.9 um below the north edge:
# nearer, its vias to M7 short the edge's M7 pins.
set mesh_pitch [expr {2 * ($mesh_width + $mesh_spacing)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset $m8_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset $m9_offset -starts_with POWER -extend_to_boundary

# The default via arrays break the kit's cut spacing on V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their M6 straps are their supply pins, which the M7 straps take from above.
define_pdn_grid -name partitions -macro -cells $partition_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Regfiles
define_pdn_grid -name regfiles -macro -cells $regfile_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid regfiles -layers {M4 M5}

pdngen

# Bump feed points
# Sign-off feeds each rail at points along the M9 straps under every bump pad (16 um), not at one point
# a bump. They are written out for the power settings, from the straps as drawn: a bump point that lies on
# no M9 strap of its own rail stops the stage.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

proc m9_straps {block net_name} {
    set boxes {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
    return $boxes
}

proc on_strap {boxes x y} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# Centre lines of the straps that lie under a 16 um bump pad
proc under_pad {boxes column} {
    set xs {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2.0}]
        if {abs($x - $column) <= 8.0 && [lsearch -real $xs $x] < 0} {
            lappend xs $x
        }
    }
    return [lsort -real $xs]
}

set sources [open $build/power_sources.txt w]
foreach net {VDD VSS} first [list $bump_offset [expr {$bump_offset + $bump_pitch}]] {
    set boxes [m9_straps $block $net]
    if {[llength $boxes] == 0} {
        error "power grid: no M9 strap of $net"
    }
    set points {}
    for {set column $first} {$column < $die_width} {set column [expr {$column + 2 * $bump_pitch}]} {
        set xs [under_pad $boxes $column]
        if {[llength $xs] != $m9_pad_straps} {
            error "power grid: [llength $xs] M9 straps of $net under the bump column at $column um"
        }
        for {set y $bump_offset} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
            foreach x $xs {
                for {set step -8.0} {$step <= 8.0} {set step [expr {$step + 4.0}]} {
                    set py [expr {$y + $step}]
                    if {![on_strap $boxes $x $py]} {
                        error "power grid: bump point ($x, $py) lies on no M9 strap of $net"
                    }
                    lappend points [format {["M9", %.3f, %.3f]} $x $py]
                }
            }
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
    puts "power grid: [llength $points] feed points on [llength $boxes] M9 straps of $net"
}
close $sources

write_db $build/2_pdn.odb
