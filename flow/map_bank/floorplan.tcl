# Map-bank floorplan: outline, SRAM row, taps, pins and scan flops
source flow/map_bank/settings.tcl
set stage_input build/map_bank/synth.v
source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/regions.tcl

# Outline
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# SRAM row
# West to east by instance name, flush with the west edge and centred in height, so that the logic bands
# above and below keep rows tall enough for taps.
set srams [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $sram_master"] { get_full_name $cell }]]
set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram_master_db getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master_db getHeight]]
set sram_y [expr {round(($die_height - $sram_height) / 2 / $row_height) * $row_height}]
set sram_x 0.0
foreach sram $srams {
    place_macro -macro_name $sram -location [list $sram_x $sram_y] -orientation $sram_orientation
    set sram_x [expr {ceil(($sram_x + $sram_width + $sram_gap) / $site_width) * $site_width}]
}

# Taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# Pins
# Every pin is on the spine edge, each channel in one group in bit order.
proc port_names {pattern} { lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }] }
foreach channel {dsp_* fill_* rel_ps_* rel_spi_* rel_spw_* rel_spl_* res_* pfr_* crd_*} {
    set_io_pin_constraint -group -order -pin_names [port_names $channel]
}
set_io_pin_constraint -pin_names [port_names *] -region $pin_side:*
place_pins -hor_layers $pin_layer -ver_layers M5

# Scan flops
swap_scan_flops
open_clock_gates_in_test OR2x2_ASAP7_75t_R

# Port registers
# Every channel is registered at the pin, so these registers are held to a strip along the spine edge,
# each channel's beside its own pins. Left to the whole strip, a register sat up to 40 um from its pin,
# and that wire alone took a fifth of the port's window at SS. The pin placer orders the channels anew for
# every netlist, so the strip is cut halfway between the channels as they were placed. The credit, bank
# and reset pins are too few for a slice of their own, and each joins the channel nearest to it.
proc pin_y {port} {
    ord::dbu_to_microns [[[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox] yMin]
}

set slices {}
foreach channel {dsp_* fill_* rel_ps_* rel_spi_* rel_spw_* rel_spl_* res_* pfr_*} {
    set ports [port_names $channel]
    set ys [lmap port $ports { pin_y $port }]
    lappend slices [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] [string trimright $channel _*] $ports]
}
set slices [lsort -real -index 0 $slices]
for {set i 1} {$i < [llength $slices]} {incr i} {
    if {[lindex $slices $i 0] <= [lindex $slices $i-1 1]} { error "port pins of [lindex $slices $i-1 2] and [lindex $slices $i 2] interleave" }
}

foreach port [port_names {crd_* bank_id* rst_n}] {
    set y [pin_y $port]
    set nearest 0
    set nearest_gap inf
    for {set i 0} {$i < [llength $slices]} {incr i} {
        lassign [lindex $slices $i] first last
        set gap [expr {max($first - $y, $y - $last, 0.0)}]
        if {$gap < $nearest_gap} {
            set nearest $i
            set nearest_gap $gap
        }
    }
    lassign [lindex $slices $nearest] first last name ports
    lset slices $nearest [list [expr {min($first, $y)}] [expr {max($last, $y)}] $name [concat $ports [list $port]]]
}

set rows [expr {round($die_height / $row_height)}]
set cuts [list 0]
for {set i 1} {$i < [llength $slices]} {incr i} {
    lappend cuts [expr {round(([lindex $slices $i-1 1] + [lindex $slices $i 0]) / 2 / $row_height)}]
}
lappend cuts $rows

# Slice heights
# Each slice gets rows enough to hold its registers at the fill of the settings, so a channel whose pins
# came out short still has room. Cuts move off the midpoints only as far as that takes, and the strip
# widens only when the whole edge cannot hold every channel so.
set slice_registers {}
set register_area {}
set taken {}
foreach slice $slices {
    set registers {}
    set area 0.0
    foreach inst [port_registers [lindex $slice 3]] {
        if {[dict exists $taken $inst]} continue
        dict set taken $inst 1
        lappend registers $inst
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    lappend slice_registers $registers
    lappend register_area $area
}
set total_area [tcl::mathop::+ {*}$register_area]
set strip_width [expr {max($port_strip, ceil($total_area / ($die_height * $port_fill) / $site_width) * $site_width)}]
set need [lmap area $register_area { expr {int(ceil($area / ($strip_width * $port_fill * $row_height)))} }]
for {set i 1} {$i < [llength $slices]} {incr i} {
    lset cuts $i [expr {max([lindex $cuts $i], [lindex $cuts $i-1] + [lindex $need $i-1])}]
}
for {set i [expr {[llength $slices] - 1}]} {$i > 0} {incr i -1} {
    lset cuts $i [expr {min([lindex $cuts $i], [lindex $cuts $i+1] - [lindex $need $i])}]
}

set strip_x [expr {$die_width - $strip_width}]
foreach slice $slices registers $slice_registers area $register_area low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
    set name [lindex $slice 2]
    region_with port_$name [list $strip_x [expr {$low * $row_height}] $die_width [expr {$high * $row_height}]] $registers
    puts [format "Strip %s: rows %d to %d, %.1f um2 of registers, %.0f%% of the slice" $name $low $high $area \
        [expr {100 * $area / ($strip_width * ($high - $low) * $row_height)}]]
}

write_db $build/1_floorplan.odb
