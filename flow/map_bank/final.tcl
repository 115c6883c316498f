# Map-bank final layout: fill, DEF, GDS and netlist
source flow/map_bank/settings.tcl
set corners {slow typical fast}
set stage_input build/map_bank/5_1_eco.odb
set ::clock_tree_built 1
source flow/common/load.tcl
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
# The SRAM model has no layout, so its cell stays empty in the GDS.
exec env GDS_ALLOW_EMPTY=$sram_master klayout -zz -rd design_name=$design -rd in_def=$build/final.def \
    -rd in_files=[join [lmap vt {R L SL} { string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }]] \
    -rd seal_file= -rd out_file=$build/final.gds -rd tech_file=$lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Parasitics for flat timing
# The kit has one set of extraction rules, so every corner gets the same file, under its own name.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
    write_spef $build/final_$corner.spef
    read_spef -corner $corner $build/final_$corner.spef
}

# Reports
# The SDC is read again with the wires, so that it picks its reference register on them, as sign-off does.
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
foreach corner $corners { read_spef -corner $corner $build/final_$corner.spef }
report_design_area
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
