# Both levels linked flat at one corner, with each level's parasitics

proc input_file {path} {
    if {![file readable $path]} {
        puts "FAIL cannot read $path"
        exit 1
    }
    return $path
}

set top $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7

# Liberty
# The SRAM and regfile models are typical only and stand in at every corner, with the SDC's 10% derate.
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
    read_liberty [input_file $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
    read_liberty [input_file $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz]
    read_liberty [input_file $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz]
    read_liberty [input_file $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz]
    read_liberty [input_file $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz]
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
    read_liberty [input_file $platform/lib/NLDM/$macro.lib]
}

# Netlists
# The partition's own netlist defines its module, so no timing view of it is read. Fill and tap cells have
# no Liberty and link as empty boxes, so any other cell without one is looked for here.
suppress_msg 199
read_verilog [input_file $::env(FLAT_TOP_NETLIST)]
read_verilog [input_file $::env(FLAT_PARTITION_NETLIST)]
link_design $top

set partition_instances [get_cells -filter "ref_name == $partition" *]
if {![llength $partition_instances]} {
    puts "FAIL no instance of $partition in $top"
    exit 1
}

# Parasitics
read_spef [input_file $::env(FLAT_TOP_SPEF)]
set partition_spef [input_file $::env(FLAT_PARTITION_SPEF)]
foreach instance $partition_instances {
    read_spef -path [get_full_name $instance] $partition_spef
}

# Constraints
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc [input_file constraints/$top.sdc]
set_propagated_clock [all_clocks]
# The top's constraints derate only the regfile, so the partitions' SRAMs get here the 10% that the
# partition's own constraints give them.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
