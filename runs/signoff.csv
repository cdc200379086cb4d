name,figure,value
ffe,bench_cursor_settle_windows,2
ffe,bench_fir_outputs_per_valid,1
ffe,bench_latency_cycles,5
ffe,bench_lms_pass_cycles,1662
ffe,bench_taps,26
ffe,cell_area_um2,1.54781e+06
ffe,core_area_um2,3.50174e+06
ffe,die_area_um2,3.56445e+06
ffe,excepted_endpoints,47164
ffe,exceptions,22
ffe,hold_slack_ns,0.085867
ffe,lms_pass_ratio,0.998798
ffe,max_delays_ns,46.25
ffe,period_ns,6.25
ffe,power_mw,148.16
ffe,setup_slack_ns,0.294341
ffe,synth_cells,79052
ffe,timed_endpoints,109099
ffe,wire_length_um,3.745e+06
ffe_a1,bench_cursor_settle_windows,2
ffe_a1,bench_fir_outputs_per_valid,1
ffe_a1,bench_latency_cycles,5
ffe_a1,bench_lms_pass_cycles,1662
ffe_a1,bench_taps,26
ffe_a1,cell_area_um2,1.54781e+06
ffe_a1,core_area_um2,3.50174e+06
ffe_a1,die_area_um2,3.56445e+06
ffe_a1,excepted_endpoints,47168
ffe_a1,exceptions,22
ffe_a1,hold_slack_ns,0.085867
ffe_a1,lms_pass_ratio,0.998798
ffe_a1,max_delays_ns,46.25
ffe_a1,period_ns,6.25
ffe_a1,power_mw,148.166
ffe_a1,setup_slack_ns,0.294378
ffe_a1,synth_cells,79316
ffe_a1,timed_endpoints,109105
ffe_a1,wire_length_um,3.75441e+06
ffe_b0,bench_cursor_settle_windows,2
ffe_b0,bench_fir_outputs_per_valid,1
ffe_b0,bench_latency_cycles,5
ffe_b0,bench_lms_pass_cycles,1662
ffe_b0,bench_taps,26
ffe_b0,cell_area_um2,1.48186e+06
ffe_b0,core_area_um2,3.50174e+06
ffe_b0,die_area_um2,3.56445e+06
ffe_b0,excepted_endpoints,49000
ffe_b0,exceptions,22
ffe_b0,hold_slack_ns,0.071139
ffe_b0,lms_pass_ratio,0.998798
ffe_b0,max_delays_ns,46.25
ffe_b0,period_ns,6.25
ffe_b0,power_mw,114.112
ffe_b0,setup_slack_ns,0.220668
ffe_b0,synth_cells,68290
ffe_b0,timed_endpoints,110722
ffe_b0,wire_length_um,3.64894e+06
ffe_c0,bench_cursor_settle_windows,2
ffe_c0,bench_fir_outputs_per_valid,1
ffe_c0,bench_latency_cycles,5
ffe_c0,bench_lms_pass_cycles,1662
ffe_c0,bench_taps,26
ffe_c0,cell_area_um2,1.56496e+06
ffe_c0,core_area_um2,3.50174e+06
ffe_c0,die_area_um2,3.56445e+06
ffe_c0,excepted_endpoints,44824
ffe_c0,exceptions,22
ffe_c0,hold_slack_ns,0.095843
ffe_c0,lms_pass_ratio,0.998798
ffe_c0,max_delays_ns,45.555
ffe_c0,period_ns,5.555
ffe_c0,power_mw,119.595
ffe_c0,setup_slack_ns,0.122275
ffe_c0,synth_cells,73937
ffe_c0,timed_endpoints,111718
ffe_c0,wire_length_um,3.62523e+06
ffe_d0,bench_cursor_settle_windows,2
ffe_d0,bench_fir_outputs_per_valid,1
ffe_d0,bench_latency_cycles,5
ffe_d0,bench_lms_pass_cycles,1662
ffe_d0,bench_taps,26
ffe_d0,cell_area_um2,1.56956e+06
ffe_d0,core_area_um2,3.54832e+06
ffe_d0,die_area_um2,3.6119e+06
ffe_d0,die_aspect,1
ffe_d0,excepted_endpoints,44824
ffe_d0,exceptions,22
ffe_d0,hold_slack_ns,0.085862
ffe_d0,lms_pass_ratio,0.998798
ffe_d0,max_delays_ns,45.555
ffe_d0,period_ns,5.555
ffe_d0,power_mw,118.593
ffe_d0,setup_slack_ns,0.222262
ffe_d0,synth_cells,73937
ffe_d0,timed_endpoints,111745
ffe_d0,wire_length_um,3.61044e+06
