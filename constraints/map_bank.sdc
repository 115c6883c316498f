# Map-bank partition, in ps and fF
source /opt/signoff/sdc.tcl

# Mode
# SIGNOFF_MODE selects func or shift. The layout flow reads this file with no mode set, which gives the
# func clock with scan_en and test_mode left free, so that shift paths get hold repair too.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode layout
}

# Clock
if {$mode eq "shift"} {
    set period 10000.0
} else {
    set period 909.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test pins
if {$mode eq "shift"} {
    # Scan shift: every scan mux on its scan input, clock gates open
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "func"} {
    # Functional: every scan mux on its data input, clock gates under their enables
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Layout only: the test pins are constant in func and switch at the shift clock, so here, under the
    # func clock, their paths keep only their hold checks.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# Loads and drivers
set_load 5 [all_outputs]
if {![info exists ::sdc_no_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so it takes 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

set outside [at_mean_arrival clk]

# Earliest channel input
# Every channel input leaves a register at the top (the release register at the order buffer, the
# dispatcher's lane registers, the fill and reset registers), and the dispatch lanes add logic after
# theirs. The earliest change is the fastest scan flop's clock-to-output at FF (SDFHx1, SLVT, 22.9 ps at its
# lightest load and sharpest clock) less the 5% early derate, 21.8 ps. The shortest spine wire, a top
# register at the edge of a partition's halo, adds under 1 ps. We take 2.2% of the main period (20.0 ps),
# in shift too, since the same registers drive the channels then.
set channel_min_ps [expr {0.022 * 909.0}]
set channel_inputs [get_ports {dsp_* rel_* fill_* bank_id* rst_n}]

# Earliest scan input
# The top's scan pins have no minimum outside, but a top scan path reaches a partition through its port
# buffer and at least 100 um of wire (2 kohm and 19 fF on M4), which take well over 20 ps at FF. We take
# the channels' 20.0 ps here too, without which no buffer mix meets both setup at SS and hold at FF.
set scan_min_ps $channel_min_ps

if {$mode eq "shift"} {

    # Channels and test pins, 40% of the period outside
    set port_ps [expr {0.40 * $period}]
    set_input_delay {*}$outside -max $port_ps [get_ports {dsp_* rel_* fill_* bank_id* rst_n scan_en test_mode}]
    set_input_delay {*}$outside -min $channel_min_ps $channel_inputs
    set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
    set_output_delay {*}$outside -max $port_ps [get_ports {res_* pfr_* crd_*}]
    set_output_delay {*}$outside -min 0 [get_ports {res_* pfr_* crd_*}]

    # Scan ports, 85% outside
    # The top's scan pins keep 40% outside, and the wire from them to the partition is the top's, so the
    # partition keeps 15% of the period inside, as in func.
    set scan_ps [expr {0.85 * $period}]
    set_input_delay {*}$outside -max $scan_ps [get_ports scan_in*]
    set_input_delay {*}$outside -min $scan_min_ps [get_ports scan_in*]
    set_output_delay {*}$outside -max $scan_ps [get_ports scan_out*]
    set_output_delay {*}$outside -min 0 [get_ports scan_out*]

} else {

    # Channels from the spine
    # An input reaches its first register within 15% of the period, so 85% (772.65 ps) is outside.
    set channel_ps [expr {0.85 * $period}]
    set_input_delay {*}$outside -max $channel_ps $channel_inputs
    set_input_delay {*}$outside -min $channel_min_ps $channel_inputs

    # Channels to the spine
    # An output leaves its last register within 15% of the period, as above. Each output is captured by a
    # scan flop at the top, whose hold time at FF stays under 10 ps for clock slews up to 40 ps, while the
    # shortest spine wire adds under 1 ps. The minimum outside is then -1.1% of the period (-10.0 ps), which
    # asks that an output hold 10 ps past the edge.
    set output_min_ps [expr {-0.011 * $period}]
    set channel_outputs [get_ports {res_* pfr_* crd_*}]
    set_output_delay {*}$outside -max $channel_ps $channel_outputs
    set_output_delay {*}$outside -min $output_min_ps $channel_outputs

    # Test pins, 50% outside, as at the top
    set test_ps [expr {0.50 * $period}]
    set_input_delay {*}$outside -max $test_ps [get_ports {scan_en test_mode}]
    set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]

    # Scan ports, 85% outside
    # The top's scan pins keep 50% outside, and the other 50% is shared by the top's wire to the partition
    # and the partition itself. The partition keeps 15% inside, like its channels, which leaves the top 35%
    # (318 ps) for up to 500 um of wire and repeaters.
    set scan_ps [expr {0.85 * $period}]
    set_input_delay {*}$outside -max $scan_ps [get_ports scan_in*]
    set_input_delay {*}$outside -min $scan_min_ps [get_ports scan_in*]
    set_output_delay {*}$outside -max $scan_ps [get_ports scan_out*]
    set_output_delay {*}$outside -min 0 [get_ports scan_out*]
}
