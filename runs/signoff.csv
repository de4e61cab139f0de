name,figure,value
efov,bench_busy_from_ns,26943
efov,bench_busy_to_ns,2.51514e+06
efov,bench_frame_cycles,30264
efov,bench_idle_from_ns,2.563e+06
efov,bench_idle_to_ns,2.763e+06
efov,bench_self_test_cycles,20486
efov,bench_self_test_from_ns,22553
efov,bench_self_test_to_ns,227415
efov,cell_area_um2,1.25684e+06
efov,core_area_um2,5.57057e+06
efov,die_area_um2,5.75314e+06
efov,excepted_endpoints,3642
efov,exceptions,15
efov,hold_slack_ns,0.038771
efov,max_delays_ns,10
efov,period_ns,10
efov,power_mw,30.096
efov,setup_slack_ns,0.332346
efov,synth_cells,106436
efov,timed_endpoints,43868
efov,wire_length_um,5.79875e+06
efov_eco1,bench_busy_from_ns,26943
efov_eco1,bench_busy_to_ns,2.51148e+06
efov_eco1,bench_frame_cycles,30229
efov_eco1,bench_idle_from_ns,2.55932e+06
efov_eco1,bench_idle_to_ns,2.75932e+06
efov_eco1,cell_area_um2,1.20399e+06
efov_eco1,core_area_um2,5.57057e+06
efov_eco1,die_area_um2,5.75314e+06
efov_eco1,excepted_endpoints,3186
efov_eco1,exceptions,14
efov_eco1,hold_slack_ns,0.049299
efov_eco1,max_delays_ns,10
efov_eco1,period_ns,10
efov_eco1,power_mw,48.7456
efov_eco1,setup_slack_ns,0.260435
efov_eco1,synth_cells,108011
efov_eco1,timed_endpoints,40019
efov_eco1,wire_length_um,5.48408e+06
efov_eco2,bench_busy_from_ns,26943
efov_eco2,bench_busy_to_ns,2.51148e+06
efov_eco2,bench_frame_cycles,30229
efov_eco2,bench_idle_from_ns,2.55932e+06
efov_eco2,bench_idle_to_ns,2.75932e+06
efov_eco2,cell_area_um2,1.22416e+06
efov_eco2,core_area_um2,5.57057e+06
efov_eco2,die_area_um2,5.75314e+06
efov_eco2,excepted_endpoints,3182
efov_eco2,exceptions,14
efov_eco2,hold_slack_ns,0.043528
efov_eco2,max_delays_ns,10
efov_eco2,period_ns,10
efov_eco2,power_mw,48.7852
efov_eco2,setup_slack_ns,0.260859
efov_eco2,synth_cells,107713
efov_eco2,timed_endpoints,40023
efov_eco2,wire_length_um,5.56921e+06
