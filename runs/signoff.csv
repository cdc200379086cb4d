name,figure,value
ffe,bench_cursor_settle_windows,2
ffe,bench_fir_outputs_per_valid,1
ffe,bench_latency_cycles,5
ffe,bench_lms_pass_cycles,1662
ffe,bench_taps,26
ffe,cell_area_um2,1.53576e+06
ffe,core_area_um2,3.50174e+06
ffe,die_area_um2,3.56445e+06
ffe,excepted_endpoints,47408
ffe,exceptions,22
ffe,hold_slack_ns,0.075161
ffe,lms_pass_ratio,0.998798
ffe,max_delays_ns,46.25
ffe,period_ns,6.25
ffe,power_mw,147.814
ffe,setup_slack_ns,0.210676
ffe,synth_cells,78976
ffe,timed_endpoints,109273
ffe,wire_length_um,3.79724e+06
ffe_a1,bench_cursor_settle_windows,2
ffe_a1,bench_fir_outputs_per_valid,1
ffe_a1,bench_latency_cycles,5
ffe_a1,bench_lms_pass_cycles,1662
ffe_a1,bench_taps,26
ffe_a1,cell_area_um2,1.53576e+06
ffe_a1,core_area_um2,3.50174e+06
ffe_a1,die_area_um2,3.56445e+06
ffe_a1,excepted_endpoints,47412
ffe_a1,exceptions,22
ffe_a1,hold_slack_ns,0.075161
ffe_a1,lms_pass_ratio,0.998798
ffe_a1,max_delays_ns,46.25
ffe_a1,period_ns,6.25
ffe_a1,power_mw,147.82
ffe_a1,setup_slack_ns,0.210674
ffe_a1,synth_cells,79019
ffe_a1,timed_endpoints,109279
ffe_a1,wire_length_um,3.8059e+06
ffe_b0,bench_cursor_settle_windows,2
ffe_b0,bench_fir_outputs_per_valid,1
ffe_b0,bench_latency_cycles,5
ffe_b0,bench_lms_pass_cycles,1662
ffe_b0,bench_taps,26
ffe_b0,cell_area_um2,1.47696e+06
ffe_b0,core_area_um2,3.50174e+06
ffe_b0,die_area_um2,3.56445e+06
ffe_b0,excepted_endpoints,49244
ffe_b0,exceptions,22
ffe_b0,hold_slack_ns,0.075664
ffe_b0,lms_pass_ratio,0.998798
ffe_b0,max_delays_ns,46.25
ffe_b0,period_ns,6.25
ffe_b0,power_mw,113.444
ffe_b0,setup_slack_ns,0.275136
ffe_b0,synth_cells,68176
ffe_b0,timed_endpoints,110896
ffe_b0,wire_length_um,3.6042e+06
ffe_c0,bench_cursor_settle_windows,2
ffe_c0,bench_fir_outputs_per_valid,1
ffe_c0,bench_latency_cycles,5
ffe_c0,bench_lms_pass_cycles,1662
ffe_c0,bench_taps,26
ffe_c0,cell_area_um2,1.56359e+06
ffe_c0,core_area_um2,3.50174e+06
ffe_c0,die_area_um2,3.56445e+06
ffe_c0,excepted_endpoints,45068
ffe_c0,exceptions,22
ffe_c0,hold_slack_ns,0.068589
ffe_c0,lms_pass_ratio,0.998798
ffe_c0,max_delays_ns,45.555
ffe_c0,period_ns,5.555
ffe_c0,power_mw,121.256
ffe_c0,setup_slack_ns,0.137559
ffe_c0,synth_cells,73793
ffe_c0,timed_endpoints,111898
ffe_c0,wire_length_um,3.63035e+06
ffe_d0,bench_cursor_settle_windows,2
ffe_d0,bench_fir_outputs_per_valid,1
ffe_d0,bench_latency_cycles,5
ffe_d0,bench_lms_pass_cycles,1662
ffe_d0,bench_taps,26
ffe_d0,cell_area_um2,1.57833e+06
ffe_d0,core_area_um2,3.54832e+06
ffe_d0,die_area_um2,3.6119e+06
ffe_d0,die_aspect,1
ffe_d0,excepted_endpoints,45068
ffe_d0,exceptions,22
ffe_d0,hold_slack_ns,0.096782
ffe_d0,lms_pass_ratio,0.998798
ffe_d0,max_delays_ns,45.555
ffe_d0,period_ns,5.555
ffe_d0,power_mw,120.603
ffe_d0,setup_slack_ns,0.181505
ffe_d0,synth_cells,73793
ffe_d0,timed_endpoints,111913
ffe_d0,wire_length_um,3.61625e+06
