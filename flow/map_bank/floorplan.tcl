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
set channels {dsp_* fill_* rel_ps_* rel_spi_* rel_spw_* rel_spl_* res_* pfr_* crd_*}
foreach channel $channels {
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
# every netlist, so the strip is cut between the channels as they were placed, never by a fixed list of
# neighbours. The pins outside the channels (rst_n, bank_id) put their registers in the slice they face.
proc pin_y {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]
}

set spans {}
foreach channel $channels {
    set ys [lmap port [port_names $channel] { pin_y $port }]
    lappend spans [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] [string trimright $channel _*]]
}
set spans [lsort -real -index 0 $spans]

set rows [expr {round($die_height / $row_height)}]
set cuts [list 0]
for {set i 1} {$i < [llength $spans]} {incr i} {
    lassign [lindex $spans $i-1] - below_last below
    lassign [lindex $spans $i] above_first - above
    if {$above_first <= $below_last} { error "port pins of $below and $above interleave" }
    lappend cuts [expr {round(($below_last + $above_first) / 2 / $row_height)}]
}
lappend cuts $rows

# Registers of each slice
set slice_registers [lrepeat [llength $spans] {}]
set taken {}
foreach port [port_names [concat $channels {rst_n bank_id*}]] {
    set row [expr {[pin_y $port] / $row_height}]
    set slice 0
    while {$slice + 1 < [llength $spans] && $row >= [lindex $cuts $slice+1]} { incr slice }
    foreach inst [port_registers [list $port]] {
        if {[dict exists $taken $inst]} continue
        dict set taken $inst 1
        lset slice_registers $slice end+1 $inst
    }
}

# Slice heights
# Each slice gets rows enough to hold its registers at the fill below, so a channel whose pins came out
# short still has room. Cuts move off the midpoints only as far as that takes, and the strip widens only
# when the whole edge cannot hold every channel so.
set register_area {}
foreach registers $slice_registers {
    set area 0.0
    foreach inst $registers {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    lappend register_area $area
}
set strip_width [expr {max($port_strip, [tcl::mathfunc::ceil [expr {[tcl::mathop::+ {*}$register_area] / ($die_height * $port_fill) / $site_width}]] * $site_width)}]
set need [lmap area $register_area { expr {int(ceil($area / ($strip_width * $port_fill * $row_height)))} }]
for {set i 1} {$i < [llength $spans]} {incr i} {
    lset cuts $i [expr {max([lindex $cuts $i], [lindex $cuts $i-1] + [lindex $need $i-1])}]
}
for {set i [expr {[llength $spans] - 1}]} {$i > 0} {incr i -1} {
    lset cuts $i [expr {min([lindex $cuts $i], [lindex $cuts $i+1] - [lindex $need $i])}]
}

set strip_x [expr {$die_width - $strip_width}]
foreach span $spans registers $slice_registers area $register_area low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
    set name [lindex $span 2]
    region_with port_$name [list $strip_x [expr {$low * $row_height}] $die_width [expr {$high * $row_height}]] $registers
    puts [format "Strip %s: rows %d to %d, %.1f um2 of registers, %.0f%% of the slice" $name $low $high $area \
        [expr {100 * $area / ($strip_width * ($high - $low) * $row_height)}]]
}

write_db $build/1_floorplan.odb
