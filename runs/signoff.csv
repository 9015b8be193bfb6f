name,figure,value
vtt,bench_capture_end_ns,103777
vtt,bench_capture_start_ns,103737
vtt,bench_cycles,11006
vtt,bench_iteration_cycles,576
vtt,bench_lanes,2
vtt,bench_level0_end_ns,322475
vtt,bench_level0_start_ns,296555
vtt,bench_shift_end_ns,103699
vtt,bench_shift_start_ns,63688.7
vtt,cell_area_um2,1.1569e+06
vtt,core_area_um2,3.42169e+06
vtt,die_area_um2,3.50469e+06
vtt,excepted_endpoints,12724
vtt,exceptions,8
vtt,hold_slack_ns,0.135739
vtt,iteration_overhead_cycles,64
vtt,max_delays_ns,57.5
vtt,multicycles,3
vtt,period_ns,7.5
vtt,power_mw,50.186
vtt,setup_slack_ns,0.093356
vtt,synth_cells,57941
vtt,timed_endpoints,65072
vtt,wire_length_um,4.65014e+06
vtt-eco1,bench_capture_end_ns,110717
vtt-eco1,bench_capture_start_ns,110677
vtt-eco1,bench_cycles,11006
vtt-eco1,bench_iteration_cycles,576
vtt-eco1,bench_lanes,2
vtt-eco1,bench_level0_end_ns,358440
vtt-eco1,bench_level0_start_ns,329642
vtt-eco1,bench_shift_end_ns,110638
vtt-eco1,bench_shift_start_ns,70628.4
vtt-eco1,cell_area_um2,1.2625e+06
vtt-eco1,core_area_um2,3.6571e+06
vtt-eco1,die_area_um2,3.7429e+06
vtt-eco1,excepted_endpoints,10610
vtt-eco1,exceptions,5
vtt-eco1,hold_slack_ns,0.111589
vtt-eco1,iteration_overhead_cycles,64
vtt-eco1,max_delays_ns,58.333
vtt-eco1,period_ns,8.333
vtt-eco1,power_mw,125.618
vtt-eco1,setup_slack_ns,0.558976
vtt-eco1,synth_cells,68943
vtt-eco1,timed_endpoints,63325
vtt-eco1,wire_length_um,4.9378e+06
vtt-eco2,bench_capture_end_ns,110850
vtt-eco2,bench_capture_start_ns,110810
vtt-eco2,bench_cycles,11006
vtt-eco2,bench_iteration_cycles,576
vtt-eco2,bench_lanes,2
vtt-eco2,bench_level0_end_ns,358290
vtt-eco2,bench_level0_start_ns,329492
vtt-eco2,bench_shift_end_ns,110772
vtt-eco2,bench_shift_start_ns,70761.7
vtt-eco2,cell_area_um2,1.2625e+06
vtt-eco2,core_area_um2,3.6571e+06
vtt-eco2,die_area_um2,3.7429e+06
vtt-eco2,excepted_endpoints,10618
vtt-eco2,exceptions,5
vtt-eco2,hold_slack_ns,0.111926
vtt-eco2,iteration_overhead_cycles,64
vtt-eco2,max_delays_ns,58.333
vtt-eco2,period_ns,8.333
vtt-eco2,power_mw,125.628
vtt-eco2,setup_slack_ns,0.554857
vtt-eco2,synth_cells,68979
vtt-eco2,timed_endpoints,63337
vtt-eco2,wire_length_um,4.94396e+06
