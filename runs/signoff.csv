name,figure,value
pinite_teq,bench_block_cycles,790
pinite_teq,bench_block_period,800
pinite_teq,bench_lane_high_water,1
pinite_teq,bench_lane_overflows,0
pinite_teq,bench_ring_min_spare,302
pinite_teq,cell_area_um2,1.16327e+06
pinite_teq,core_area_um2,7.75711e+06
pinite_teq,die_area_um2,7.87876e+06
pinite_teq,excepted_endpoints,1267
pinite_teq,exceptions,17
pinite_teq,hold_slack_ns,0.008411
pinite_teq,max_delays_ns,13.333
pinite_teq,period_ns,13.333
pinite_teq,power_mw,198.65
pinite_teq,setup_slack_ns,0.128308
pinite_teq,synth_cells,131890
pinite_teq,timed_endpoints,41597
pinite_teq,wire_length_um,5.01546e+06
