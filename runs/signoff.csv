name,figure,value
nzara_dil,bench_cycles,5726
nzara_dil,bench_samples_per_quarter,10
nzara_dil,bench_samples_per_spot_per_quarter,1
nzara_dil,cell_area_um2,2.01943e+06
nzara_dil,core_area_um2,6.2065e+06
nzara_dil,die_area_um2,6.31606e+06
nzara_dil,excepted_endpoints,6
nzara_dil,exceptions,6
nzara_dil,hold_slack_ns,0.125663
nzara_dil,max_delays_ns,8
nzara_dil,period_ns,8
nzara_dil,power_mw,99.9182
nzara_dil,setup_slack_ns,0.275859
nzara_dil,synth_cells,110117
nzara_dil,timed_endpoints,73546
nzara_dil,wire_length_um,7.57702e+06
