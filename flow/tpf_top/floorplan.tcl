# Top floorplan: partitions beside the spine, regfiles at the centre, regions, pins, taps and scan flops
source flow/tpf_top/settings.tcl
set stage_input build/tpf_top/synth.v
source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/regions.tcl

proc snap {value grid} { expr {round($value / $grid) * $grid} }
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Outline
lassign [master_size $partition_master] partition_width partition_height
set die_width [snap [expr {2 * $partition_width + $spine_width}] $site_width]
set die_height [snap [expr {2 * $band_height + 4 * $partition_height + 3 * $channel_width}] $row_height]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]

# Partitions
# Pair p holds u_bank(2p) on the west in R0 and u_bank(2p+1) on the east mirrored, pair 0 at the south.
set partitions [lmap cell [get_cells -filter "ref_name == $partition_master"] { get_full_name $cell }]
# Partitions go on M4 tracks, so that their pins stay on track, and no channel is wider than the setting.
set east_x [snap [expr {$die_width - $partition_width}] $site_width]
set pair_pitch [expr {floor(($partition_height + $channel_width) / $track_pitch) * $track_pitch}]
foreach partition $partitions {
    regexp {(\d+)$} $partition -> index
    set pair [expr {$index / 2}]
    set y [expr {[snap $band_height $track_pitch] + $pair * $pair_pitch}]
    if {$index % 2 == 0} {
        place_macro -macro_name $partition -location [list 0 $y] -orientation R0
    } else {
        place_macro -macro_name $partition -location [list $east_x $y] -orientation MY
    }
}

# Training-unit regfiles
# Two columns back to back at the die centre, pins turned outward to the order buffer around them.
set regfiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $regfile_master"] { get_full_name $cell }]]
lassign [master_size $regfile_master] regfile_width regfile_height
# Their pins sit 12 nm inside the pin edge, so an edge on a multiple of the track pitch puts every pin
# on an M4 track and under an M5 track.
proc on_track {value} { expr {round(floor($value / $::track_pitch) * $::track_pitch * 1000) / 1000.0} }
set west_x [on_track [expr {$centre_x - $regfile_gap / 2 - $regfile_width}]]
set east_edge [expr {[on_track [expr {$west_x + 2 * $regfile_width + $regfile_gap + $track_pitch}]] + 2 * 0.012}]
set east_regfile_x [expr {$east_edge - $regfile_width}]
set low_y [on_track [expr {$centre_y - $regfile_row_gap / 2 - $regfile_height}]]
set high_y [on_track [expr {$centre_y + $regfile_row_gap / 2 + $track_pitch}]]
foreach regfile $regfiles location [list [list $west_x $low_y] [list $west_x $high_y] [list $east_regfile_x $low_y] [list $east_regfile_x $high_y]] orientation {R0 R0 MY MY} {
    place_macro -macro_name $regfile -location $location -orientation $orientation
}

# Pin corridors
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corridor_low [expr {int([snap $band_height $track_pitch] * $dbu)}]
set corridor_high [expr {int(($die_height - $band_height) * $dbu)}]
foreach {x0 x1} [list $partition_width [expr {$partition_width + $corridor_width}] \
        [expr {$east_x - $corridor_width}] $east_x] {
    set corridor [odb::dbBlockage_create $block [expr {int($x0 * $dbu)}] $corridor_low [expr {int($x1 * $dbu)}] $corridor_high]
    $corridor setSoft
}

# Regfile pin edges
# A strip in front of each regfile column's pins is kept free of logic, as the corridors are, so that the
# 212 pins of each regfile have room to escape.
foreach {x0 x1} [list [expr {$west_x - $regfile_escape_width}] $west_x \
        [expr {$east_regfile_x + $regfile_width}] [expr {$east_regfile_x + $regfile_width + $regfile_escape_width}]] {
    set escape [odb::dbBlockage_create $block [expr {int($x0 * $dbu)}] [expr {int($low_y * $dbu)}] \
        [expr {int($x1 * $dbu)}] [expr {int(($high_y + $regfile_height) * $dbu)}]]
    $escape setSoft
}

# Channels between pairs
# The partitions' pins face the spine, so no wire needs these channels. Kept free of logic, they stop the
# placer from pulling the order buffer's cells out of the spine into them.
set partition_tops [lsort -real -unique [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $partition_master ? [ord::dbu_to_microns [[$inst getBBox] yMax]] : [continue]}
}]]
foreach bottom [lrange $partition_tops 0 end-1] {
    set top [expr {$bottom + $pair_pitch - $partition_height}]
    foreach {x0 x1} [list 0 $partition_width $east_x $die_width] {
        set channel [odb::dbBlockage_create $block [expr {int($x0 * $dbu)}] [expr {int($bottom * $dbu)}] \
            [expr {int($x1 * $dbu)}] [expr {int($top * $dbu)}]]
        $channel setSoft
    }
}

# Taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
proc port_names {patterns} { lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }] }
foreach {edge spans} [list bottom $south_spans top $north_spans] {
    foreach {patterns from to} $spans {
        set x0 [expr {max(0.0, $centre_x + $from)}]
        set x1 [expr {min($die_width, $centre_x + $to)}]
        set_io_pin_constraint -pin_names [port_names $patterns] -region $edge:$x0-$x1
    }
}
# The power grid comes after the pins, so the pin placer cannot see the M5 straps, and a pin on a strap's
# track shorts to it at the edge. Each strap pair and a clearance round it are left out on both edges.
set strap_pair [expr {2 * $m5_width + $m5_spacing}]
set exclusions {}
for {set x [expr {$m5_offset - $m5_width / 2}]} {$x < $die_width} {set x [expr {$x + $m5_pitch}]} {
    set x0 [expr {max(0.0, $x - $pin_strap_clearance)}]
    set x1 [expr {min($die_width, $x + $strap_pair + $pin_strap_clearance)}]
    foreach edge {bottom top} { lappend exclusions -exclude $edge:$x0-$x1 }
}
place_pins -hor_layers M4 -ver_layers $pin_layers {*}$exclusions

# Scan flops
swap_scan_flops
open_clock_gates_in_test OR2x2_ASAP7_75t_R

# Regions
# The mesh stations sit across the spine at their share of the height. Other cells may share a region,
# but these registers stay inside theirs.
proc centred_box {x y size} {
    lassign $size width height
    list [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}]
}
foreach {station share} $mesh_stations {
    region_with $station [centred_box $centre_x [expr {$share * $die_height}] $station_size] [registers_named $station]
}

# Port registers of each edge stay in its band. The mesh bus has none, since it goes straight to MS1 and
# leaves from MS2.
proc edge_ports {patterns} { lmap port [get_ports $patterns] { get_full_name $port } }
set south_ports [edge_ports {ev0_* ev1_* pf0_* pf1_* md_* rst_n}]
set north_ports [edge_ports {tlb_* ahb_* hresetn}]
region_with south_band [list 0 0 $die_width $band_height] [port_registers $south_ports]
region_with north_band [list 0 [expr {$die_height - $band_height}] $die_width $die_height] [port_registers $north_ports]

write_db $build/1_floorplan.odb
