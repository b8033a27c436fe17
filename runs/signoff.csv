name,figure,value
ccm,bench_bist_read_pairs,64
ccm,bench_bist_words_read,1856
ccm,bench_latency_cycles,11
ccm,bench_pixels_per_cycle,1
ccm,bench_stream_end_ns,531454
ccm,bench_stream_start_ns,413.1
ccm,cell_area_um2,658235
ccm,core_area_um2,2.22078e+06
ccm,core_aspect_ratio,1.9967
ccm,die_area_um2,2.24689e+06
ccm,excepted_endpoints,346
ccm,exceptions,13
ccm,hold_slack_ns,0.029397
ccm,latency_spread_cycles,0
ccm,max_delays_ns,8.695
ccm,period_ns,8.695
ccm,power_mw,24.6963
ccm,setup_slack_ns,-0.089914
ccm,synth_cells,40335
ccm,timed_endpoints,26116
ccm,wire_length_um,3.51311e+06
