name,figure,value
merge_core,bench_records_per_kcycle,200
merge_core,cell_area_um2,12838
merge_core,core_area_um2,25192.3
merge_core,die_area_um2,25913.5
merge_core,excepted_endpoints,237
merge_core,exceptions,15
merge_core,hold_slack_ns,0.005222
merge_core,max_delays_ns,0.851
merge_core,period_ns,0.851
merge_core,power_mw,137.763
merge_core,setup_slack_ns,0.003022
merge_core,synth_cells,64315
merge_core,timed_endpoints,69427
merge_core,wire_length_um,722283
merge_core_eco,bench_records_per_kcycle,200
merge_core_eco,cell_area_um2,12862.9
merge_core_eco,core_area_um2,25192.3
merge_core_eco,die_area_um2,25913.5
merge_core_eco,eco_cells_added_or_moved,389
merge_core_eco,excepted_endpoints,241
merge_core_eco,exceptions,15
merge_core_eco,hold_slack_ns,0.005078
merge_core_eco,max_delays_ns,0.851
merge_core_eco,period_ns,0.851
merge_core_eco,power_mw,137.61
merge_core_eco,setup_slack_ns,0.016253
merge_core_eco,synth_cells,65080
merge_core_eco,timed_endpoints,69451
merge_core_eco,wire_length_um,724873
neuse_mrg,bench_records_per_kcycle,802
neuse_mrg,cell_area_um2,5952.69
neuse_mrg,core_area_um2,176022
neuse_mrg,die_area_um2,177850
neuse_mrg,excepted_endpoints,473
neuse_mrg,exceptions,15
neuse_mrg,hold_slack_ns,0.009631
neuse_mrg,max_delays_ns,0.851
neuse_mrg,period_ns,0.851
neuse_mrg,power_mw,597.825
neuse_mrg,setup_slack_ns,0.004992
neuse_mrg,synth_cells,18855
neuse_mrg,timed_endpoints,32113
neuse_mrg,wire_length_um,772345
neuse_mrg_eco,bench_records_per_kcycle,802
neuse_mrg_eco,cell_area_um2,5958.89
neuse_mrg_eco,core_area_um2,176022
neuse_mrg_eco,die_area_um2,177850
neuse_mrg_eco,eco_cells_added_or_moved,42
neuse_mrg_eco,excepted_endpoints,473
neuse_mrg_eco,exceptions,15
neuse_mrg_eco,hold_slack_ns,0.009542
neuse_mrg_eco,max_delays_ns,0.851
neuse_mrg_eco,period_ns,0.851
neuse_mrg_eco,power_mw,597.101
neuse_mrg_eco,setup_slack_ns,0.011765
neuse_mrg_eco,synth_cells,18855
neuse_mrg_eco,timed_endpoints,32113
neuse_mrg_eco,wire_length_um,772229
