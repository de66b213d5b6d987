name,figure,value
rtb,bench_fill_words_per_cycle,2.903
rtb,bench_spill_words_per_cycle,2.903
rtb,bench_window_end_ns,380777
rtb,bench_window_start_ns,360756
rtb,cell_area_um2,16774.5
rtb,core_area_um2,37735.8
rtb,die_area_um2,39537.9
rtb,excepted_endpoints,18552
rtb,exceptions,45
rtb,hold_slack_ns,0.003939
rtb,max_delays_ns,8.825
rtb,period_ns,0.90909
rtb,power_mw,144.282
rtb,setup_slack_ns,0.01492
rtb,synth_cells,74165
rtb,timed_endpoints,183978
rtb,wire_length_um,1.18196e+06
rtb_eco,bench_fill_words_per_cycle,2.903
rtb_eco,bench_spill_words_per_cycle,2.903
rtb_eco,bench_window_end_ns,380697
rtb_eco,bench_window_start_ns,360676
rtb_eco,cell_area_um2,16730.3
rtb_eco,core_area_um2,37735.8
rtb_eco,die_area_um2,39537.9
rtb_eco,excepted_endpoints,26140
rtb_eco,exceptions,45
rtb_eco,hold_slack_ns,0.007166
rtb_eco,max_delays_ns,8.825
rtb_eco,period_ns,0.90909
rtb_eco,power_mw,176.087
rtb_eco,setup_slack_ns,0.023598
rtb_eco,synth_cells,76770
rtb_eco,timed_endpoints,178611
rtb_eco,wire_length_um,1.14929e+06
