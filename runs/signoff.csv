name,figure,value
rtb,bench_fill_words_per_cycle,2.903
rtb,bench_spill_words_per_cycle,2.903
rtb,bench_window_end_ns,380697
rtb,bench_window_start_ns,360676
rtb,cell_area_um2,16730.1
rtb,core_area_um2,37735.8
rtb,die_area_um2,39537.9
rtb,excepted_endpoints,26140
rtb,exceptions,45
rtb,hold_slack_ns,0.007166
rtb,max_delays_ns,8.825
rtb,period_ns,0.90909
rtb,power_mw,176.087
rtb,setup_slack_ns,0.023551
rtb,synth_cells,76372
rtb,timed_endpoints,178611
rtb,wire_length_um,1.14924e+06
