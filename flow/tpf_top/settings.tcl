# Prefetcher top level: settings by stage

set design tpf_top
set platform_lef $::env(FLOW_HOME)/platforms/asap7/lef
set platform_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Macros
# The partition's views come from its own placed database, one timing view a corner.
set partition_master map_bank
set regfile_master fakeregfile_128x64
set macro_lefs [list $platform_lef/$regfile_master.lef build/map_bank/views/map_bank.lef]
set macro_libs [dict create \
    slow [list $platform_lib/$regfile_master.lib build/map_bank/views/map_bank_slow.lib] \
    typical [list $platform_lib/$regfile_master.lib build/map_bank/views/map_bank_typical.lib] \
    fast [list $platform_lib/$regfile_master.lib build/map_bank/views/map_bank_fast.lib]]

# Cells
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
    ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# Floorplan
# Two columns of four partitions face a spine, west in R0 and east mirrored. The bands hold the port
# registers, and the channels between pairs are 10 um, as the spine's buses need no room there.
set site_width 0.054
set row_height 0.27
set track_pitch 0.048
set spine_width 110.0
set channel_width 10.0
set band_height 20.0
set macro_halo 1.0
set aspect_target 1.5
set utilization_limit 62.0

# Regions, as shares of the die height, centred on the spine
set mesh_stations {u_ms1 0.26 u_ms2 0.74}
set station_size {90.0 8.0}

# Training-unit regfiles
# The two columns stand back to back with no gap, since a channel behind them only drew cells whose
# wires could not leave it. The regfiles block M1 to M4, so the rows stand 40 um apart to let the wires
# across the spine pass between them below M6.
set regfile_gap 0.0
set regfile_row_gap 40.0
set regfile_escape_width 3.0

# Pin corridors
# A strip along each column's pin edge is kept free of logic (a soft blockage, which taps and legalized
# buffers may still use), so that the tracks beside the partitions' pins carry the buses that tap into them.
# At 8 um the release buses to the east pairs overflowed M3 and M5 beside the pins.
set corridor_width 12.0

# Pins
# South and north edges only, on M5 and M7, each group in a span given in um from the centre of the
# spine. The mesh bus enters and leaves inside the spine, beside the clock, and climbs it straight.
set pin_layers {M5 M7}
set pin_strap_clearance 0.2
set south_spans {
    {md_*} -200 -60
    {ev0_* ev1_* pf0_* pf1_*} -60 -6
    {clk rst_n scan_en test_mode} -6 6
    {mesh_in*} 6 50
    {scan_in* scan_out*} 50 200
}
set north_spans {
    {ahb_* hclk hresetn} -200 -6
    {tlb_*} -6 6
    {mesh_out*} 6 50
}

# Power grid
# A mesh on M8 and M9 under flip-chip bumps at a 50 um pitch. Straps of 1.6 um keep to the kit's largest
# width of 2 um, and 1.04 um apart clear its spacing of 1 um between wide straps. M7 straps take the
# partitions' M6 supply pins up to the mesh.
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.6
set m6_width 0.288
set m6_pitch 5.4
# The core's M5 straps cross each regfile once or twice, and its supply pins are M4 stripes across the
# macro, so the regfiles get M5 straps of their own that tap every stripe about every 2 um and meet the
# core's M6 straps above it. They stay clear of the pin edge, where the router reaches the pins on M4.
set regfile_m5_pitch 2.16
set regfile_m5_offset 1.0
set m7_width 0.544
set m7_pitch 10.8
set mesh_width 1.6
set mesh_spacing 1.04
set m8_offset 3.16
# VDD's M9 straps at 25 um and VSS's at 75 um lie under the middle of the first bump pads.
set m9_offset 3.88
set m9_pad_straps 3
set bump_pitch 50.0

# Placement and routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_R
# The order buffer's registers once had a region of 80 x 120 um at the centre. Its cells piled up along
# the region's edges, where global route overflowed sixfold, so it has none now, and the placer keeps the
# order buffer round the regfiles by itself. Each of its cells keeps two free sites on either side.
set order_buffer_padding 2

# Scan
# Seven top chains on clk and one on hclk; the partitions' own chains pass straight to their ports.
set scan_chains {}
for {set chain 32} {$chain < 39} {incr chain} {
    lappend scan_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]" clk]
}
lappend scan_chains [list "scan_in\[39\]" "scan_out\[39\]" hclk]
set scan_strip [expr {10 * $row_height}]
set synchronizer_first_stage *stage1*

# Clock tree
# The trunk and H-tree are built by hand from the south-edge clk pin, and the tree builder adds the trees
# below the clock gates and the four taps. The skew limit is for the top's own registers, within the flat
# 120 ps. Leaf wires are estimated on M5, which is where most of them go. The trunk has a buffer every
# 100 um. At 140 um its last step below the centre went on thin M5 for 66 um beside the mesh bus at the
# south station, and the centre buffer's input slew reached 164 ps.
set regfile_clock_pin_names {rclk wclk}
set regfile_clock_reach 40.0
set clock_wire_layer M5
set trunk_buffer BUFx16f_ASAP7_75t_SL
set tap_buffer BUFx16f_ASAP7_75t_SL
set trunk_step 100.0
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_leaf_buffer BUFx8_ASAP7_75t_SL
set clock_max_skew 40
set clock_max_sink_slew 55
set clock_gate_span 60.0
# One BUFx4 ahead of a partition pin or a tap adds 21 to 34 ps, on estimates and routed.
set clock_delay_buffer BUFx4_ASAP7_75t_SL
set clock_delay_step 25.0

# Timing repair, in ps
set setup_margin 5
set hold_margin 10

# Routing and fill
set layer_adjustments {M2 0.4 M3 0.15 M4 0.1 M5 0.05 M6 0.05 M7 0.05}
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
