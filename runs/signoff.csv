name,figure,value
corr_part,bench_beats_per_cycle,1
corr_part,bench_cycles,9762
corr_part,cell_area_um2,518971
corr_part,core_area_um2,2.00947e+06
corr_part,die_area_um2,2.03398e+06
corr_part,excepted_endpoints,0
corr_part,exceptions,1
corr_part,hold_slack_ns,0.057129
corr_part,period_ns,8.33
corr_part,power_mw,63.7119
corr_part,setup_slack_ns,0.014242
corr_part,synth_cells,22185
corr_part,timed_endpoints,17344
corr_part,wire_length_um,1.76278e+06
corr_part_eco,bench_beats_per_cycle,1
corr_part_eco,bench_cycles,9762
corr_part_eco,cell_area_um2,539789
corr_part_eco,core_area_um2,2.00947e+06
corr_part_eco,die_area_um2,2.03398e+06
corr_part_eco,excepted_endpoints,0
corr_part_eco,exceptions,1
corr_part_eco,hold_slack_ns,0.05538
corr_part_eco,period_ns,8.33
corr_part_eco,power_mw,64.3585
corr_part_eco,setup_slack_ns,0.051696
corr_part_eco,synth_cells,22760
corr_part_eco,timed_endpoints,18312
corr_part_eco,wire_length_um,1.87337e+06
tororo_corr,bench_cycles,8855
tororo_corr,bench_dump_cycles,6144
tororo_corr,bench_samples_per_cycle,7.992
tororo_corr,cell_area_um2,338295
tororo_corr,core_area_um2,9.24739e+06
tororo_corr,die_area_um2,9.24739e+06
tororo_corr,excepted_endpoints,0
tororo_corr,exceptions,1
tororo_corr,hold_slack_ns,0.041557
tororo_corr,period_ns,8.33
tororo_corr,power_mw,276.19
tororo_corr,setup_slack_ns,0.06783
tororo_corr,synth_cells,7519
tororo_corr,timed_endpoints,17477
tororo_corr,wire_length_um,1.66121e+06
tororo_corr_eco,bench_cycles,8855
tororo_corr_eco,bench_dump_cycles,6144
tororo_corr_eco,bench_samples_per_cycle,7.992
tororo_corr_eco,cell_area_um2,338598
tororo_corr_eco,core_area_um2,9.24739e+06
tororo_corr_eco,die_area_um2,9.24739e+06
tororo_corr_eco,excepted_endpoints,0
tororo_corr_eco,exceptions,1
tororo_corr_eco,hold_slack_ns,0.04816
tororo_corr_eco,period_ns,8.33
tororo_corr_eco,power_mw,278.806
tororo_corr_eco,setup_slack_ns,0.156583
tororo_corr_eco,synth_cells,7519
tororo_corr_eco,timed_endpoints,17477
tororo_corr_eco,wire_length_um,1.66266e+06
