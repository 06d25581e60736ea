name,figure,value
monohull_pvr,bench_fail_requeue_cycles,6
monohull_pvr,bench_host_page_cycles,512
monohull_pvr,bench_page_pass_cycles,524
monohull_pvr,cell_area_um2,1.36879e+06
monohull_pvr,core_area_um2,3.67643e+06
monohull_pvr,die_area_um2,3.91881e+06
monohull_pvr,excepted_endpoints,3480
monohull_pvr,exceptions,10
monohull_pvr,hold_slack_ns,0.088304
monohull_pvr,max_delays_ns,61.195
monohull_pvr,period_ns,8.695
monohull_pvr,power_mw,58.7755
monohull_pvr,setup_slack_ns,0.356101
monohull_pvr,synth_cells,41700
monohull_pvr,timed_endpoints,52238
monohull_pvr,wire_length_um,6.53013e+06
