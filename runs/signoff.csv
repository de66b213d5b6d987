name,figure,value
rtb,bench_fill_words_per_cycle,2.903
rtb,bench_spill_words_per_cycle,2.903
rtb,bench_window_end_ns,31854.7
rtb,bench_window_start_ns,16963.5
rtb,cell_area_um2,16186
rtb,core_area_um2,37064.2
rtb,die_area_um2,38849.8
rtb,excepted_endpoints,24660
rtb,exceptions,46
rtb,hold_slack_ns,0.004974
rtb,max_delays_ns,8.825
rtb,period_ns,0.90909
rtb,power_mw,173.906
rtb,setup_slack_ns,0.04202
rtb,synth_cells,74188
rtb,timed_endpoints,149106
rtb,wire_length_um,1.10997e+06
