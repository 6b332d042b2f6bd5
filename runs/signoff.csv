name,figure,value
acq_part,bench_search_cycles,17133
acq_part,cell_area_um2,245866
acq_part,core_area_um2,1.21695e+06
acq_part,die_area_um2,1.26723e+06
acq_part,excepted_endpoints,6
acq_part,exceptions,4
acq_part,hold_slack_ns,0.038239
acq_part,max_delays_ns,4
acq_part,period_ns,8.333
acq_part,power_mw,7.37367
acq_part,setup_slack_ns,0.37434
acq_part,synth_cells,12121
acq_part,timed_endpoints,7831
acq_part,wire_length_um,971728
acq_top,bench_search_cycles,17133
acq_top,cell_area_um2,495580
acq_top,core_area_um2,7.05912e+06
acq_top,die_area_um2,7.27418e+06
acq_top,excepted_endpoints,96
acq_top,exceptions,10
acq_top,hold_slack_ns,0.071252
acq_top,max_delays_ns,32
acq_top,period_ns,8.333
acq_top,power_mw,43.4743
acq_top,setup_slack_ns,0.268955
acq_top,synth_cells,19799
acq_top,timed_endpoints,19867
acq_top,wire_length_um,3.17003e+06
acq_top_eco,bench_search_cycles,17133
acq_top_eco,cell_area_um2,488808
acq_top_eco,core_area_um2,7.05912e+06
acq_top_eco,die_area_um2,7.27418e+06
acq_top_eco,excepted_endpoints,96
acq_top_eco,exceptions,10
acq_top_eco,hold_slack_ns,0.081896
acq_top_eco,max_delays_ns,32
acq_top_eco,period_ns,8.333
acq_top_eco,power_mw,43.3015
acq_top_eco,setup_slack_ns,0.506904
acq_top_eco,synth_cells,19706
acq_top_eco,timed_endpoints,19861
acq_top_eco,wire_length_um,3.02076e+06
