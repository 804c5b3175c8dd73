name,figure,value
pte,bench_full_end_ns,9046.7
pte,bench_full_start_ns,1364
pte,bench_idle_end_ns,12856.8
pte,bench_idle_start_ns,9652.4
pte,bench_ts_accepted_pct,100
pte,cell_area_um2,11868.4
pte,core_area_um2,29601.3
pte,die_area_um2,31119.9
pte,excepted_endpoints,1140
pte,exceptions,28
pte,hold_slack_ns,0.008885
pte,max_delays_ns,5
pte,period_ns,1.06665
pte,power_mw,88.6717
pte,setup_slack_ns,0.030465
pte,synth_cells,62802
pte,timed_endpoints,69138
pte,wire_length_um,518603
pte_eco,bench_full_end_ns,9046.7
pte_eco,bench_full_start_ns,1364
pte_eco,bench_idle_end_ns,12856.8
pte_eco,bench_idle_start_ns,9652.4
pte_eco,bench_ts_accepted_pct,100
pte_eco,cell_area_um2,11707.7
pte_eco,core_area_um2,29601.3
pte_eco,die_area_um2,31119.9
pte_eco,excepted_endpoints,1140
pte_eco,exceptions,28
pte_eco,hold_slack_ns,0.012502
pte_eco,max_delays_ns,5
pte_eco,period_ns,1.06665
pte_eco,power_mw,89.7213
pte_eco,setup_slack_ns,0.040963
pte_eco,synth_cells,61942
pte_eco,timed_endpoints,68408
pte_eco,wire_length_um,509452
