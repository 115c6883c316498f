# Map-bank partition: settings by stage

set design map_bank
set platform_lef $::env(FLOW_HOME)/platforms/asap7/lef
set platform_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Macros
set sram_master fakeram_256x128
set macro_lefs [list $platform_lef/$sram_master.lef]
# The SRAM has a typical view only, which stands in at every corner.
set macro_libs [dict create slow [list $platform_lib/$sram_master.lib] typical [list $platform_lib/$sram_master.lib] \
    fast [list $platform_lib/$sram_master.lib]]

# Cells
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
    ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# Floorplan
# The die is whole sites and rows. Four SRAMs stand in a row along the west edge, pins turned east toward
# the spine, with a gap between them for pin escape and their input registers. Synthesis now gives 36,637
# cells (10,477 registers), which take about 7,410 um2 placed, with scan flops, taps and port buffers, and
# about 7,900 um2 routed. The SRAMs take 6,440 um2 with their halos, so a core of 12,300 um2 beside them
# places the cells at 60% and routes them at 64%. The outline keeps the earlier shape (width 1.11 times
# the height), which brings the top closer to 3:2.
set site_width 0.054
set row_height 0.27
set die_width [expr {2678 * $site_width}]
set die_height [expr {480 * $row_height}]
set utilization_target 62.0
set sram_gap 8.0
set sram_orientation MY
set sram_halo 1.0
set pin_layer M4
set port_strip 12.0
# A slice of the port strip fills at most half its sites with its channel's registers, which leaves the
# legaliser room and lets repair size them up. One slice at 85% failed detailed placement.
set port_fill 0.5
set pin_side right
set port_buffer BUFx2_ASAP7_75t_R

# Power grid
set rail_width 0.018
set m5_width 0.12
# The M5 straps stand 2.7 um apart, since at 5.4 um the static drop peaked at 0.75% at the clock root,
# midway between two straps on the M1 and M2 rails, against the partition's 0.5%.
set m5_pitch 2.7
set m6_width 0.288
set m6_pitch 5.4
set supply_pin_layer M6

# Placement and routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6
set place_density 0.70
set layer_adjustments {M2 0.45 M3 0.3 M4 0.2 M5 0.2 M6 0.2}
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# Clock tree
# The partition's skew is held well inside the flat 120 ps, since the top's tree adds its own. The sink slew
# aims under the 60 ps that sign-off allows at the typical corner with the slow corner's tables.
set sram_clock_pin clk
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_leaf_buffer BUFx8_ASAP7_75t_SL
set clock_max_skew 25
set clock_max_sink_slew 55
# Input port registers are clocked a little before the mean, in ps, since with each register beside its
# pin the input path is short and hold at SS binds before setup. The clock check at sign-off allows 30 ps.
# Output port registers are left at the mean, since their -10 ps hold bound outside binds at FF as soon as
# they are clocked earlier.
set port_input_skew -6
set port_output_skew 0

# Timing repair, in ps
# Hold keeps 4 ps in hand. Each port path has a window of about 40 ps between setup at SS and hold at FF,
# and a margin of 10 ps made hold buffers that broke setup on the same paths.
set setup_margin 5
set hold_margin 4

# Scan
# Four chains on clk, stitched after the first global placement in strips of ten rows.
set scan_chains {
    {scan_in[0] scan_out[0] clk}
    {scan_in[1] scan_out[1] clk}
    {scan_in[2] scan_out[2] clk}
    {scan_in[3] scan_out[3] clk}
}
set scan_strip [expr {10 * $row_height}]
set synchronizer_first_stage *stage1*

# ECO, in ps
# Hold keeps 4 to 6 ps at every corner, since flat timing at the top read hold inside a block 4 to 6 ps worse
# than the block alone. The session's port slacks lie within 1 ps of sign-off's, so it aims a little higher.
set eco_setup_margin 2.0
set eco_hold_margin 5.5
# Unrouted hold buffers keep 4 ps more setup until they are routed.
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_unrouted_margin 4.0
set eco_route_passes 2
