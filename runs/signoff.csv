name,figure,value
haro_hmu,bench_idle_end_ns,97764.2
haro_hmu,bench_idle_start_ns,95264.2
haro_hmu,bench_load_end_ns,76031.2
haro_hmu,bench_load_start_ns,44031.2
haro_hmu,bench_mpixel_per_s,240
haro_hmu,cell_area_um2,398106
haro_hmu,cell_power_mw,58.0556
haro_hmu,core_area_um2,4.75919e+06
haro_hmu,die_area_um2,4.80679e+06
haro_hmu,excepted_endpoints,2224
haro_hmu,exceptions,10
haro_hmu,hold_slack_ns,0.048468
haro_hmu,max_delays_ns,12.5
haro_hmu,period_ns,12.5
haro_hmu,power_mw,130.522
haro_hmu,setup_slack_ns,0.317615
haro_hmu,synth_cells,40228
haro_hmu,timed_endpoints,27048
haro_hmu,wire_length_um,2.12699e+06
haro_hmu_eco,bench_idle_end_ns,97764.2
haro_hmu_eco,bench_idle_start_ns,95264.2
haro_hmu_eco,bench_load_end_ns,76031.2
haro_hmu_eco,bench_load_start_ns,44031.2
haro_hmu_eco,bench_mpixel_per_s,240
haro_hmu_eco,cell_area_um2,398106
haro_hmu_eco,core_area_um2,4.75919e+06
haro_hmu_eco,die_area_um2,4.80679e+06
haro_hmu_eco,excepted_endpoints,2224
haro_hmu_eco,exceptions,10
haro_hmu_eco,hold_slack_ns,0.048914
haro_hmu_eco,max_delays_ns,12.5
haro_hmu_eco,period_ns,12.5
haro_hmu_eco,power_mw,130.6
haro_hmu_eco,setup_slack_ns,0.317189
haro_hmu_eco,synth_cells,40062
haro_hmu_eco,timed_endpoints,27048
haro_hmu_eco,wire_length_um,2.13584e+06
