name,figure,value
monohull_pvr,bench_fail_requeue_cycles,6
monohull_pvr,bench_host_page_cycles,512
monohull_pvr,bench_page_pass_cycles,524
monohull_pvr,cell_area_um2,1.34819e+06
monohull_pvr,core_area_um2,3.67643e+06
monohull_pvr,die_area_um2,3.91881e+06
monohull_pvr,excepted_endpoints,3304
monohull_pvr,exceptions,10
monohull_pvr,hold_slack_ns,0.084927
monohull_pvr,max_delays_ns,61.195
monohull_pvr,period_ns,8.695
monohull_pvr,power_mw,58.2027
monohull_pvr,setup_slack_ns,0.155015
monohull_pvr,synth_cells,35776
monohull_pvr,timed_endpoints,51710
monohull_pvr,wire_length_um,6.54234e+06
