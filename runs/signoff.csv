name,figure,value
nzara_dil,bench_cycles,5886
nzara_dil,bench_samples_per_quarter,16
nzara_dil,cell_area_um2,2.44099e+06
nzara_dil,core_area_um2,6.81958e+06
nzara_dil,die_area_um2,6.93375e+06
nzara_dil,excepted_endpoints,6
nzara_dil,exceptions,6
nzara_dil,hold_slack_ns,0.088702
nzara_dil,max_delays_ns,8
nzara_dil,period_ns,8
nzara_dil,power_mw,113.003
nzara_dil,setup_slack_ns,0.316627
nzara_dil,synth_cells,136067
nzara_dil,timed_endpoints,85224
nzara_dil,wire_length_um,1.01454e+07
