name,figure,value
mpx_macropixel,bench_drain_permille,1000
mpx_macropixel,bench_event_permille,1000
mpx_macropixel,cell_area_um2,185310
mpx_macropixel,core_area_um2,310258
mpx_macropixel,die_area_um2,322870
mpx_macropixel,excepted_endpoints,0
mpx_macropixel,exceptions,5
mpx_macropixel,hold_slack_ns,0.028703
mpx_macropixel,period_ns,12
mpx_macropixel,power_mw,24.5112
mpx_macropixel,setup_slack_ns,0.922299
mpx_macropixel,synth_cells,13411
mpx_macropixel,timed_endpoints,10987
mpx_macropixel,wire_length_um,645865
