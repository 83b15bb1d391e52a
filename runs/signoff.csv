name,figure,value
msdd_tile,bench_cycles_per_burst,1156
msdd_tile,cell_area_um2,299706
msdd_tile,core_area_um2,464414
msdd_tile,die_area_um2,482714
msdd_tile,excepted_endpoints,0
msdd_tile,exceptions,4
msdd_tile,hold_slack_ns,0.094687
msdd_tile,period_ns,8.51
msdd_tile,power_mw,28.1777
msdd_tile,setup_slack_ns,0.090847
msdd_tile,synth_cells,18370
msdd_tile,timed_endpoints,9026
msdd_tile,wire_length_um,610328
msdd_top,bench_cycles_per_burst,1156
msdd_top,cell_area_um2,830585
msdd_top,core_area_um2,5.22585e+06
msdd_top,die_area_um2,5.28459e+06
msdd_top,excepted_endpoints,158
msdd_top,exceptions,14
msdd_top,hold_slack_ns,0.004234
msdd_top,max_delays_ns,91.265
msdd_top,period_ns,8.51
msdd_top,power_mw,208.787
msdd_top,setup_slack_ns,0.182794
msdd_top,synth_cells,26626
msdd_top,timed_endpoints,30495
msdd_top,wire_length_um,3.45914e+06
