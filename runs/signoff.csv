name,figure,value
nzara_dil,bench_cycles,5874
nzara_dil,bench_samples_per_quarter,16
nzara_dil,bench_samples_per_spot_per_quarter,1
nzara_dil,cell_area_um2,2.23136e+06
nzara_dil,core_area_um2,6.31149e+06
nzara_dil,die_area_um2,6.34996e+06
nzara_dil,excepted_endpoints,79270
nzara_dil,exceptions,18
nzara_dil,hold_slack_ns,0.089136
nzara_dil,max_delays_ns,8
nzara_dil,multicycles,18
nzara_dil,period_ns,8
nzara_dil,power_mw,132.096
nzara_dil,setup_slack_ns,0.183778
nzara_dil,synth_cells,102095
nzara_dil,timed_endpoints,96378
nzara_dil,wire_length_um,8.36217e+06
nzara_dil-metal,bench_cycles,5874
nzara_dil-metal,bench_samples_per_quarter,16
nzara_dil-metal,bench_samples_per_spot_per_quarter,1
nzara_dil-metal,cell_area_um2,2.22633e+06
nzara_dil-metal,core_area_um2,6.31149e+06
nzara_dil-metal,die_area_um2,6.34996e+06
nzara_dil-metal,excepted_endpoints,6
nzara_dil-metal,exceptions,6
nzara_dil-metal,hold_slack_ns,0.067384
nzara_dil-metal,max_delays_ns,8
nzara_dil-metal,period_ns,8
nzara_dil-metal,power_mw,132.684
nzara_dil-metal,setup_slack_ns,0.024759
nzara_dil-metal,synth_cells,101884
nzara_dil-metal,timed_endpoints,96378
nzara_dil-metal,wire_length_um,8.929e+06
