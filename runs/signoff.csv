name,figure,value
rlx_engine,bench_cycles,22397
rlx_engine,bench_relax_per_kcycle,8019.7
rlx_engine,bench_steady_end_ns,10637
rlx_engine,bench_steady_start_ns,1535.65
rlx_engine,cell_area_um2,7560.88
rlx_engine,core_area_um2,179081
rlx_engine,die_area_um2,179435
rlx_engine,excepted_endpoints,12
rlx_engine,exceptions,7
rlx_engine,hold_slack_ns,-0.04998
rlx_engine,max_delays_ns,1
rlx_engine,period_ns,1.111
rlx_engine,power_mw,140.109
rlx_engine,setup_slack_ns,0.003152
rlx_engine,synth_cells,40394
rlx_engine,timed_endpoints,28402
rlx_engine,wire_length_um,1.04819e+06
rlx_tile,bench_cycles,22397
rlx_tile,bench_relax_per_kcycle,8019.7
rlx_tile,bench_steady_end_ns,10637
rlx_tile,bench_steady_start_ns,1535.65
rlx_tile,cell_area_um2,4283.15
rlx_tile,core_area_um2,12823.5
rlx_tile,die_area_um2,12905.7
rlx_tile,excepted_endpoints,64
rlx_tile,exceptions,6
rlx_tile,hold_slack_ns,-0.001033
rlx_tile,max_delays_ns,1
rlx_tile,period_ns,1.111
rlx_tile,power_mw,15.8203
rlx_tile,setup_slack_ns,0.008411
rlx_tile,synth_cells,23039
rlx_tile,timed_endpoints,21166
rlx_tile,wire_length_um,216337
