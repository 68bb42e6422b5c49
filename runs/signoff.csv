name,figure,value
dve,bench_cycles,2822
dve,bench_late_pixels,65911
dve,bench_latency_cycles,384
dve,bench_sustained_mpix_per_s,2672
dve,cell_area_um2,16161.4
dve,core_area_um2,273853
dve,die_area_um2,276391
dve,excepted_endpoints,3104
dve,exceptions,16
dve,hold_slack_ns,-0.304491
dve,max_delays_ns,12.122
dve,period_ns,1.122
dve,power_mw,417.813
dve,setup_slack_ns,-0.446297
dve,synth_cells,76979
dve,timed_endpoints,99502
dve,wire_length_um,2.04995e+06
dve_lane,bench_cycles,2822
dve_lane,bench_late_pixels,65850
dve_lane,bench_latency_cycles,384
dve_lane,bench_sustained_mpix_per_s,2672
dve_lane,cell_area_um2,12600.1
dve_lane,core_area_um2,34048.7
dve_lane,die_area_um2,34898.4
dve_lane,excepted_endpoints,0
dve_lane,exceptions,4
dve_lane,hold_slack_ns,-0.017861
dve_lane,period_ns,1.122
dve_lane,power_mw,69.2163
dve_lane,setup_slack_ns,-0.041891
dve_lane,synth_cells,72104
dve_lane,timed_endpoints,49200
dve_lane,wire_length_um,776746
