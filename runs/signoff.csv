name,figure,value
mayapple_cac,bench_cycles,387309
mayapple_cac,bench_latency_excess_cycles,16
mayapple_cac,bench_pixel_rate_pct,100
mayapple_cac,cell_area_um2,919821
mayapple_cac,core_area_um2,3.81537e+06
mayapple_cac,die_area_um2,3.89616e+06
mayapple_cac,excepted_endpoints,880
mayapple_cac,exceptions,18
mayapple_cac,hold_slack_ns,0.136395
mayapple_cac,max_delays_ns,68.658
mayapple_cac,period_ns,8.658
mayapple_cac,power_mw,69.373
mayapple_cac,setup_slack_ns,0.796891
mayapple_cac,synth_cells,43683
mayapple_cac,timed_endpoints,41685
mayapple_cac,wire_length_um,2.71133e+06
mayapple_cac_eco,bench_cycles,387309
mayapple_cac_eco,bench_latency_excess_cycles,16
mayapple_cac_eco,bench_pixel_rate_pct,100
mayapple_cac_eco,cell_area_um2,916836
mayapple_cac_eco,core_area_um2,3.81537e+06
mayapple_cac_eco,die_area_um2,3.89616e+06
mayapple_cac_eco,excepted_endpoints,880
mayapple_cac_eco,exceptions,18
mayapple_cac_eco,hold_slack_ns,0.131325
mayapple_cac_eco,max_delays_ns,68.658
mayapple_cac_eco,period_ns,8.658
mayapple_cac_eco,power_mw,68.4259
mayapple_cac_eco,setup_slack_ns,0.730517
mayapple_cac_eco,synth_cells,43795
mayapple_cac_eco,timed_endpoints,41679
mayapple_cac_eco,wire_length_um,2.72554e+06
