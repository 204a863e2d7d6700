name,figure,value
jxl_bsd,bench_tile_cycles,14211
jxl_bsd,cell_area_um2,8943.15
jxl_bsd,core_area_um2,31371.5
jxl_bsd,die_area_um2,32920.5
jxl_bsd,excepted_endpoints,252
jxl_bsd,exceptions,14
jxl_bsd,hold_slack_ns,-0.031423
jxl_bsd,max_delays_ns,1
jxl_bsd,period_ns,1
jxl_bsd,power_mw,49.0035
jxl_bsd,setup_slack_ns,-0.027304
jxl_bsd,synth_cells,63476
jxl_bsd,timed_endpoints,37554
jxl_bsd,wire_length_um,478057
