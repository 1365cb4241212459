name,figure,value
ris_bank,bench_cycles,13228
ris_bank,bench_measure_end_ns,12457.4
ris_bank,bench_measure_start_ns,8367.8
ris_bank,bench_words_per_cycle,3.722
ris_bank,bench_words_per_cycle_no_loading,4.142
ris_bank,bench_words_per_cycle_stripe_order,3.391
ris_bank,bench_words_per_cycle_stripe_order_no_loading,3.698
ris_bank,cell_area_um2,5092.08
ris_bank,core_area_um2,18036.7
ris_bank,die_area_um2,19239.7
ris_bank,excepted_endpoints,0
ris_bank,exceptions,6
ris_bank,hold_slack_ns,0.00694
ris_bank,period_ns,0.9469
ris_bank,power_mw,28.6812
ris_bank,setup_slack_ns,0.040142
ris_bank,synth_cells,26430
ris_bank,timed_endpoints,34363
ris_bank,wire_length_um,155992
ris_top,bench_cycles,13228
ris_top,bench_measure_end_ns,12457.4
ris_top,bench_measure_start_ns,8367.8
ris_top,bench_reset_cases,4566
ris_top,bench_reset_cases_failed,0
ris_top,bench_words_per_cycle,3.722
ris_top,bench_words_per_cycle_no_loading,4.142
ris_top,bench_words_per_cycle_stripe_order,3.391
ris_top,bench_words_per_cycle_stripe_order_no_loading,3.698
ris_top,cell_area_um2,2582.16
ris_top,core_area_um2,194542
ris_top,die_area_um2,194542
ris_top,excepted_endpoints,1778
ris_top,exceptions,30
ris_top,hold_slack_ns,0.004531
ris_top,max_delays_ns,10.9469
ris_top,period_ns,0.9469
ris_top,power_mw,244.248
ris_top,setup_slack_ns,0.007973
ris_top,synth_cells,11458
ris_top,timed_endpoints,19135
ris_top,wire_length_um,732751
