# Synthesis of one level with gatesyn: gatesyn tools/synth.tcl TOP OUT_DIR SDC RTL_FILE..
# Optional environment: SYNTH_MACRO_LIBS (Liberty of macros and hardened blocks), SYNTH_BLACKBOX (modules
# that stay instances), SYNTH_THREADS, SYNTH_LEAK_PRICE.

lassign $argv top out_dir sdc_file
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# Libraries at the slow corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
# Macros last, since the first library sets the units
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
    lappend libs {*}$::env(SYNTH_MACRO_LIBS)
}
read_liberty $libs

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef [glob $lef_dir/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef]

# Cells left out
# Scan flops replace the plain ones after the floorplan, and DFFHQx4 has no scan twin. The small xp cells
# crowd pins, as in the platform's own list.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
    ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# Sources
set read_options {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
    foreach module $::env(SYNTH_BLACKBOX) { lappend read_options -blackbox $module }
}
read_rtl -top $top {*}$read_options $rtl_files

# Design rules
# Registers keep their names and polarity, so that the sign-off RTL check and the equivalence checker can
# pair them with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_R
# The bank's filter tables are flip-flop arrays of up to 16 kbit by design.
set_memory_limit 65536

# SLVT share
# The leakiest twin counts larger, which holds SLVT to the critical paths.
set leak_price [expr {[info exists ::env(SYNTH_LEAK_PRICE)] ? $::env(SYNTH_LEAK_PRICE) : 0.04}]
set_layout_estimate -figures [list leak_price $leak_price]

read_sdc -read_dir /opt/signoff $sdc_file
# Port budgets count from the registers' mean clock arrival, so the estimate's tree depth must not shift
# them. A latency of zero says so.
set_clock_latency 0 [all_clocks]

synthesize -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
