name,figure,value
efov,bench_busy_from_ns,26063
efov,bench_busy_to_ns,2.5078e+06
efov,bench_frame_cycles,30195
efov,bench_idle_from_ns,2.55564e+06
efov,bench_idle_to_ns,2.75564e+06
efov,cell_area_um2,1.13876e+06
efov,core_area_um2,5.57057e+06
efov,die_area_um2,5.75314e+06
efov,excepted_endpoints,3112
efov,exceptions,15
efov,hold_slack_ns,-0.005024
efov,max_delays_ns,10
efov,period_ns,10
efov,power_mw,45.1608
efov,setup_slack_ns,-0.043668
efov,synth_cells,105325
efov,timed_endpoints,39397
efov,wire_length_um,4.57782e+06
