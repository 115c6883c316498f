name,figure,value
map_bank,bench_cycles,58219
map_bank,cell_area_um2,7906.09
map_bank,core_area_um2,18741.7
map_bank,die_area_um2,18741.7
map_bank,excepted_endpoints,0
map_bank,exceptions,4
map_bank,hold_slack_ns,5.7e-05
map_bank,period_ns,0.909
map_bank,power_mw,43.1735
map_bank,setup_slack_ns,0.000714
map_bank,synth_cells,36522
map_bank,timed_endpoints,46224
map_bank,wire_length_um,348886
