name,figure,value
rename_unit,bench_rename_latency_cycles,2
rename_unit,bench_restore_latency_cycles,3
rename_unit,bench_uops_per_cycle,4
rename_unit,cell_area_um2,8949.16
rename_unit,core_area_um2,19849.9
rename_unit,die_area_um2,21164.5
rename_unit,excepted_endpoints,0
rename_unit,exceptions,1
rename_unit,hold_slack_ns,0.008899
rename_unit,period_ns,1.176
rename_unit,power_mw,34.6573
rename_unit,setup_slack_ns,0.019766
rename_unit,synth_cells,51158
rename_unit,timed_endpoints,48993
rename_unit,wire_length_um,641539
rename_unit_900,bench_rename_latency_cycles,2
rename_unit_900,bench_restore_latency_cycles,3
rename_unit_900,bench_uops_per_cycle,4
rename_unit_900,cell_area_um2,8962.78
rename_unit_900,core_area_um2,19849.9
rename_unit_900,die_area_um2,21164.5
rename_unit_900,excepted_endpoints,0
rename_unit_900,exceptions,1
rename_unit_900,hold_slack_ns,0.006683
rename_unit_900,period_ns,1.111
rename_unit_900,power_mw,36.8261
rename_unit_900,setup_slack_ns,0.046892
rename_unit_900,synth_cells,52621
rename_unit_900,timed_endpoints,49313
rename_unit_900,wire_length_um,624446
rename_unit_900_recovery,bench_rename_latency_cycles,2
rename_unit_900_recovery,bench_restore_latency_cycles,3
rename_unit_900_recovery,bench_uops_per_cycle,4
rename_unit_900_recovery,cell_area_um2,8763.8
rename_unit_900_recovery,core_area_um2,19849.9
rename_unit_900_recovery,die_area_um2,21164.5
rename_unit_900_recovery,excepted_endpoints,0
rename_unit_900_recovery,exceptions,1
rename_unit_900_recovery,hold_slack_ns,0.010992
rename_unit_900_recovery,period_ns,1.111
rename_unit_900_recovery,power_mw,35.7411
rename_unit_900_recovery,setup_slack_ns,0.009836
rename_unit_900_recovery,synth_cells,52621
rename_unit_900_recovery,timed_endpoints,49505
rename_unit_900_recovery,wire_length_um,625132
rename_unit_eco,bench_rename_latency_cycles,2
rename_unit_eco,bench_restore_latency_cycles,3
rename_unit_eco,bench_uops_per_cycle,4
rename_unit_eco,cell_area_um2,9001.94
rename_unit_eco,core_area_um2,19849.9
rename_unit_eco,die_area_um2,21164.5
rename_unit_eco,excepted_endpoints,0
rename_unit_eco,exceptions,1
rename_unit_eco,hold_slack_ns,0.008899
rename_unit_eco,period_ns,1.176
rename_unit_eco,power_mw,34.7375
rename_unit_eco,setup_slack_ns,0.019285
rename_unit_eco,synth_cells,51408
rename_unit_eco,timed_endpoints,49313
rename_unit_eco,wire_length_um,646108
