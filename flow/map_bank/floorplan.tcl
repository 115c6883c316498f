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
# each channel's beside its own pins, and the strip is cut halfway between neighbouring channels. Left to
# the whole strip, a register sat up to 40 um from its pin, and that wire alone took a fifth of the port's
# window at SS. The strap, credit and reset pins are too few for a slice of their own and join a neighbour.
set block [ord::get_db_block]
set spans {}
foreach {name patterns} {
    fill fill_* res res_* pfr pfr_* dsp {dsp_* rst_n} spw {bank_id* crd_* rel_spw_*} spi rel_spi_* spl rel_spl_* ps rel_ps_*
} {
    set ys [lmap port [port_names $patterns] { [[lindex [[$block findBTerm $port] getBPins] 0] getBBox] yMin }]
    lappend spans [list [ord::dbu_to_microns [tcl::mathfunc::min {*}$ys]] [ord::dbu_to_microns [tcl::mathfunc::max {*}$ys]] $name $patterns]
}
set spans [lsort -real -index 0 $spans]
set strip_x [expr {$die_width - $port_strip}]
set low 0.0
for {set i 0} {$i < [llength $spans]} {incr i} {
    lassign [lindex $spans $i] first last name patterns
    if {$i + 1 < [llength $spans]} {
        set high [expr {round(($last + [lindex $spans $i+1 0]) / 2 / $row_height) * $row_height}]
    } else {
        set high $die_height
    }
    region_with port_$name [list $strip_x $low $die_width $high] [port_registers [port_names $patterns]]
    set low $high
}

write_db $build/1_floorplan.odb
