name,figure,value
rbd_slice,bench_bist_cycles,1284
rbd_slice,bench_cycles,5522
rbd_slice,bench_random_rays_per_cycle,2.585
rbd_slice,bench_rays_per_cycle,3.953
rbd_slice,bench_workload_end_ns,4634
rbd_slice,bench_workload_start_ns,721
rbd_slice,cell_area_um2,5330.58
rbd_slice,core_area_um2,21678.2
rbd_slice,die_area_um2,21678.2
rbd_slice,excepted_endpoints,1428
rbd_slice,exceptions,10
rbd_slice,hold_slack_ns,0.001457
rbd_slice,max_delays_ns,0.909
rbd_slice,period_ns,0.909
rbd_slice,power_mw,43.858
rbd_slice,setup_slack_ns,0.017476
rbd_slice,synth_cells,32076
rbd_slice,timed_endpoints,44648
rbd_slice,wire_length_um,326836
rbd_top,bench_bist_cycles,1284
rbd_top,bench_cycles,5522
rbd_top,bench_random_rays_per_cycle,2.585
rbd_top,bench_rays_per_cycle,3.953
rbd_top,bench_workload_end_ns,4634
rbd_top,bench_workload_start_ns,721
rbd_top,cell_area_um2,16032.7
rbd_top,core_area_um2,146463
rbd_top,die_area_um2,146463
rbd_top,excepted_endpoints,7630
rbd_top,exceptions,14
rbd_top,hold_slack_ns,0.002132
rbd_top,max_delays_ns,5.909
rbd_top,period_ns,0.909
rbd_top,power_mw,217.462
rbd_top,setup_slack_ns,0.015201
rbd_top,synth_cells,82251
rbd_top,timed_endpoints,110616
rbd_top,wire_length_um,1.34361e+06
