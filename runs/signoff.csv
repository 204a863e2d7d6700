name,figure,value
jxl_bsd,bench_tile_cycles,14211
jxl_bsd,cell_area_um2,8894.5
jxl_bsd,core_area_um2,31371.5
jxl_bsd,die_area_um2,32920.5
jxl_bsd,excepted_endpoints,252
jxl_bsd,exceptions,14
jxl_bsd,hold_slack_ns,0.014312
jxl_bsd,max_delays_ns,1
jxl_bsd,period_ns,1
jxl_bsd,power_mw,49.0635
jxl_bsd,setup_slack_ns,0.048715
jxl_bsd,synth_cells,63428
jxl_bsd,timed_endpoints,37426
jxl_bsd,wire_length_um,415174
