name,figure,value
ffe,bench_fir_outputs_per_valid,1
ffe,bench_latency_cycles,5
ffe,bench_lms_pass_cycles,1662
ffe,bench_taps,26
ffe,cell_area_um2,1.54642e+06
ffe,core_area_um2,3.50174e+06
ffe,die_area_um2,3.56445e+06
ffe,excepted_endpoints,47160
ffe,exceptions,22
ffe,hold_slack_ns,0.074237
ffe,lms_pass_ratio,0.998798
ffe,max_delays_ns,46.25
ffe,period_ns,6.25
ffe,power_mw,149.495
ffe,setup_slack_ns,0.315459
ffe,synth_cells,79200
ffe,timed_endpoints,109096
ffe,wire_length_um,3.78835e+06
