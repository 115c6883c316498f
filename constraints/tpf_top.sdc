# Prefetcher top level, in ps and fF
source /opt/signoff/sdc.tcl

# Mode
# SIGNOFF_MODE selects func or shift. The layout flow reads this file with no mode set, which gives the
# func clocks with scan_en and test_mode left free, so that shift paths get hold repair too.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode layout
}

# Main clock
if {$mode eq "shift"} {
    set clk_period 10000.0
} else {
    set clk_period 909.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB-Lite fabric clock
if {$mode eq "shift"} {
    set hclk_period 10000.0
} else {
    set hclk_period 2500.0
}
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test pins
if {$mode eq "shift"} {
    # Scan shift: every scan mux on its scan input, clock gates open
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
    # The tester holds the main reset asserted while it shifts, as the scan flush does, so the port gates
    # hold the handshakes low. The reset's paths, to its synchronizer and through the gates, are timed in func.
    set_case_analysis 0 [get_ports rst_n]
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
# The regfile has a typical view only, so it takes 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

set on_clk [at_mean_arrival clk]
set on_hclk [at_mean_arrival hclk]

# Ports by interface
set event_inputs [get_ports {ev0_valid ev0_data* ev1_valid ev1_data*}]
set event_outputs [get_ports {ev0_ready ev1_ready}]
set prefetch_inputs [get_ports {pf0_ready pf1_ready}]
set prefetch_outputs [get_ports {pf0_valid pf0_line* pf1_valid pf1_line*}]
set md_inputs [get_ports {md_req_ready md_wready md_rvalid md_rdata* md_rlast md_bvalid}]
set md_outputs [get_ports {md_req_valid md_req_write md_req_addr* md_wvalid md_wdata* md_wlast md_rready}]
set tlb_inputs [get_ports {tlb_valid tlb_evict tlb_page*}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
# Port handshakes that the rst_n pin gates as well as the synchronized reset
set handshake_outputs [get_ports {ev0_ready ev1_ready tlb_ready md_rready pf0_valid pf1_valid md_req_valid md_wvalid}]

# Scan chains 0 to 38 run on clk, chain 39 on hclk.
set chain_inputs {}
set chain_outputs {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend chain_inputs "scan_in\[$chain\]"
    lappend chain_outputs "scan_out\[$chain\]"
}
set clk_test_inputs [get_ports [concat scan_en test_mode $chain_inputs]]
set clk_test_outputs [get_ports $chain_outputs]
set hclk_test_inputs [get_ports {scan_in[39]}]
set hclk_test_outputs [get_ports {scan_out[39]}]

if {$mode eq "shift"} {

    # Every port, 40% of its clock's period outside
    set clk_ps [expr {0.40 * $clk_period}]
    set hclk_ps [expr {0.40 * $hclk_period}]
    foreach ports [list $event_inputs $prefetch_inputs $md_inputs [get_ports mesh_in*] $tlb_inputs $clk_test_inputs] {
        set_input_delay {*}$on_clk -max $clk_ps $ports
        set_input_delay {*}$on_clk -min 0 $ports
    }
    foreach ports [list $event_outputs $prefetch_outputs $md_outputs [get_ports mesh_out*] [get_ports tlb_ready] $clk_test_outputs] {
        set_output_delay {*}$on_clk -max $clk_ps $ports
        set_output_delay {*}$on_clk -min 0 $ports
    }
    foreach ports [list $ahb_inputs [get_ports hresetn] $hclk_test_inputs] {
        set_input_delay {*}$on_hclk -max $hclk_ps $ports
        set_input_delay {*}$on_hclk -min 0 $ports
    }
    foreach ports [list $ahb_outputs $hclk_test_outputs] {
        set_output_delay {*}$on_hclk -max $hclk_ps $ports
        set_output_delay {*}$on_hclk -min 0 $ports
    }

} else {

    # Access events, south edge
    set_input_delay {*}$on_clk -max 320 $event_inputs
    set_input_delay {*}$on_clk -min 0 $event_inputs
    set_output_delay {*}$on_clk -max 320 $event_outputs
    set_output_delay {*}$on_clk -min 0 $event_outputs

    # Prefetch requests, south edge
    set_input_delay {*}$on_clk -max 360 $prefetch_inputs
    set_input_delay {*}$on_clk -min 0 $prefetch_inputs
    set_output_delay {*}$on_clk -max 360 $prefetch_outputs
    set_output_delay {*}$on_clk -min 0 $prefetch_outputs

    # Metadata port, south edge
    set_input_delay {*}$on_clk -max 410 $md_inputs
    set_input_delay {*}$on_clk -min 0 $md_inputs
    set_output_delay {*}$on_clk -max 410 $md_outputs
    set_output_delay {*}$on_clk -min 0 $md_outputs

    # Mesh bus, in at the south edge and out at the north edge
    set_input_delay {*}$on_clk -max 450 [get_ports mesh_in*]
    set_input_delay {*}$on_clk -min 0 [get_ports mesh_in*]
    set_output_delay {*}$on_clk -max 450 [get_ports mesh_out*]
    set_output_delay {*}$on_clk -min 0 [get_ports mesh_out*]

    # TLB notices, north edge
    set_input_delay {*}$on_clk -max 500 $tlb_inputs
    set_input_delay {*}$on_clk -min 0 $tlb_inputs
    set_output_delay {*}$on_clk -max 500 [get_ports tlb_ready]
    set_output_delay {*}$on_clk -min 0 [get_ports tlb_ready]

    # AHB-Lite, north edge
    set_input_delay {*}$on_hclk -max 1100 $ahb_inputs
    set_input_delay {*}$on_hclk -min 0 $ahb_inputs
    set_output_delay {*}$on_hclk -max 1100 $ahb_outputs
    set_output_delay {*}$on_hclk -min 0 $ahb_outputs

    # Test ports, 50% of their clock's period outside
    set clk_test_ps [expr {0.50 * $clk_period}]
    set hclk_test_ps [expr {0.50 * $hclk_period}]
    set_input_delay {*}$on_clk -max $clk_test_ps $clk_test_inputs
    set_input_delay {*}$on_clk -min 0 $clk_test_inputs
    set_output_delay {*}$on_clk -max $clk_test_ps $clk_test_outputs
    set_output_delay {*}$on_clk -min 0 $clk_test_outputs
    set_input_delay {*}$on_hclk -max $hclk_test_ps $hclk_test_inputs
    set_input_delay {*}$on_hclk -min 0 $hclk_test_inputs
    set_output_delay {*}$on_hclk -max $hclk_test_ps $hclk_test_outputs
    set_output_delay {*}$on_hclk -min 0 $hclk_test_outputs

    # Fabric reset, released in step with hclk like the AHB-Lite signals, so it takes their budget
    set_input_delay {*}$on_hclk -max 1100 [get_ports hresetn]
    set_input_delay {*}$on_hclk -min 0 [get_ports hresetn]

    # Main reset
    # It may be asserted at any time and enters through a two-stage synchronizer, so the path to the first
    # stage keeps only a bound of one main period, and no hold check.
    set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
    # The pin also gates each ready and valid output, so that none is high at a clk edge while rst_n is low
    # and the synchronized reset has not yet reached the port registers. Its fall has no clock relation, so
    # the path from the pin to each gated output keeps the same bound of one main period, the output's
    # budget outside included. Its rise changes no output, since the port registers stay low for two more
    # clk edges, so the path has no hold check.
    set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n] -to $handshake_outputs
}

# Crossings between clk and hclk
# Every crossing is a level held by the request and acknowledge handshake, or a register that is stable
# while it is read, and is taken through a two-stage synchronizer. The bound of one main period keeps each
# bit's skew below the synchronizer's first cycle, and hold has no meaning between unrelated clocks.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
