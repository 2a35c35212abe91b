name,figure,value
nzara_dil,bench_cycles,5874
nzara_dil,bench_samples_per_quarter,16
nzara_dil,bench_samples_per_spot_per_quarter,1
nzara_dil,cell_area_um2,2.22051e+06
nzara_dil,core_area_um2,6.31149e+06
nzara_dil,die_area_um2,6.34996e+06
nzara_dil,excepted_endpoints,6
nzara_dil,exceptions,6
nzara_dil,hold_slack_ns,0.058259
nzara_dil,max_delays_ns,8
nzara_dil,period_ns,8
nzara_dil,power_mw,132.708
nzara_dil,setup_slack_ns,0.275986
nzara_dil,synth_cells,101874
nzara_dil,timed_endpoints,96378
nzara_dil,wire_length_um,8.47322e+06
nzara_dil-eco,bench_cycles,5874
nzara_dil-eco,bench_samples_per_quarter,16
nzara_dil-eco,bench_samples_per_spot_per_quarter,1
nzara_dil-eco,cell_area_um2,2.21065e+06
nzara_dil-eco,core_area_um2,6.31149e+06
nzara_dil-eco,die_area_um2,6.34996e+06
nzara_dil-eco,excepted_endpoints,6
nzara_dil-eco,exceptions,6
nzara_dil-eco,hold_slack_ns,0.113776
nzara_dil-eco,max_delays_ns,8
nzara_dil-eco,period_ns,8
nzara_dil-eco,power_mw,132.397
nzara_dil-eco,setup_slack_ns,0.300206
nzara_dil-eco,synth_cells,102035
nzara_dil-eco,timed_endpoints,96378
nzara_dil-eco,wire_length_um,8.79358e+06
