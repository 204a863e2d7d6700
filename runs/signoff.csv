name,figure,value
jxl_bsd,bench_tile_cycles,14223
jxl_bsd,cell_area_um2,8571.99
jxl_bsd,core_area_um2,31371.5
jxl_bsd,die_area_um2,32920.5
jxl_bsd,excepted_endpoints,252
jxl_bsd,exceptions,14
jxl_bsd,hold_slack_ns,0.014335
jxl_bsd,max_delays_ns,1
jxl_bsd,period_ns,1
jxl_bsd,power_mw,48.6262
jxl_bsd,setup_slack_ns,0.015632
jxl_bsd,synth_cells,61385
jxl_bsd,timed_endpoints,37114
jxl_bsd,wire_length_um,430859
