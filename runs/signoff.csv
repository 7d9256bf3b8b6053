name,figure,value
mocoa_mpx,bench_drain_permille,1000
mocoa_mpx,bench_event_permille,1000
mocoa_mpx,cell_area_um2,111630
mocoa_mpx,core_area_um2,4.06477e+06
mocoa_mpx,die_area_um2,4.06477e+06
mocoa_mpx,excepted_endpoints,1406
mocoa_mpx,exceptions,12
mocoa_mpx,hold_slack_ns,0.205687
mocoa_mpx,max_delays_ns,32
mocoa_mpx,period_ns,12
mocoa_mpx,power_mw,145.501
mocoa_mpx,setup_slack_ns,0.109054
mocoa_mpx,synth_cells,5983
mocoa_mpx,timed_endpoints,8877
mocoa_mpx,wire_length_um,831086
mpx_macropixel,bench_drain_permille,1000
mpx_macropixel,bench_event_permille,1000
mpx_macropixel,cell_area_um2,190067
mpx_macropixel,core_area_um2,310258
mpx_macropixel,die_area_um2,322870
mpx_macropixel,excepted_endpoints,0
mpx_macropixel,exceptions,5
mpx_macropixel,hold_slack_ns,0.072519
mpx_macropixel,period_ns,12
mpx_macropixel,power_mw,24.4088
mpx_macropixel,setup_slack_ns,1.73358
mpx_macropixel,synth_cells,13411
mpx_macropixel,timed_endpoints,10987
mpx_macropixel,wire_length_um,640495
