name,figure,value
rlx_engine,bench_cycles,22519
rlx_engine,bench_relax_per_kcycle,8000
rlx_engine,bench_steady_end_ns,13759.5
rlx_engine,bench_steady_start_ns,1536.76
rlx_engine,cell_area_um2,8068.79
rlx_engine,core_area_um2,179081
rlx_engine,die_area_um2,179435
rlx_engine,excepted_endpoints,642
rlx_engine,exceptions,10
rlx_engine,hold_slack_ns,0.004645
rlx_engine,max_delays_ns,1
rlx_engine,period_ns,1.111
rlx_engine,power_mw,158.48
rlx_engine,setup_slack_ns,0.016435
rlx_engine,synth_cells,40218
rlx_engine,timed_endpoints,28742
rlx_engine,wire_length_um,1.03506e+06
rlx_engine_b0,bench_cycles,22519
rlx_engine_b0,bench_relax_per_kcycle,8000
rlx_engine_b0,bench_steady_end_ns,13759.5
rlx_engine_b0,bench_steady_start_ns,1536.76
rlx_engine_b0,cell_area_um2,8047.46
rlx_engine_b0,core_area_um2,170759
rlx_engine_b0,die_area_um2,171097
rlx_engine_b0,excepted_endpoints,638
rlx_engine_b0,exceptions,10
rlx_engine_b0,hold_slack_ns,0.003052
rlx_engine_b0,max_delays_ns,1
rlx_engine_b0,period_ns,1.111
rlx_engine_b0,power_mw,157.06
rlx_engine_b0,setup_slack_ns,0.016916
rlx_engine_b0,synth_cells,40218
rlx_engine_b0,timed_endpoints,28752
rlx_engine_b0,wire_length_um,1.01039e+06
rlx_tile,bench_cycles,15484
rlx_tile,bench_relax_per_kcycle,1000
rlx_tile,bench_steady_end_ns,10347
rlx_tile,bench_steady_start_ns,1450.95
rlx_tile,cell_area_um2,4462.65
rlx_tile,core_area_um2,12823.5
rlx_tile,die_area_um2,12905.7
rlx_tile,excepted_endpoints,69
rlx_tile,exceptions,7
rlx_tile,hold_slack_ns,0.008311
rlx_tile,max_delays_ns,1
rlx_tile,period_ns,1.111
rlx_tile,power_mw,16.9736
rlx_tile,setup_slack_ns,0.022939
rlx_tile,synth_cells,23389
rlx_tile,timed_endpoints,21166
rlx_tile,wire_length_um,223536
rlx_tile_b0,b0_width_share,0.949982
rlx_tile_b0,bench_cycles,15484
rlx_tile_b0,bench_relax_per_kcycle,1000
rlx_tile_b0,bench_steady_end_ns,10347
rlx_tile_b0,bench_steady_start_ns,1450.95
rlx_tile_b0,cell_area_um2,4381.71
rlx_tile_b0,core_area_um2,12182.1
rlx_tile_b0,die_area_um2,12260.2
rlx_tile_b0,excepted_endpoints,69
rlx_tile_b0,exceptions,7
rlx_tile_b0,hold_slack_ns,0.000162
rlx_tile_b0,max_delays_ns,1
rlx_tile_b0,period_ns,1.111
rlx_tile_b0,power_mw,16.8195
rlx_tile_b0,setup_slack_ns,0.011444
rlx_tile_b0,synth_cells,23389
rlx_tile_b0,timed_endpoints,21166
rlx_tile_b0,wire_length_um,213780
