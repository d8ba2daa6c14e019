name,figure,value
mayapple_cac,bench_cycles,387309
mayapple_cac,bench_latency_excess_cycles,16
mayapple_cac,bench_pixel_rate_pct,100
mayapple_cac,cell_area_um2,891605
mayapple_cac,core_area_um2,3.81537e+06
mayapple_cac,die_area_um2,3.89616e+06
mayapple_cac,excepted_endpoints,880
mayapple_cac,exceptions,18
mayapple_cac,hold_slack_ns,0.141544
mayapple_cac,max_delays_ns,68.658
mayapple_cac,period_ns,8.658
mayapple_cac,power_mw,66.3947
mayapple_cac,setup_slack_ns,0.793184
mayapple_cac,synth_cells,43891
mayapple_cac,timed_endpoints,41448
mayapple_cac,wire_length_um,2.70991e+06
