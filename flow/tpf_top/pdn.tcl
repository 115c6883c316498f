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
# Bumps stand on a 50 um grid, VDD and VSS in alternate columns, so each M9 strap runs under one column
# of its own rail's bumps, and the M8 straps tie the columns together every 25 um.
set bump_offset [expr {$bump_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.576 -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$bump_pitch / 2 - $mesh_width}] \
    -pitch $bump_pitch -offset [expr {$bump_offset / 2 - $mesh_width / 2}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$bump_pitch - $mesh_width}] \
    -pitch [expr {2 * $bump_pitch}] -offset [expr {$bump_offset - $mesh_width / 2}]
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
# Sign-off feeds each rail at points along the M9 strap under every bump pad (16 um), not at one point a
# bump. They are written out for the power settings.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set sources [open $build/power_sources.txt w]
foreach net {VDD VSS} first [list $bump_offset [expr {$bump_offset + $bump_pitch}]] {
    set points {}
    for {set x $first} {$x < $die_width} {set x [expr {$x + 2 * $bump_pitch}]} {
        for {set y $bump_offset} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
            for {set step -8.0} {$step <= 8.0} {set step [expr {$step + 4.0}]} {
                lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step}]]
            }
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

write_db $build/2_pdn.odb
