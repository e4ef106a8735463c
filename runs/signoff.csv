name,figure,value
spc,bench_sustained_beats_per_kcycle,1000
spc,cell_area_um2,1.15604e+06
spc,core_area_um2,4.30161e+06
spc,die_area_um2,4.34041e+06
spc,excepted_endpoints,10412
spc,exceptions,16
spc,hold_slack_ns,-0.226799
spc,max_delays_ns,8
spc,period_ns,8.333
spc,power_mw,173.201
spc,setup_slack_ns,-4.0512
spc,synth_cells,56432
spc,timed_endpoints,66986
spc,wire_length_um,6.09479e+06
