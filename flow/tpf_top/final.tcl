# Top final layout: fill, DEF, GDS and netlist
source flow/tpf_top/settings.tcl
set stage_input build/tpf_top/5_1_eco.odb
set ::clock_tree_built 1
source flow/common/load.tcl
source flow/tpf_top/clock_report.tcl
set_propagated_clock [all_clocks]

# Fill
# Fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/6_final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# GDS merge
# KLayout takes the LEF paths of its technology file from the DEF's folder, so the file is written beside it.
set lyt $build/klayout.lyt
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt --output $lyt --reference-dir $build \
    --lef-files $platform/lef/asap7_tech_1x_201209.lef \
        {*}[lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }] {*}$macro_lefs
# The partitions come from their own GDS. The regfile and the partitions' SRAM models have no layout, so
# their cells stay empty.
exec env GDS_ALLOW_EMPTY=^($regfile_master|fakeram_256x128)\$ klayout -zz -rd design_name=$design -rd in_def=$build/final.def \
    -rd in_files=[join [concat [lmap vt {R L SL} { string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }] build/map_bank/final.gds]] \
    -rd seal_file= -rd out_file=$build/final.gds -rd tech_file=$lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Parasitics for flat timing
# The kit's extraction rules hold one model, so the slow and the fast SPEF are the same extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final_slow.spef
file copy -force $build/final_slow.spef $build/final_fast.spef
read_spef $build/final_slow.spef

# Reports
report_design_area
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach corner $corners {
    report_clock_skew -scene $corner -digits 1
}
report_clock_insertion
